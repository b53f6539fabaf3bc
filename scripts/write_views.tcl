# ===========================================================================
# write_views.tcl: hand-off timing view of one corner, and the abstract
# ===========================================================================

# Run once per corner, in a session of its own, because with several corners loaded
# the fast view takes the slow clock-to-output and hides hold at the next level.
#   QTR_VARIANT=release QTR_CORNER=slow QTR_SPEF_DIR=build/signoff/qtr_g600-release/parasitics \
#   QTR_VIEWS=build/views/release openroad -no_init -exit scripts/write_views.tcl

set variant  $::env(QTR_VARIANT)
set corner   $::env(QTR_CORNER)
set spef_dir $::env(QTR_SPEF_DIR)
set views    $::env(QTR_VIEWS)
set results  build/flow/results/ihp-sg13g2/qtr/$variant

set cell_view  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# Sign-off's extraction of this corner: maximum RC at slow, minimum at fast
set spef $spef_dir/$cell_view.spef
foreach file [list $results/6_final.odb $spef] {
  if {![file readable $file]} {
    puts "WRITE VIEWS FAIL: cannot read $file"
    exit 1
  }
}
file mkdir $views

# ---------------------------------------------------------------------------
# Design, Liberty and parasitics as sign-off reads them
# ---------------------------------------------------------------------------
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_view.lib
}
read_db $results/6_final.odb
read_spef $spef

set ::clock_tree_built 1
source constraints/qtr_views.sdc

# The SDC has asked for clock arrivals, and the timer keeps the reduced nets of that
# search, so the parasitics are read again
read_spef $spef

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
write_timing_model -library_name qtr_$corner -cell_name qtr $views/qtr_$corner.lib

# The model writes the supply ports as plain inputs, so they are made supply pins
set voltage [dict get {slow 1.08 typ 1.20 fast 1.32} $corner]
set file [open $views/qtr_$corner.lib]
set text [read $file]
close $file
foreach {name type} {VDD primary_power VSS primary_ground} {
  set plain "pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
  set supply "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}"
  if {[string first $plain $text] < 0} {
    puts "WRITE VIEWS FAIL: no supply port $name in $views/qtr_$corner.lib"
    exit 1
  }
  set text [string map [list $plain $supply] $text]
}
regsub {\n(  nom_voltage[^\n]*\n)} $text "\n\\1  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);\n" text
set file [open $views/qtr_$corner.lib w]
puts -nonewline $file $text
close $file

file copy -force $spef $views/qtr_$corner.spef
puts "write_views: $views/qtr_$corner.lib from $spef"

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/qtr.lef
  puts "write_views: $views/qtr.lef"
}
