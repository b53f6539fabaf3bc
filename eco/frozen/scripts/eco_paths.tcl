# ===========================================================================
# eco_paths.tcl: timing of the paths through release 1.2's change
# ===========================================================================

# Run from the repository's root, one corner a session:
#   QTR_DB=build/flow/results/ihp-sg13g2/qtr/r12/6_final.odb QTR_CORNER=slow \
#   QTR_SPEF=build/signoff/qtr-r12/parasitics/slow_1p08V_125C.spef \
#     openroad -no_init -threads 4 -exit scripts/eco_paths.tcl
# Reports setup and hold at every register that the change feeds or adds, and
# the paths that start at the added flip-flops, with the func constraints.
set corner $::env(QTR_CORNER)
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view macro_view
foreach file [list $::env(QTR_DB) $::env(QTR_SPEF)] {
  if {![file readable $file]} {
    puts "ECO PATHS FAIL: cannot read $file"
    exit 1
  }
}
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/$cell_view.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_view.lib
}
read_db $::env(QTR_DB)
set ::clock_tree_built 1
read_sdc constraints/qtr_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(QTR_SPEF)

# Registers of the change
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  if {[regexp {^u_regs\.sys_ack_(rdata\\?\[[13]\\?\]|error)\$} $name] || [regexp {^spare_regs_3_sys_flop_[01]$} $name]} {
    lappend registers $name
  }
}
if {[llength $registers] != 5} {
  puts "ECO PATHS FAIL: [llength $registers] registers of the change found, not 5: $registers"
  exit 1
}

puts "eco_paths: corner $corner, [file tail $::env(QTR_SPEF)]"
foreach name [lsort $registers] {
  set pin [get_pins -of_objects [get_cells $name] -filter "direction == input && name == D"]
  if {[llength $pin] != 1} {
    puts "ECO PATHS FAIL: no D pin on $name"
    exit 1
  }
  report_checks -to $pin -path_delay max -format summary -digits 3
  report_checks -to $pin -path_delay min -format summary -digits 3
}
foreach name {spare_regs_3_sys_flop_0 spare_regs_3_sys_flop_1} {
  report_checks -from [get_cells $name] -path_delay max -format summary -digits 3
  report_checks -from [get_cells $name] -path_delay min -format summary -digits 3
}
