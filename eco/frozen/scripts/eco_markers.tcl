# ===========================================================================
# eco_markers.tcl: places of ECO 1.1's cells for the layout picture
# ===========================================================================

# Run from the repository's root with QTR_DB (database) and QTR_MARKERS (file):
#   openroad -no_init -exit scripts/eco_markers.tcl
# Writes one line a cell: kind and box in um (spare, diode or buffer). Spares named
# in the file QTR_USED, if set, are of the kind used.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(QTR_DB)
set block [[$db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set file  [open $::env(QTR_MARKERS) w]
set count {}
set used  {}
if {[info exists ::env(QTR_USED)]} {
  set fd [open $::env(QTR_USED)]
  set used [split [string trim [read $fd]] "\n"]
  close $fd
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $used} {
    set kind used
  } elseif {[string match spare_* $name]} {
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
