# ===========================================================================
# clock_report.tcl: skew and insertion delay per clock domain
# ===========================================================================

# Run from the repository's root, one corner a session:
#   QTR_DB=build/flow/results/ihp-sg13g2/qtr/base/6_final.odb QTR_SDC=constraints/qtr_func.sdc \
#   QTR_SPEF=build/signoff/qtr_g600-release/parasitics/slow_1p08V_125C.spef QTR_CORNER=slow \
#     openroad -no_init -threads 4 -exit scripts/clock_report.tcl
# Without QTR_SPEF the parasitics are estimated from placement.

set skew_limit      {rx_clk 0.5}
set skew_default    0.8
set insertion_limit 3.0

set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc report {} {
  global skew_limit skew_default insertion_limit

  set results [pwd]/build/flow/results/ihp-sg13g2/qtr/base
  set db_file [input QTR_DB $results/6_final.odb]
  set sdc     [input QTR_SDC constraints/qtr_func.sdc]
  set corner  [input QTR_CORNER slow]
  set spef    [expr {[info exists ::env(QTR_SPEF)] ? $::env(QTR_SPEF) : ""}]
  foreach file [list $db_file $sdc {*}$spef] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # -------------------------------------------------------------------------
  # Liberty of the corner, for the cells and every macro in the database
  # -------------------------------------------------------------------------
  set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  }
  if {![dict exists $views $corner]} {
    error "QTR_CORNER is $corner, not slow, fast or typ"
  }
  lassign [dict get $views $corner] cell_view macro_view
  set libraries [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/$cell_view.lib]

  set scan_db [odb::dbDatabase_create]
  odb::read_db $scan_db $db_file
  foreach library [$scan_db getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_$macro_view.lib
      }
    }
  }
  odb::dbDatabase_destroy $scan_db
  foreach library $libraries {
    if {![file readable $library]} {
      error "no Liberty view $library"
    }
    read_liberty $library
  }

  # -------------------------------------------------------------------------
  # Design, constraints and parasitics
  # -------------------------------------------------------------------------
  read_db $db_file
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # The tree is measured as built: the derates of the timing constraints are removed
  unset_timing_derate

  if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  puts "clock_report: [file tail $db_file], [file tail $sdc], corner $corner, parasitics $parasitics"

  # -------------------------------------------------------------------------
  # Sinks: register clock pins and macro clock pins
  # -------------------------------------------------------------------------
  # Spare flip-flops wait with their clocks tied low, so they are no sinks
  set block [ord::get_db_block]
  set sinks {}
  set tied_flops 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [tied $net]} {
      incr tied_flops
    } else {
      lappend sinks $pin
    }
  }

  # The macros' BIST clocks are tied off, so they are no sinks
  set tied_pins 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin] || ![get_property $pin is_clock]} {
        continue
      }
      if {[tied [$iterm getNet]]} {
        incr tied_pins
      } else {
        lappend sinks $pin
      }
    }
  }
  if {![llength $sinks]} {
    error "no register or macro clock pin found"
  }
  puts "clock_report: [llength $sinks] sinks, $tied_pins tied macro clock pins and $tied_flops tied flip-flop clocks left out"

  # -------------------------------------------------------------------------
  # Latency of each sink's rising edge, by domain
  # -------------------------------------------------------------------------
  # A gated branch carries its master clock, so its sinks fall into that domain
  set port_clocks {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] == 1 && [get_ports -quiet [get_full_name $sources]] ne ""} {
      dict set port_clocks [get_name $clock] [get_full_name $sources]
    }
  }
  set unclocked {}
  set foreign {}
  set domains {}
  foreach pin $sinks {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {![llength $clocks]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {[llength $clocks] > 1 || ![dict exists $port_clocks [lindex $clocks 0]]} {
      lappend foreign "[get_full_name $pin] ($clocks)"
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict lappend domains [lindex $clocks 0] [list $arrival [get_full_name $pin]]
  }
  if {[llength $unclocked]} {
    fail "[llength $unclocked] sinks have no clock arrival: [lrange $unclocked 0 4]"
  }
  if {[llength $foreign]} {
    fail "[llength $foreign] sinks are not clocked by exactly one port clock: [lrange $foreign 0 4]"
  }

  puts [format "%-10s %7s %9s %9s %9s %9s  %s" clock sinks min_ns max_ns skew_ns limit_ns "latest sink"]
  dict for {clock port} $port_clocks {
    if {![dict exists $domains $clock]} {
      fail "clock $clock reaches no sink"
      continue
    }
    set sorted [lsort -real -index 0 [dict get $domains $clock]]
    set first  [lindex $sorted 0]
    set last   [lindex $sorted end]
    set skew   [expr {[lindex $last 0] - [lindex $first 0]}]
    set limit  [expr {[dict exists $skew_limit $clock] ? [dict get $skew_limit $clock] : $skew_default}]
    puts [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f  %s" $clock [llength $sorted] [lindex $first 0] [lindex $last 0] \
      $skew $limit [lindex $last 1]]
    set figures [format "%s at %s: skew %.3f ns over %d sinks (limit %.1f), insertion %.3f ns (limit %.1f)" \
      $clock $corner $skew [llength $sorted] $limit [lindex $last 0] $insertion_limit]
    if {$skew > $limit || [lindex $last 0] > $insertion_limit} {
      fail $figures
    } else {
      puts "PASS  $figures"
    }
  }
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

if {[catch report message]} {
  puts "FAIL  clock_report could not run: $message"
  exit 1
}
if {$failures} {
  puts "clock_report: FAIL, $failures failed"
  exit 1
}
puts "clock_report: PASS"
exit 0
