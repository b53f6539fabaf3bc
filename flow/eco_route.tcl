# ===========================================================================
# eco_route.tcl: legalize and route again what an ECO pass changed
# ===========================================================================

# Each cell's location and master before the pass
proc eco_snapshot {block} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

proc eco_unchanged {before inst} {
  set name [$inst getName]
  expr {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}
}

# A serial chain of buffers, named from its first cell to its last, is taken out
# of the database: the loads of the last move to the net that feeds the first.
# Returns that net's name, for eco_reroute.
proc eco_bypass {block cells} {
  set source [[[$block findInst [lindex $cells 0]] findITerm A] getNet]
  set output [[[$block findInst [lindex $cells end]] findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  foreach name $cells {
    set inst [$block findInst $name]
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return [$source getName]
}

# The net's driver is a pin of an SRAM
proc eco_macro_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Only new, moved and resized cells move in legalization
proc eco_legalize {block before} {
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && [eco_unchanged $before $inst]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# The wires of every net with a new, moved or resized cell, and of the nets named
# in extra, are routed again; incremental global routing was started by the caller.
# The router stops after 20 iterations: eco_drc.tcl reroutes the nets of whatever
# markers remain.
proc eco_reroute {block before extra drc_report} {
  set touched {}
  foreach inst [$block getInsts] {
    if {[eco_unchanged $before $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $extra {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
