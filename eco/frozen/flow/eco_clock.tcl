# ===========================================================================
# eco_clock.tcl: trim rx delay chains on the extracted tree
# ===========================================================================

# The tree builder balances the rx root's branches with chains of delay buffers
# judged on estimated wires, and on the extraction the ungated registers of
# u_clkrst and the integrator's SRAM still arrived last behind such chains. Chain
# buffers above the latest sinks are removed while that narrows the rx_clk
# arrival spread; the spread is predicted from each buffer's extracted delay, so
# the sinks are timed once. The nets that the removals join are routed again
# with the ECO's others.
set block [ord::get_db_block]
set ::eco_clock_nets {}

proc eco_clock_driver {iterm} {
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

proc eco_clock_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ---------------------------------------------------------------------------
# Sinks and their arrivals
# ---------------------------------------------------------------------------
set pins [all_registers -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach port {A_CLK B_CLK} {
      lappend pins [get_pins "[$inst getName]/$port"]
    }
  }
}
set arrival {}
set upstream {}
foreach pin $pins {
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "rx_clk"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set name  [eco_clock_name $iterm]
  dict set arrival $name [get_property $pin arrival_max_rise]

  # Chain buffers between the sink and the root, nearest the root last
  set chain {}
  set current $iterm
  while {$current ne "NULL"} {
    set driver [eco_clock_driver $current]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match delaybuf_* [$driver getName]]} {
      lappend chain [$driver getName]
    }
    set current NULL
    foreach input {A CLK} {
      if {[$driver findITerm $input] ne "NULL"} {
        set current [$driver findITerm $input]
        break
      }
    }
  }
  dict set upstream $name $chain
}

proc eco_clock_spread {arrival} {
  set values [lsort -real [dict values $arrival]]
  return [list [lindex $values 0] [lindex $values end]]
}

# A removal is judged by the spread, and where two branches end level, by the
# number of sinks within 50 ps of the latest: the first removal then does not
# narrow the spread, but it lets the next one do so.
proc eco_clock_score {arrival} {
  lassign [eco_clock_spread $arrival] low high
  set top 0
  foreach value [dict values $arrival] {
    if {$value > $high - 0.05} {
      incr top
    }
  }
  return [list [expr {$high - $low}] $top]
}

proc eco_clock_better {score than} {
  lassign $score spread top
  lassign $than best_spread best_top
  expr {$spread < $best_spread - 0.002 || ($spread <= $best_spread + 0.001 && $top < $best_top)}
}

# ---------------------------------------------------------------------------
# Removals, predicted
# ---------------------------------------------------------------------------
# Each round takes, of the chain buffers above the latest sink, the one whose
# removal scores best, and stops when none improves on the present tree.
set removed {}
set delays  {}
lassign [eco_clock_spread $arrival] low high
puts [format "eco_clock: rx_clk spread %.3f ns (%.3f to %.3f) over %d sinks" \
  [expr {$high - $low}] $low $high [dict size $arrival]]
for {set round 0} {$round < 40} {incr round} {
  lassign [eco_clock_spread $arrival] low high
  set latest ""
  dict for {name value} $arrival {
    if {$value == $high} {
      set latest $name
      break
    }
  }
  set best ""
  foreach buffer [dict get $upstream $latest] {
    if {$buffer in $removed} {
      continue
    }
    if {![dict exists $delays $buffer]} {
      dict set delays $buffer [expr {[get_property [get_pins $buffer/X] arrival_max_rise]
                                     - [get_property [get_pins $buffer/A] arrival_max_rise]}]
    }
    set delay [dict get $delays $buffer]
    set trial {}
    dict for {name value} $arrival {
      dict set trial $name [expr {$buffer in [dict get $upstream $name] ? $value - $delay : $value}]
    }
    set score [eco_clock_score $trial]
    if {$best eq "" || [eco_clock_better $score $best_score]} {
      set best       $buffer
      set best_score $score
      set best_trial $trial
    }
  }
  if {$best eq "" || ![eco_clock_better $best_score [eco_clock_score $arrival]]} {
    break
  }
  lappend removed $best
  set arrival $best_trial
}

# ---------------------------------------------------------------------------
# Removals
# ---------------------------------------------------------------------------
foreach buffer $removed {
  set inst [$block findInst $buffer]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend ::eco_clock_nets [[$iterm getNet] getName]
    }
  }
  remove_buffers $buffer
}
lassign [eco_clock_spread $arrival] low high
puts [format "eco_clock: %d chain buffers removed (%s), predicted spread %.3f ns (%.3f to %.3f)" \
  [llength $removed] [join $removed " "] [expr {$high - $low}] $low $high]

