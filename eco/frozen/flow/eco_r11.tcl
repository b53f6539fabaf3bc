# ===========================================================================
# eco_r11.tcl: SRAM input diodes and spare cells
# ===========================================================================

# Run by ORFS in the variant r11 on release 1.0's routed database. Only new
# cells are placed, every start cell stays where it is, and only the nets of
# the new cells are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(QTR_ROOT)/flow/eco_cells.tcl
source $::env(QTR_ROOT)/flow/eco_route.tcl

set block  [ord::get_db_block]
set before [eco_snapshot $block]

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Antenna diodes
# ---------------------------------------------------------------------------
# Read strictly, the kit's deck credits a driver's diffusion only on the layers
# that join it to the gate, as the router's check does. The router's check
# misses the macro's own Metal2 behind each SRAM input, up to 85 of ratio, and
# an input port has no driver in the block. Each SRAM input whose wires exceed
# 100 times its gate area gets a diode just outside the pin halo, level with
# the pin, and each input port net over 150 gets one beside its first gate.
#
# An SRAM input whose pins span more than 150 um is driven from far away, and
# the diode's branch would take its transition over the macro's limit. Such a
# pin gets a buf_4 at that place instead, and the diode goes on the long net
# ahead of the buffer, beside it.
set sram_ratio    100.0
set port_ratio    150.0
set halo_distance 42.0
set far_span      150.0

set areas  [eco_lef_antenna [list {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]]
set diodes {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [eco_has_diode $net]} {
    continue
  }
  set port 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port 1
    }
  }
  set macro_pin ""
  set first_gate ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    } elseif {$first_gate eq ""} {
      set first_gate $iterm
    }
  }
  set ratio [eco_net_ratio $net $areas]
  if {$macro_pin ne "" && $ratio > $sram_ratio} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [eco_pin_point $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    lappend diodes [$net getName] [eco_beyond_edge $macro_pin $halo_distance] $ratio \
      [expr {$span > $far_span ? $macro_pin : ""}]
  } elseif {$port && $first_gate ne "" && $ratio > $port_ratio} {
    lappend diodes [$net getName] [eco_pin_point $first_gate] $ratio ""
  }
}

set count   0
set buffers 0
foreach {name point ratio far_pin} $diodes {
  set net [$block findNet $name]
  if {$far_pin ne ""} {
    set buffer [eco_cell $block sg13g2_buf_4 buffer_eco_$buffers $point]
    set output [odb::dbNet_create $block buffer_eco_${buffers}_out]
    $far_pin disconnect
    $far_pin connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    incr buffers
  }
  set diode [eco_cell $block sg13g2_antennanp diode_eco_$count $point]
  [$diode findITerm A] connect $net
  incr count
  puts [format "eco_r11: %s ratio %.0f, diode at (%.1f, %.1f)%s" $name $ratio {*}$point \
    [expr {$far_pin ne "" ? ", beside a buffer to [[$far_pin getInst] getName]/[[$far_pin getMTerm] getName]" : ""}]]
}
puts "eco_r11: $count diodes, $buffers SRAM input buffers"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Each region gets groups of spare gates and two scan flip-flops with reset,
# spread over the places of its registers. Inputs, clocks and resets are tied
# low through ties of at most eight loads, so the spares stay off every clock
# tree until a metal change joins them.
source $::env(QTR_ROOT)/flow/spares.tcl

# One register place for each group: the places are cut into columns by x, in
# proportion to the region's width and height, and each column into rows by y
proc group_points {points groups} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {min($groups, max(1, round(sqrt($groups * $width / $height))))}]
  set sorted [lsort -real -index 0 $points]
  set seeds {}
  set start 0
  for {set column 0} {$column < $columns} {incr column} {
    set rows [expr {$groups / $columns + ($column < $groups % $columns)}]
    set end  [expr {round(double([llength $sorted]) * ($column + 1) / $columns)}]
    set slice [lsort -real -index 1 [lrange $sorted $start [expr {$end - 1}]]]
    for {set row 0} {$row < $rows} {incr row} {
      lappend seeds [lindex $slice [expr {int((double($row) + 0.5) * [llength $slice] / $rows)}]]
    }
    set start $end
  }
  return $seeds
}

set spares 0
set ties   0
set kept   {}
foreach {region domains groups prefixes} $::spare_regions {
  set points [spare_region_points $block $prefixes]
  set group 0
  foreach seed [group_points $points $groups] {
    set prefix spare_${region}_$group
    set loads {}
    set offset 0.0
    foreach {kind master number} $::spare_group_cells {
      for {set index 0} {$index < $number} {incr index} {
        set cell [eco_cell $block $master ${prefix}_${kind}_$index \
          [list [expr {[lindex $seed 0] + $offset}] [lindex $seed 1]]]
        set offset [expr {$offset + 4.0}]
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        lappend kept $cell
        incr spares
      }
    }
    foreach domain $domains index {0 1} {
      set cell [eco_cell $block $::spare_flop ${prefix}_${domain}_flop_$index \
        [list [lindex $seed 0] [expr {[lindex $seed 1] + 3.78 * ($index + 1)}]]]
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      lappend kept $cell
      incr spares
    }

    for {set first 0; set index 0} {$first < [llength $loads]} {incr first $::spare_tie_loads; incr index} {
      set tie [eco_cell $block $::spare_tie ${prefix}_tie_$index \
        [list [expr {[lindex $seed 0] - 4.0 * ($index + 1)}] [lindex $seed 1]]]
      set net [odb::dbNet_create $block ${prefix}_low_$index]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $loads $first [expr {$first + $::spare_tie_loads - 1}]] {
        $iterm connect $net
      }
      lappend kept $tie $net
      incr ties
    }
    puts [format "eco_r11: %s at (%.1f, %.1f)" $prefix {*}$seed]
    incr group
  }
}
puts "eco_r11: $spares spare cells, $ties ties"

# ---------------------------------------------------------------------------
# Legalize and route
# ---------------------------------------------------------------------------
eco_legalize $block $before
eco_reroute $block $before {} $::env(REPORTS_DIR)/eco_route_drc.rpt

# The spares and their ties are kept from every later repair once they are
# joined to the grid, since global_connect passes over a kept cell
foreach object $kept {
  $object setDoNotTouch 1
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
