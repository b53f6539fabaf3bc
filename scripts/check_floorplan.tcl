# ===========================================================================
# check_floorplan.tcl: placed design against the floorplan and scan targets
# ===========================================================================

# Run from the repository's root:
#   openroad -no_init -exit scripts/check_floorplan.tcl
# QTR_FLOORPLAN_DB and QTR_PLACED_DB name other databases than the flow's.

set root      [pwd]
set results   $root/build/flow/results/ihp-sg13g2/qtr/base
set floorplan [expr {[info exists ::env(QTR_FLOORPLAN_DB)] ? $::env(QTR_FLOORPLAN_DB) : "$results/2_floorplan.odb"}]
set placed    [expr {[info exists ::env(QTR_PLACED_DB)] ? $::env(QTR_PLACED_DB) : "$results/3_place.odb"}]

source [file join [file dirname [info script]] scan_trace.tcl]
source [file join [file dirname [info script]] .. flow spares.tcl]

set failures {}
set passes   0

proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

proc pass {message} {
  incr ::passes
  puts "PASS  $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc microns {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

# Value of an exported setting in flow/config.mk
proc setting {name} {
  set file [open flow/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S.*?)\\s*$" $text -> value]} {
    error "flow/config.mk sets no $name"
  }
  return $value
}

# Value of a key in the routing table of the sign-off limits
proc limit {key} {
  set file [open signoff/qtr_g600.limits.toml]
  set text [read $file]
  close $file
  if {![regexp -line "^$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
    error "signoff/qtr_g600.limits.toml gives no $key"
  }
  return $value
}

proc load {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    error "$path holds no block"
  }
  return $block
}

proc check {} {
  global floorplan placed

  # -------------------------------------------------------------------------
  # Starting utilization, on the floorplan
  # -------------------------------------------------------------------------
  set block [load $floorplan]
  set core  [$block getCoreArea]
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
  set core_area   [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  set utilization [expr {100.0 * $area / $core_area}]
  set target      [expr {100.0 * [setting QTR_UTILIZATION]}]
  expect {abs($utilization - $target) <= 1.0} \
    [format "starting utilization %.2f%% (target %.0f%%, within a point)" $utilization $target]

  # -------------------------------------------------------------------------
  # Outline, on the placed design
  # -------------------------------------------------------------------------
  set block  [load $placed]
  set die    [$block getDieArea]
  set core   [$block getCoreArea]
  set die_w  [microns $block [$die dx]]
  set die_h  [microns $block [$die dy]]
  set core_x [microns $block [$core xMin]]
  set core_y [microns $block [$core yMin]]
  set core_w [microns $block [$core dx]]
  set core_h [microns $block [$core dy]]
  set aspect [expr {$die_w / $die_h}]
  expect {abs($aspect - [setting QTR_ASPECT]) <= 0.014} \
    [format "die %.2f x %.2f um, aspect %.3f (1.4, wider than tall)" $die_w $die_h $aspect]

  # -------------------------------------------------------------------------
  # Macros: orientation and position band
  # -------------------------------------------------------------------------
  # Bands in um from the core's edges. Rows: south (MX), middle lower (R0) and upper
  # (MX) about the core's centre, north (R0), report (MX) 220 um below the north edge.
  set sram {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^g_lane\\?\[(\d)\\?\]\.u_align\.u_sram_(low|high)\.u_macro$} $name -> lane half]} {
      dict set sram $half$lane $inst
    } elseif {$name eq "u_integrator.u_sram_acc.u_macro"} {
      dict set sram acc $inst
    } elseif {$name eq "u_report.u_sram_report.u_macro"} {
      dict set sram report $inst
    } else {
      fail "macro $name is not in the floorplan's table"
    }
  }
  expect {[dict size $sram] == 10} "10 SRAMs found ([dict size $sram])"

  set middle [expr {$core_h / 2.0}]
  #         key     orientation  west edge (min max)            south edge (min max)
  set table [list \
    low0    MX  {0 1}                          {0 1} \
    high0   MX  {700 760}                      {0 1} \
    acc     MX  [list [expr {$core_w - 703.83}] [expr {$core_w - 702.83}]]  {0 1} \
    low1    R0  {40 80}                        [list [expr {$middle - 177}] [expr {$middle - 137}]] \
    high1   R0  {760 820}                      [list [expr {$middle - 177}] [expr {$middle - 137}]] \
    low3    MX  {40 80}                        [list [expr {$middle}] [expr {$middle + 40}]] \
    high3   MX  {760 820}                      [list [expr {$middle}] [expr {$middle + 40}]] \
    low2    R0  {0 1}                          [list [expr {$core_h - 137.97}] [expr {$core_h - 136.97}]] \
    high2   R0  {700 760}                      [list [expr {$core_h - 137.97}] [expr {$core_h - 136.97}]] \
    report  MX  [list [expr {$core_w - 703.83}] [expr {$core_w - 702.83}]]  [list [expr {$core_h - 250 - 136.97}] [expr {$core_h - 190 - 136.97}]] \
  ]
  foreach {key orientation x_band y_band} $table {
    if {![dict exists $sram $key]} {
      fail "SRAM $key is missing"
      continue
    }
    set inst [dict get $sram $key]
    set box  [$inst getBBox]
    set x    [expr {[microns $block [$box xMin]] - $core_x}]
    set y    [expr {[microns $block [$box yMin]] - $core_y}]
    lassign $x_band x0 x1
    lassign $y_band y0 y1
    expect {[$inst getOrient] eq $orientation} "SRAM $key orientation [$inst getOrient] (plan $orientation)"
    expect {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} \
      [format "SRAM %s at (%.2f, %.2f) from the core corner, band x %.1f..%.1f y %.1f..%.1f" $key $x $y $x0 $x1 $y0 $y1]
  }

  # -------------------------------------------------------------------------
  # Keep-outs: 40 um at the pin edge and 10 um elsewhere, free of cells
  # -------------------------------------------------------------------------
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set halos {}
  dict for {key inst} $sram {
    set box  [$inst getBBox]
    set side [expr {10 * $dbu}]
    set pin  [expr {40 * $dbu}]
    if {[$inst getOrient] eq "R0"} {
      lassign [list $side $pin $side $side] left bottom right top
    } else {
      lassign [list $side $side $side $pin] left bottom right top
    }
    set hx0 [expr {max([$box xMin] - $left, [$core xMin])}]
    set hy0 [expr {max([$box yMin] - $bottom, [$core yMin])}]
    set hx1 [expr {min([$box xMax] + $right, [$core xMax])}]
    set hy1 [expr {min([$box yMax] + $top, [$core yMax])}]
    lappend halos $key $hx0 $hy0 $hx1 $hy1
    set covered 0
    foreach blockage $blockages {
      lassign $blockage bx0 by0 bx1 by1
      if {$bx0 <= $hx0 && $by0 <= $hy0 && $bx1 >= $hx1 && $by1 >= $hy1} {
        set covered 1
      }
    }
    expect {$covered} "SRAM $key halo (40 um at the pin edge, 10 um elsewhere) is a hard blockage"
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach {key hx0 hy0 hx1 hy1} $halos {
      if {[$box xMin] < $hx1 && $hx0 < [$box xMax] && [$box yMin] < $hy1 && $hy0 < [$box yMax]} {
        incr intruders
      }
    }
  }
  expect {$intruders == 0} "no cell inside an SRAM halo ($intruders found)"

  # -------------------------------------------------------------------------
  # Pin sides per interface
  # -------------------------------------------------------------------------
  set low1_box  [[dict get $sram low1] getBBox]
  set low3_box  [[dict get $sram low3] getBBox]
  set low0_box  [[dict get $sram low0] getBBox]
  set low2_box  [[dict get $sram low2] getBBox]
  set sides {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      fail "pin $name has no shape"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx <= [$core xMin]} {
      set side west
    } elseif {$cx >= [$core xMax]} {
      set side east
    } elseif {$cy >= [$core yMax]} {
      set side north
    } elseif {$cy <= [$core yMin]} {
      set side south
    } else {
      set side inside
    }
    set want ""
    set band_ok 1
    if {[regexp {^adc_data\[(\d+)\]$} $name -> bit]} {
      set want west
      if {$bit < 96} {
        set band_ok [expr {$cy > [$low0_box yMax] && $cy < [$low1_box yMin]}]
      } else {
        set band_ok [expr {$cy > [$low3_box yMax] && $cy < [$low2_box yMin]}]
      }
    } elseif {$name eq "rx_clk"} {
      set want west
      set band_ok [expr {$cy > [$low1_box yMin] && $cy < [$low3_box yMax]}]
    } elseif {[string match dec_* $name]} {
      set want east
      set band_ok [expr {$cy > [$low1_box yMin] - 200 * $dbu && $cy < [$low3_box yMax] + 200 * $dbu}]
    } elseif {[regexp {^(sys_clk|ring_clk|por_n|pnt_.*|ring_.*|scan_.*)$} $name]} {
      set want north
      set band_ok [expr {$cx > [$die xMax] / 2}]
    } else {
      fail "pin $name belongs to no interface of the floorplan"
      continue
    }
    if {$side ne $want || !$band_ok} {
      dict lappend sides wrong "$name ($side)"
    } else {
      dict incr sides $want
    }
  }
  foreach {side count} {west 193 east 38 north 107} {
    set found [expr {[dict exists $sides $side] ? [dict get $sides $side] : 0}]
    expect {$found == $count} "$found pins on the $side edge in their bands (expected $count)"
  }
  if {[dict exists $sides wrong]} {
    fail "pins off their side or band: [lrange [dict get $sides wrong] 0 9]"
  }

  # -------------------------------------------------------------------------
  # Scan chains
  # -------------------------------------------------------------------------
  source $::root/flow/scan_cells.tcl
  set scan_masters [dict values $::scan_twin]
  set plain_masters [dict keys $::scan_twin]
  set on_chain {}
  set chain_root {}
  dict for {root chains} $::scan_chains {
    foreach chain $chains {
      dict set chain_root $chain $root
    }
  }
  set chains 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set out   [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || $out eq "NULL" || [$bterm getNet] eq "NULL" || [$out getNet] eq "NULL"} {
      fail "chain $chain has no scan_in or scan_out net"
      continue
    }
    set net   [$bterm getNet]
    set count 0
    set roots {}
    set ended 0
    set last  ""
    for {set step 0} {$step < 20000} {incr step} {
      set next [shift_successor $net [$out getNet]]
      if {$next eq "end"} {
        set ended 1
        break
      }
      if {$next eq ""} {
        break
      }
      dict set on_chain [$next getName] $chain
      dict set roots [clock_root [$next findITerm CLK]] 1
      set last [$next getName]
      incr count
      set net [[$next findITerm Q] getNet]
    }
    set want [dict get $chain_root $chain]
    expect {$ended && $count > 0} "chain $chain runs from scan_in to scan_out through $count flip-flops"
    expect {[dict keys $roots] eq [list $want]} "chain $chain is clocked from $want only ([dict keys $roots])"
    expect {![regexp $::scan_excluded $last]} "chain $chain does not end on a synchronizer ($last)"
    if {$ended} {
      incr chains
    }
  }
  expect {$chains == 8} "8 chains stitched ($chains)"

  # Spare flip-flops wait off the chains with their inputs tied
  set missing 0
  set spare_flops 0
  set synchronizers 0
  set wrong 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master in $scan_masters && [string match spare_* $name]} {
      incr spare_flops
    } elseif {$master in $scan_masters} {
      if {![dict exists $on_chain $name]} {
        incr missing
      }
      if {[regexp $::scan_excluded $name]} {
        incr wrong
      }
    } elseif {$master in $plain_masters} {
      if {[regexp $::scan_excluded $name]} {
        incr synchronizers
      } else {
        incr wrong
      }
    }
  }
  expect {$missing == 0} "every scan flip-flop but the $spare_flops spares is on a chain ($missing off)"
  expect {$wrong == 0} "synchronizer and reset registers are plain, all others scan ($wrong wrong)"
  expect {$synchronizers > 0} "$synchronizers synchronizer and reset registers kept off the chains"

  # -------------------------------------------------------------------------
  # Routing layers
  # -------------------------------------------------------------------------
  set top_layer  [limit top_layer]
  set top_supply [limit top_supply_layer]
  expect {[setting MAX_ROUTING_LAYER] eq $top_layer} "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER] (limit $top_layer)"
  set tech [[$block getDb] getTech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set high_pins {}
  set supply_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$bterm getSigType] in {POWER GROUND}} {
          dict incr supply_pins [$layer getName]
        } elseif {[$layer getRoutingLevel] > $top_level} {
          lappend high_pins [$bterm getName]
        }
      }
    }
  }
  expect {![llength $high_pins]} "no signal pin above $top_layer ([lrange $high_pins 0 4])"
  expect {[dict keys $supply_pins] eq [list $top_supply]} "supply pins on $top_supply only ([dict keys $supply_pins])"
  set above {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] > [[$tech findLayer $top_supply] getRoutingLevel]} {
          dict set above [[$sbox getTechLayer] getName] 1
        }
      }
    }
  }
  expect {![dict size $above]} "no grid shape above $top_supply ([dict keys $above])"
}


# -------------------------------------------------------------------------
# Spare cells, by region
# -------------------------------------------------------------------------
proc check_spares {} {
  # QTR_SPARES=1 expects the plan of flow/spares.tcl, otherwise none. Each group
  # must lie within 100 um of its region's registers, with its inputs tied low
  # and its outputs open.
  set block [load $::placed]
  set spares_expected [expr {[info exists ::env(QTR_SPARES)] && $::env(QTR_SPARES)}]

  # QTR_SPARES_USED names a file of the spares that a metal change has put to use
  set used {}
  if {[info exists ::env(QTR_SPARES_USED)] && $::env(QTR_SPARES_USED) ne ""} {
    set file [open $::env(QTR_SPARES_USED)]
    foreach name [split [read $file] "\n"] {
      if {[string trim $name] ne ""} {
        dict set used [string trim $name] 0
      }
    }
    close $file
    expect {[dict size $used] > 0} "[dict size $used] spares named as used in $::env(QTR_SPARES_USED)"
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_(\d+)_} [$inst getName] -> region group]} {
      dict lappend found $region $inst
    }
  }
  if {!$spares_expected} {
    expect {![dict size $found]} "no spare cells ([dict size $found] regions with spares)"
  } else {
    set group_size 2
    foreach {kind master number} $::spare_group_cells {
      incr group_size $number
    }
    set total 0
    foreach {region domains groups prefixes} $::spare_regions {
      set cells   [expr {[dict exists $found $region] ? [dict get $found $region] : {}}]
      set gates   0
      set flops   0
      set ties    0
      set far     0
      set loose   0
      set taken   0
      set points  [spare_region_points $block $prefixes]
      foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {$master eq $::spare_tie} {
          incr ties
          continue
        }
        set in_use [dict exists $used [$inst getName]]
        if {$master eq $::spare_flop} {
          incr flops
        } else {
          incr gates
        }
        lassign [$inst getLocation] x y
        set nearest 1e9
        foreach point $points {
          set nearest [expr {min($nearest, abs([microns $block $x] - [lindex $point 0]) + abs([microns $block $y] - [lindex $point 1]))}]
        }
        if {$nearest > 100.0} {
          incr far
        }
        # A used spare must drive a net and have an input off its ties
        set driving 0
        set joined  0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {$in_use} {
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
              set driving 1
            } elseif {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_low_* [$net getName]]} {
              set joined 1
            }
            continue
          }
          if {[$iterm isInputSignal]} {
            set tied 0
            if {$net ne "NULL"} {
              foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] getName] eq $::spare_tie} {
                  set tied 1
                }
              }
            }
            if {!$tied} {
              incr loose
            }
          } elseif {$net ne "NULL"} {
            incr loose
          }
        }
        if {$in_use} {
          if {$driving && $joined} {
            incr taken
            dict set used [$inst getName] 1
          } else {
            incr loose
          }
        }
        if {![$inst isDoNotTouch]} {
          incr loose
        }
      }
      set cells_count [expr {$gates + $flops}]
      incr total $cells_count
      expect {$cells_count == $groups * $group_size && $flops == 2 * $groups && $far == 0 && $loose == 0} \
        [format "%-10s %2d spare groups: %3d gates, %2d flip-flops (%s), %2d ties, %d beyond 100 um, %d in use as named, %d untied inputs, used outputs or cells not kept" \
           $region $groups $gates $flops [join [lsort -unique $domains] /] $ties $far $taken $loose]
    }
    dict for {name seen} $used {
      if {!$seen} {
        fail "spare $name is named as used but is not in use"
      }
    }
    set named 0
    dict for {region cells} $found {
      foreach inst $cells {
        if {[[$inst getMaster] getName] ne $::spare_tie} {
          incr named
        }
      }
    }
    expect {$total == $named} "$total spare cells in the planned regions, $named named as spares"
  }
}

if {[catch check message]} {
  fail "check_floorplan could not complete: $message"
}
if {[catch check_spares message]} {
  fail "check_floorplan could not count the spares: $message"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failed, $passes passed"
  exit 1
}
puts "check_floorplan: all $passes passed"
exit 0
