# ===========================================================================
# eco_cells.tcl: new cells on a routed database
# ===========================================================================

proc eco_microns {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

# A pin's centre in microns
proc eco_pin_point {iterm} {
  set block [[$iterm getInst] getBlock]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [eco_microns $block $x] [eco_microns $block $y]
}

# A cell of the given master at a point in microns, placed for legalization
proc eco_cell {block master name point} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set dbu [$block getDbUnitsPerMicron]
  lassign $point x y
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
  return $cell
}

# ---------------------------------------------------------------------------
# Antenna areas
# ---------------------------------------------------------------------------
# Gate area of each input pin, from the LEFs, by master and pin
proc eco_lef_antenna {files} {
  set areas {}
  foreach name $files {
    set file [open $name]
    set macro ""
    set pin ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        continue
      }
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
      }
      if {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
        set key [list $macro $pin]
        if {![dict exists $areas $key] || $area > [dict get $areas $key]} {
          dict set areas $key $area
        }
      }
    }
    close $file
  }
  return $areas
}

# Metal area of a net's wires over every layer, in square microns, divided by
# the gate area of its inputs. A driver's diffusion is given no credit, since
# it may join the net only through a higher layer.
proc eco_net_ratio {net areas} {
  set gate  0.0
  set metal 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
    if {[dict exists $areas $key]} {
      set gate [expr {$gate + [dict get $areas $key]}]
    }
  }
  set wire [$net getWire]
  if {$gate == 0.0 || $wire eq "NULL"} {
    return 0.0
  }
  set scale [expr {1.0 / [[$net getBlock] getDbUnitsPerMicron]}]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        set metal [expr {$metal + [$box getDX] * $scale * [$box getDY] * $scale}]
      }
    }
  }
  expr {$metal / $gate}
}

proc eco_has_diode {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      return 1
    }
  }
  return 0
}

# The point a distance outside a macro's pin edge, level with the pin. Every
# SRAM has its pins on its south or north edge.
proc eco_beyond_edge {iterm distance} {
  set block [[$iterm getInst] getBlock]
  set box   [[$iterm getInst] getBBox]
  lassign [eco_pin_point $iterm] x y
  set middle [eco_microns $block [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y < $middle} {
    return [list $x [expr {[eco_microns $block [$box yMin]] - $distance}]]
  }
  list $x [expr {[eco_microns $block [$box yMax]] + $distance}]
}
