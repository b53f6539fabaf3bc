# ===========================================================================
# eco_chains.tcl: rebuffer chains taken out of the routed database
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
source $::env(QTR_ROOT)/flow/eco_route.tcl
set before [eco_snapshot $block]

remove_fillers
global_route -start_incremental

# Rebuffer chains
# repair_timing strings single-load rebuffer cells into chains of pure delay,
# up to 45 in a row, which then set the worst setup path. Every chain of four
# or more is removed in the database, its loads moving to the net that feeds
# it, and that net is routed again. A chain behind an SRAM output stays, since
# it keeps the pin's load under its limit. remove_buffers stops on a routed
# block with GRT-0703.
set chain_next {}
set chain_tail {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
    dict set chain_next [$inst getName] [[lindex $loads 0] getName]
    dict set chain_tail [[lindex $loads 0] getName] 1
  }
}

set chain_nets {}
set chain_removed 0
set chain_count 0
dict for {head next} $chain_next {
  if {[dict exists $chain_tail $head]} {
    continue
  }
  set cells [list $head]
  while {[dict exists $chain_next [lindex $cells end]]} {
    lappend cells [dict get $chain_next [lindex $cells end]]
  }
  set source [[[$block findInst $head] findITerm A] getNet]
  set output [[[$block findInst [lindex $cells end]] findITerm X] getNet]
  if {[llength $cells] < 4 || [llength [$output getBTerms]] || [eco_macro_driven $source]} {
    continue
  }
  incr chain_count
  incr chain_removed [llength $cells]
  lappend chain_nets [eco_bypass $block $cells]
}
puts "eco: $chain_count rebuffer chains of four or more, $chain_removed cells removed"

eco_legalize $block $before
eco_reroute $block $before $chain_nets $::env(REPORTS_DIR)/eco_chains_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/6_0_chains.odb
