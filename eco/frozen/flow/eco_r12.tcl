# ===========================================================================
# eco_r12.tcl: loss flag and revision ID on spare cells
# ===========================================================================

# Run by ORFS in the variant r12 on release 1.1's routed database. Only wires
# change: spare gates and flip-flops of release 1.1 are joined by new nets, and
# no cell is added, moved, resized or removed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(QTR_ROOT)/flow/eco_cells.tcl
source $::env(RESULTS_DIR)/eco_r12_taps.tcl

set block [ord::get_db_block]
set log   [open $::env(REPORTS_DIR)/eco_r12_changes.txt w]

global_route -start_incremental

proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_r12: no net $name"
  }
  return $net
}

proc eco_register {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco_r12: $pattern matched [llength $found] registers"
  }
  return [lindex $found 0]
}

proc eco_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc eco_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco_pin_point $iterm]
    }
  }
  error "eco_r12: [$net getName] has no driver"
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ---------------------------------------------------------------------------
# Nets that the change taps
# ---------------------------------------------------------------------------
# eco_r12_taps.py found each by its function. The loads are counted here again,
# with those that the change adds, against the kit's fanout limit of 8.
set fanout_limit 8
set nets {}
dict for {role entry} $eco_r12_taps {
  dict set nets $role [eco_net $block [lindex $entry 0]]
}

# Registers whose inputs change
set seen_flop  [eco_register $block {u_regs.sys_ack_rdata\[3\]$*}]
set id_flop    [eco_register $block {u_regs.sys_ack_rdata\[1\]$*}]
set error_flop [eco_register $block {u_regs.sys_ack_error$*}]
dict set nets rdata3_old [[$seen_flop findITerm D] getNet]
dict set nets rdata1_old [[$id_flop findITerm D] getNet]
dict set nets error_old  [[$error_flop findITerm D] getNet]

# ---------------------------------------------------------------------------
# Gates of the change
# ---------------------------------------------------------------------------
# Name, spare kind, input pins and their nets, output pin and net. The access
# to STATUS is decoded from the existing ~valid and ~(address 2) nets, and the
# ID read from the existing ~(valid read of address 0) net. A mux2's unused data
# input keeps its tie as the constant 0. The error response is gated by a NAND2
# and an inverter, because the output pins of the mux2 spares near the register
# file were covered by release 1.1's wires and left shorts in three trials.
set gates {
  status_access   nor2  {A valid_n B status_n}            {Y status_access}
  status_idle     inv   {A status_access}                 {Y status_idle}
  status_read     nor2  {A status_idle B write}           {Y status_read}
  status_write_n  nand2 {A status_access B write}         {Y status_write_n}
  clear_ready_n   nand2 {A wdata3 B lost_armed}           {Y clear_ready_n}
  lost_clear      nor2  {A status_write_n B clear_ready_n} {Y lost_clear}
  arm_n           nand2 {A status_read B lost_seen}       {Y arm_n}
  seen_hold_n     nor2  {A lost B lost_seen}              {Y seen_hold_n}
  seen_hold       inv   {A seen_hold_n}                   {Y seen_hold}
  seen_next       mux2  {A0 seen_hold A1 lost S lost_clear} {X seen_next}
  armed_n         inv   {A lost_armed}                    {Y armed_n}
  armed_hold      nand2 {A armed_n B arm_n}               {Y armed_hold}
  armed_keep      nor2  {A lost B lost_clear}             {Y armed_keep}
  armed_next      mux2  {A1 armed_hold S armed_keep}      {X armed_next}
  rdata3_n        inv   {A rdata3_old}                    {Y rdata3_n}
  rdata3_next     nand2 {A rdata3_n B arm_n}              {Y rdata3_next}
  rdata1_n        inv   {A rdata1_old}                    {Y rdata1_n}
  rdata1_next     nand2 {A rdata1_n B id_read_n}          {Y rdata1_next}
  error_keep_n    nand2 {A error_old B status_write_n}    {Y error_keep_n}
  error_next      inv   {A error_keep_n}                  {Y error_next}
}

# The loss flag and its arm, on the sys_clk tree and the sys reset
set flops {
  lost_seen  seen_next
  lost_armed armed_next
}

# Inputs that the change rewires to new nets
set rewired [list $seen_flop D rdata3_next $id_flop D rdata1_next $error_flop D error_next]

# ---------------------------------------------------------------------------
# Load count
# ---------------------------------------------------------------------------
set added {}
foreach {name kind inputs output} $gates {
  foreach {pin role} $inputs {
    dict incr added $role
  }
}
foreach role [dict keys $eco_r12_taps] {
  set net   [dict get $nets $role]
  set count [expr {[eco_loads $net] + [dict get $added $role]}]
  puts $log [format "tap %-10s %-28s loads %d + %d = %d" $role [$net getName] [eco_loads $net] [dict get $added $role] $count]
  if {$count > $fanout_limit} {
    error "eco_r12: $role ([$net getName]) would drive $count loads"
  }
}

# ---------------------------------------------------------------------------
# Spare choice
# ---------------------------------------------------------------------------
# Each gate takes the nearest unused spare of its kind in the regs, ring and
# clkrst regions, to the middle of the drivers of its inputs and the registers
# that it feeds; gates are chosen in the order above, so each one can follow
# the spares already chosen for its inputs.
# A spare whose pins the wires of release 1.1 block, so that a route marker
# stays beside it, is left out of the next attempt (QTR_ECO_SKIP, written by
# the attempt before).
set skipped {}
if {[info exists ::env(QTR_ECO_SKIP)] && [file exists $::env(QTR_ECO_SKIP)]} {
  set fd [open $::env(QTR_ECO_SKIP)]
  set skipped [string trim [read $fd]]
  close $fd
  puts "eco_r12: spares left out: $skipped"
}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $skipped} {
    continue
  }
  if {[regexp {^spare_(regs|ring|clkrst)_\d+_(inv|nand2|nor2|mux2)_\d+$} $name -> region kind]} {
    dict lappend spares $kind $inst
  } elseif {[regexp {^spare_(regs|ring|clkrst)_\d+_sys_flop_\d+$} $name]} {
    dict lappend spares flop $inst
  }
}

set place {}
dict for {role net} $nets {
  dict set place $role [eco_driver_point $net]
}
dict set place rdata3_next [eco_pin_point [$seen_flop findITerm D]]
dict set place rdata1_next [eco_pin_point [$id_flop findITerm D]]
dict set place error_next  [eco_pin_point [$error_flop findITerm D]]

proc eco_choose {kind points} {
  global spares
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  set best ""
  foreach inst [dict get $spares $kind] {
    set distance [eco_distance [list $x $y] [eco_pin_point [lindex [$inst getITerms] 0]]]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_r12: no spare $kind left"
  }
  dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
  return [list $best [list $x $y] $best_distance]
}

# Flip-flops first, beside the read data registers
set chosen {}
foreach {name next} $flops {
  lassign [eco_choose flop [list [dict get $place rdata3_next] [dict get $place error_next]]] inst centre distance
  dict set chosen $name $inst
  dict set place $name [eco_pin_point [$inst findITerm Q]]
  puts $log [format "flop %-12s %-28s %.1f um from (%.1f, %.1f)" $name [$inst getName] $distance {*}$centre]
}

foreach {name kind inputs output} $gates {
  set points {}
  foreach {pin role} [concat $inputs $output] {
    if {[dict exists $place $role]} {
      lappend points [dict get $place $role]
    }
  }
  lassign [eco_choose $kind $points] inst centre distance
  dict set chosen $name $inst
  dict set place [lindex $output 1] [eco_pin_point [$inst findITerm [lindex $output 0]]]
  puts $log [format "gate %-15s %-28s %.1f um from (%.1f, %.1f)" $name [$inst getName] $distance {*}$centre]
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------
# Every net whose pins change loses its wires and is routed again
set changed {}
proc eco_touch {net} {
  global changed
  dict set changed [$net getName] $net
}

proc eco_join {iterm net} {
  global log
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  puts $log [format "join %s/%s %s -> %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

proc eco_new_net {block role} {
  global nets
  if {![dict exists $nets $role]} {
    dict set nets $role [odb::dbNet_create $block eco12_$role]
  }
  return [dict get $nets $role]
}

foreach inst [dict values $chosen] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

foreach {name kind inputs output} $gates {
  set inst [dict get $chosen $name]
  lassign $output pin role
  eco_join [$inst findITerm $pin] [eco_new_net $block $role]
  foreach {pin role} $inputs {
    eco_join [$inst findITerm $pin] [eco_new_net $block $role]
  }
}
foreach {inst pin role} $rewired {
  eco_join [$inst findITerm $pin] [dict get $nets $role]
}

# Each flip-flop's clock joins the nearest sys_clk leaf net with room, and its
# reset the nearest sys reset net with room that resets the register bank.
proc eco_nearest_net {nets point} {
  set best ""
  foreach net $nets {
    if {[eco_loads $net] >= $::fanout_limit} {
      continue
    }
    set distance [eco_distance $point [eco_driver_point $net]]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_r12: no net with room near $point"
  }
  return $best
}

set leaves {}
set resets {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_sys_clk* [$net getName]]} {
    lappend leaves $net
  }
}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || ![string match u_regs.* [$inst getName]] || [$reset getNet] eq "NULL"} {
    continue
  }
  set net [$reset getNet]
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied && [lsearch -exact $resets $net] < 0} {
    lappend resets $net
  }
}

# The sys_clk leaves within 100 um of each flip-flop, with their loads
foreach {name next} $flops {
  set point [eco_pin_point [[dict get $chosen $name] findITerm CLK]]
  foreach net $leaves {
    set distance [eco_distance $point [eco_driver_point $net]]
    if {$distance < 100.0} {
      puts $log [format "leaf %-12s %-28s loads %d, driver %.1f um away" $name [$net getName] [eco_loads $net] $distance]
    }
  }
}

foreach {name next} $flops {
  set inst  [dict get $chosen $name]
  set point [eco_pin_point [$inst findITerm CLK]]
  eco_join [$inst findITerm D] [dict get $nets $next]
  eco_join [$inst findITerm Q] [eco_new_net $block $name]
  eco_join [$inst findITerm CLK] [eco_nearest_net $leaves $point]
  eco_join [$inst findITerm RESET_B] [eco_nearest_net $resets $point]
}

# Both flip-flops join chain 6 just ahead of a chain register on the leaf of
# the arm, so that the scan patterns reach the new logic as every other sys
# register's. The first takes that register's scan input net, with whatever
# hold delay it carries, and the second drives it.
set seen  [dict get $chosen lost_seen]
set armed [dict get $chosen lost_armed]
set leaf  [[$armed findITerm CLK] getNet]
set point [eco_pin_point [$armed findITerm CLK]]
set follower ""
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  set scan [$inst findITerm SCD]
  if {$inst eq $seen || $inst eq $armed || $scan eq "NULL" || [$scan getNet] eq "NULL"
      || [string match spare_* [[$scan getNet] getName]]} {
    continue
  }
  set distance [eco_distance $point [eco_pin_point $scan]]
  if {$follower eq "" || $distance < $follower_distance} {
    set follower $inst
    set follower_distance $distance
  }
}
if {$follower eq ""} {
  error "eco_r12: no chain register on [$leaf getName]"
}
set enables {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL" && ![string match spare_* [[$enable getNet] getName]]} {
    dict set enables [[$enable getNet] getName] [$enable getNet]
  }
}
set enables [dict values $enables]
set scan_in [[$follower findITerm SCD] getNet]
eco_join [$seen findITerm SCD] $scan_in
eco_join [$armed findITerm SCD] [dict get $nets lost_seen]
eco_join [$follower findITerm SCD] [dict get $nets lost_armed]
foreach inst [list $seen $armed] {
  eco_join [$inst findITerm SCE] [eco_nearest_net $enables [eco_pin_point [$inst findITerm SCE]]]
}
puts $log "scan: [$seen getName] and [$armed getName] ahead of [$follower getName], from [$scan_in getName]"

# Every changed net within the fanout limit, and no spare pin left open
dict for {name net} $changed {
  if {[eco_loads $net] > $fanout_limit && ![string match *_low_* $name]} {
    error "eco_r12: $name drives [eco_loads $net] loads"
  }
}
foreach inst [dict values $chosen] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco_r12: [$inst getName]/[[$iterm getMTerm] getName] open"
    }
  }
  $inst setDoNotTouch 1
}
dict for {name net} $changed {
  if {[string match spare_*_low_* $name]} {
    $net setDoNotTouch 1
  }
}
puts $log "changed nets: [dict size $changed]"
set fd [open $::env(RESULTS_DIR)/eco_r12_used.txt w]
puts $fd [join [lsort [lmap inst [dict values $chosen] {$inst getName}]] "\n"]
close $fd
close $log
puts "eco_r12: [expr {[llength $gates] / 4}] gates and [expr {[llength $flops] / 2}] flip-flops, [dict size $changed] nets changed"

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------
# In its incremental passes the router routes only the nets without wires and
# takes every other wire as it stands. Its usual later passes repair markers by
# ripping up whatever nets they name, neighbours too, so the search and repair
# is run here pass by pass in the incremental mode alone, with a rising marker
# cost. A marker between untouched wires only is reported and left, since the
# layout's own DRC judges it.
#
# A spare's pins may be hemmed in by the wires that release 1.1 routed around
# it. A marker left on a net of the change names the spares beside it, and the
# stage fails; make runs it again without them.
proc eco_route_round {nets drc_report} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -single_step_dr -verbose 1
  foreach {offset marker_cost follow_guide} {
     0   0 1   -2   8 1   -5  16 1    0  32 0   -2  64 0   -5 128 0
     0 256 0   -2 512 0   -5 512 0    0 512 0   -2 512 0   -5 512 0
  } {
    drt::step_dr 7 $offset 8 8 $marker_cost 50 0.95 3 $follow_guide
  }
  drt::step_end
}

# Nets named by each marker that names a net of the change
proc eco_route_markers {drc_report changed} {
  set markers {}
  set others 0
  set fd [open $drc_report]
  foreach line [split [read $fd] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    set names {}
    set touched 0
    foreach source $sources {
      if {[regsub {^net:} $source {} name]} {
        lappend names $name
        if {[dict exists $changed $name]} {
          set touched 1
        }
      }
    }
    if {$touched} {
      lappend markers $names
    } else {
      incr others
      puts "eco_r12: marker between untouched wires: $sources"
    }
  }
  close $fd
  puts "eco_r12: [llength $markers] route markers on the change's nets, $others between untouched wires"
  return $markers
}

set drc_report $::env(REPORTS_DIR)/eco_r12_route_drc.rpt
eco_route_round $changed $drc_report
set markers [eco_route_markers $drc_report $changed]
if {[llength $markers]} {
  set blocked {}
  set fd [open $drc_report]
  set text [read $fd]
  close $fd
  set dbu [$block getDbUnitsPerMicron]
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    foreach inst [dict values $chosen] {
      set box [$inst getBBox]
      if {[$box xMin] <= ($x1 + 0.5) * $dbu && [$box xMax] >= ($x0 - 0.5) * $dbu
          && [$box yMin] <= ($y1 + 0.5) * $dbu && [$box yMax] >= ($y0 - 0.5) * $dbu} {
        dict set blocked [$inst getName] 1
      }
    }
  }
  if {[info exists ::env(QTR_ECO_SKIP)]} {
    set fd [open $::env(QTR_ECO_SKIP) w]
    puts $fd [lsort -unique [concat $skipped [dict keys $blocked]]]
    close $fd
  }
  error "eco_r12: route markers left on the change's nets, beside [dict keys $blocked]"
}

set fd [open $::env(RESULTS_DIR)/eco_r12_nets.txt w]
puts $fd [join [lsort [dict keys $changed]] "\n"]
close $fd

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# A net of the change over the ratio fails the stage, because no diode may be
# added here. Its fix is a layer change near the gate, in this script.
check_antennas -report_file $::env(REPORTS_DIR)/eco_r12_antennas.log
set antenna_nets {}
dict for {name net} $changed {
  if {[ant::check_net_violation $name]} {
    lappend antenna_nets $name
  }
}
puts "eco_r12: [ant::antenna_violation_count] antenna violations, [llength $antenna_nets] on the change's nets"
if {[llength $antenna_nets]} {
  error "eco_r12: antenna violations on $antenna_nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
