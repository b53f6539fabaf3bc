# ===========================================================================
# clock_balance.tcl: trim the tree builder's delay chains
# ===========================================================================

# The tree builder balances the rx root's branches (the ungated registers and each
# clock gate's subtree) with chains of delay buffers sized from its own latency
# estimate, and the register branch came out 0.6 ns late at sign-off. A chain buffer
# above the latest sink is removed until no chain buffer is left above it, which
# brings the latest rx_clk arrival at the slow corner as far forward as the tree
# allows. flow/clock_pad.tcl then delays the early leaves.
set block [ord::get_db_block]

proc ::balance_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc ::balance_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Sinks below an instance, through buffers and clock gates
proc ::balance_sinks {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set next [$load getInst]
        set master [[$next getMaster] getName]
        if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
          lappend queue $next
        } else {
          lappend found "[$next getName]/[[$load getMTerm] getName]"
        }
      }
    }
  }
  return $found
}

proc ::balance_arrivals {} {
  set arrivals {}
  set pins [all_registers -edge_triggered -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach port {A_CLK B_CLK} {
        lappend pins [get_pins "[$inst getName]/$port"]
      }
    }
  }
  foreach pin $pins {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks eq "rx_clk"} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc ::balance_spread {arrivals {shifted {}} {delay 0.0}} {
  set low  1e9
  set high -1e9
  dict for {pin arrival} $arrivals {
    if {[dict exists $shifted $pin]} {
      set arrival [expr {$arrival - $delay}]
    }
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high [expr {$high - $low}]]
}

# ---------------------------------------------------------------------------
# Buffers beside their loads
# ---------------------------------------------------------------------------
# Branch points that fall on the middle SRAM row are legalized to whichever side
# is nearer, up to 900 um from the registers that they drive, and those leaf
# nets broke the 150 ps clock slew at the typical corner. A tree buffer that
# drives only registers and macros, and whose loads lie more than 150 um from
# it, is moved to their centre, so that the long wire is the one into its input.
# Moving the upper levels too made every branch longer (1.28 ns of rx skew). Dummy loads go
# beside their drivers.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set sum_x 0
  set sum_y 0
  set count 0
  set leaf 1
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
      set leaf 0
    }
    lassign [$iterm getAvgXY] found load_x load_y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] load_x load_y
    }
    incr sum_x $load_x
    incr sum_y $load_y
    incr count
  }
  if {$count == 0 || !$leaf} {
    continue
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  if {abs($centre_x - $x) + abs($centre_y - $y) > 150 * [$block getDbUnitsPerMicron]} {
    $inst setLocation $centre_x $centre_y
    incr moved
  }
}

# The tree builder's dummy loads balance by their pin load, and left at the old
# branch points their wires loaded the moved buffers more than the registers did
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} {
    continue
  }
  set driver [balance_driver [$inst findITerm A]]
  if {$driver ne "NULL"} {
    $inst setLocation {*}[$driver getLocation]
    incr moved
  }
}
detailed_placement
puts "clock_balance: $moved tree buffers and dummy loads moved to their loads and drivers"

estimate_parasitics -placement
set removed 0
for {set round 0} {$round < 60} {incr round} {
  set arrivals [balance_arrivals]
  lassign [balance_spread $arrivals] low high spread
  set latest {}
  dict for {pin arrival} $arrivals {
    if {$arrival == $high} {
      set latest $pin
      break
    }
  }
  if {$round == 0} {
    puts [format "clock_balance: rx_clk spread %.3f ns (%.3f to %.3f) over %d sinks at the slow corner" \
      $spread $low $high [dict size $arrivals]]
  }

  # Chain buffers above the latest sink
  set slash [string last / $latest]
  set inst  [$block findInst [string range $latest 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "clock_balance: no instance for $latest"
  }
  set iterm [$inst findITerm [string range $latest [expr {$slash + 1}] end]]
  set chain {}
  while {$iterm ne "NULL"} {
    set driver [balance_driver $iterm]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match delaybuf_* [$driver getName]]} {
      lappend chain $driver
    }
    set iterm [balance_input $driver]
  }
  if {![llength $chain]} {
    break
  }

  # The chain buffer nearest the root goes first
  set buffer [lindex $chain end]
  set name   [$buffer getName]
  remove_buffers $name
  estimate_parasitics -placement
  incr removed
}

set arrivals [balance_arrivals]
lassign [balance_spread $arrivals] low high spread
puts [format "clock_balance: %d delay buffers removed, rx_clk spread %.3f ns (%.3f to %.3f)" $removed $spread $low $high]
