# ===========================================================================
# eco_markers.tcl: places of ECO 1.1's cells for the layout picture
# ===========================================================================

# Run from the repository's root with QTR_DB (database) and QTR_MARKERS (file):
#   openroad -no_init -exit scripts/eco_markers.tcl
# Writes one line a cell: kind and box in um (spare, diode or buffer).
set db [odb::dbDatabase_create]
odb::read_db $db $::env(QTR_DB)
set block [[$db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set file  [open $::env(QTR_MARKERS) w]
set count {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    set kind spare
  } elseif {[string match diode_eco_* $name]} {
    set kind diode
  } elseif {[string match buffer_eco_* $name]} {
    set kind buffer
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $file [format "%s %.2f %.2f %.2f %.2f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  dict incr count $kind
}
close $file
puts "eco_markers: $count"
