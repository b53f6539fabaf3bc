# ===========================================================================
# spare_keepouts.tcl: routing keep-outs over spare outputs
# ===========================================================================

# A metal change reaches a spare through its output pin on Metal1, and needs a
# free Metal2 spot above it. Signal wires are kept off each spare's output pin
# on Metal2, so that no wire of this release covers it. A metal change removes
# the keep-outs of the spares it uses before it routes.
set block  [ord::get_db_block]
set metal2 [[$block getTech] findLayer Metal2]
set count  0

foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    odb::dbObstruction_create $block $metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr count
  }
}
puts "spare_keepouts: $count Metal2 keep-outs over spare outputs"
