# ===========================================================================
# eco_load.tcl: an ECO pass's database, constraints and extraction
# ===========================================================================

# The database (in the results folder) with the flow's constraints, the clocks
# propagated, and the nominal extraction read at both corners. The flow's
# scripts are sourced at the top level, where they expect to run.
proc eco_load {db nominal} {
  uplevel #0 [list source $::env(SCRIPTS_DIR)/load.tcl]
  uplevel #0 [list load_design $db 6_final.sdc]
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $::env(QTR_FLOW_SDC)]
  uplevel #0 [list source $::env(LAYER_PARASITICS_FILE)]
  set_propagated_clock [all_clocks]
  eco_read_spef $nominal
}

# Sign-off scales the nominal extraction's capacitance by 1.12 at the slow corner
# and by 0.88 at the fast one. Each corner's copy is written beside the nominal
# file with that scale in its unit line and read for that corner.
proc eco_read_spef {nominal} {
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef [file rootname $nominal]_$corner.spef
    set file [open $spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $spef
  }
}
