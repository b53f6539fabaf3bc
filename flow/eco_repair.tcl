# ===========================================================================
# eco_repair.tcl: hold and electrical repair on the routed database
# ===========================================================================

# Run by ORFS in the ECO variant on the routed database without its rebuffer
# chains (flow/eco_chains.tcl) and sign-off's extraction of it
# (flow/eco_extract.tcl). Setup is repaired by sizing only, then hold, slew and
# capacitance. The clock trees are final after their own stage, except for
# the leaves split below for slew.
source $::env(QTR_ROOT)/flow/eco_load.tcl
eco_load $::env(QTR_ECO_DB) $::env(RESULTS_DIR)/6_0_eco_nominal.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
source $::env(QTR_ROOT)/flow/eco_route.tcl
set before [eco_snapshot $block]

remove_fillers
global_route -start_incremental

# Rebuffers on the worst paths
# A rebuffer cell with one load on a path within the setup margin is pure
# delay there, and the repair below cannot judge its removal, because the
# nets that it changes lose their extraction (EST-0027). Each one whose load
# lies within 60 um of the cell that feeds it is taken out before the repair.
set candidates {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0.05 -sort_by_slack] {
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [string match rebuffer* [get_full_name $inst]]} {
      dict set candidates [get_full_name $inst] 1
    }
  }
}

set bypassed {}
set bypass_nets {}
foreach name [dict keys $candidates] {
  set inst [$block findInst $name]
  set source [[$inst findITerm A] getNet]
  set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  set drivers [lmap iterm [$source getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $loads] != 1 || [llength $drivers] != 1 || [eco_macro_driven $source]} {
    continue
  }
  lassign [[lindex $drivers 0] getLocation] x0 y0
  lassign [[lindex $loads 0] getLocation] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) > 60 * [$block getDbUnitsPerMicron]} {
    continue
  }
  dict set bypassed $name 1
  lappend bypass_nets [eco_bypass $block [list $name]]
}
puts "eco: [dict size $bypassed] rebuffer cells on paths within the setup margin removed"

# SRAM outputs near their limit
# The SRAMs' Liberty gives the 64 fF limit of their outputs on the bus, and
# repair_design leaves a net that only breaks it there. A net above 90% of the
# limit at any corner gets a buffer at the SRAM pin.
set sram_buffers 0
foreach pin [get_pins -hierarchical */B_DOUT*] {
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  set cap 0.0
  foreach scene [sta::scenes] {
    set cap [expr {max($cap, [$net capacitance $scene max])}]
  }
  if {$cap < 0.9 * 64e-15} {
    continue
  }
  set name [get_full_name $pin]
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [string range $name [string last / $name]+1 end]]
  set box [$iterm getBBox]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {[$box yMin] / double($micron) - 2.0}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] \
    -buffer_name sram_out$sram_buffers -net_name sram_out_net$sram_buffers
  incr sram_buffers
}
puts "eco: $sram_buffers SRAM outputs buffered"

# Clock leaves
# The tree stage clusters a few sinks on leaves that span up to 550 um, and
# their clock pins then miss the 150 ps slew limit at the typical corner. A
# register whose clock pin reads over 170 ps at slow (about 140 ps at
# typical) moves to a new leaf buffer at the centre of such sinks, fed from
# the old leaf net. Those sinks arrive about 0.1 ns after their leaf's near
# ones, and the buffer keeps them below the domain's latest arrival.
set far_sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match *gcp* [[$inst getMaster] getName]]} {
    continue
  }
  set slew 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew $edge max])}]
    }
  }
  if {$slew > 170e-12} {
    dict lappend far_sinks [$pin net] $pin
  }
}
set leaf_buffers 0
dict for {leaf pins} $far_sinks {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set micron [$block getDbUnitsPerMicron]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $micron}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $micron}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $leaf -load_pins $pins -location [list $x $y] \
    -buffer_name clk_leaf$leaf_buffers -net_name clk_leaf_net$leaf_buffers
  incr leaf_buffers
}
puts "eco: $leaf_buffers clock leaves split for [llength [concat {*}[dict values $far_sinks]]] sinks"

# The margins cover only the nets that are routed again after the repair. Hold
# keeps the flow's reserve against the fast corner.
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.1

eco_legalize $block $before
eco_reroute $block $before $bypass_nets $::env(REPORTS_DIR)/eco_route_drc.rpt

report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
