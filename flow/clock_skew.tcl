# ===========================================================================
# clock_skew.tcl: skew and insertion by domain, with sink counts
# ===========================================================================

# The stage's own estimate at the slow corner, without derates, over the
# flip-flop and SRAM clock pins of each port clock. Spare flip-flops, whose
# clocks are tied low, and the clock gates' own pins are no sinks.
proc clock_skew_report {stage} {
  set pins [all_registers -edge_triggered -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach port {A_CLK B_CLK} {
        lappend pins [get_pins "[$inst getName]/$port"]
      }
    }
  }
  unset_timing_derate
  set domains {}
  foreach pin $pins {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
      continue
    }
    dict lappend domains [lindex $clocks 0] [get_property $pin arrival_max_rise]
  }
  foreach clock {rx_clk sys_clk ring_clk} {
    set arrivals [lsort -real [dict get $domains $clock]]
    puts [format "clock_skew: %s, %s: skew %.3f ns over %d sinks, insertion %.3f to %.3f ns" \
      $stage $clock [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [llength $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end]]
  }
  source $::env(LAYER_PARASITICS_FILE)
}
