# ===========================================================================
# clock_pad.tcl: delay ahead of early rx_clk leaves
# ===========================================================================

# The tree builder leaves the rx_clk arrivals spread over about 0.85 ns on the
# placement estimate. The combiner's gate clocks registers spread over the
# whole die, and its far leaves arrive up to 0.8 ns after its near ones. The
# late sinks set the insertion, so the early leaves are delayed up to them.
# A leaf whose first sink arrives more than window_ns before the latest sink
# gets a buffer or delay cell ahead of its driver's input, sized from the
# delay that each cell was seen to add, so that its sinks move into the
# window without passing the latest one. The skew is measured over the
# flip-flop and SRAM clock pins of rx_clk, the clock gates being covered by
# their own checks.
set block     [ord::get_db_block]
set window_ns 0.30
set ceiling   0.02

# Delay added ahead of a buf_16 at the slow corner, from the Liberty tables;
# each is replaced by the delay seen at its first use
set pad_delays {
  sg13g2_buf_4          0.08
  sg13g2_buf_1          0.18
  sg13g2_dlygate4sd1_1  0.29
  sg13g2_dlygate4sd2_1  0.37
  sg13g2_dlygate4sd3_1  0.67
}

proc pad_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Leaf nets of rx_clk, with each sink pin and its arrival
proc pad_leaves {} {
  set leaves {}
  set pins [all_registers -edge_triggered -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach port {A_CLK B_CLK} {
        lappend pins [get_pins "[$inst getName]/$port"]
      }
    }
  }
  foreach pin $pins {
    if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "rx_clk"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [[$iterm getNet] getName] [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $leaves
}

# A net that also feeds tree buffers or clock gates
proc pad_mixed {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master] || $master eq "sg13g2_slgcp_1"} {
      return 1
    }
  }
  return 0
}

proc pad_range {leaves} {
  set low  1e9
  set high -1e9
  set count 0
  dict for {net sinks} $leaves {
    foreach {pin arrival} $sinks {
      set low  [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      incr count
    }
  }
  list $low $high $count
}

# Parasitics for the arrivals: from placement, or from a global route of the
# design that follows every insertion incrementally
proc pad_estimate {} {
  if {$::clock_pad_parasitics eq "global_routing"} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

# A cell ahead of a leaf driver's input, beside the driver
proc pad_insert {net master} {
  set block  [ord::get_db_block]
  set driver [[pad_driver [$block findNet $net]] getInst]
  set input  [$driver findITerm A]
  lassign [$driver getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $master -load_pins [get_pins "[$driver getName]/A"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkpad -net_name clkpad_net
}

if {![info exists ::clock_pad_parasitics]} {
  set ::clock_pad_parasitics placement
}
if {$::clock_pad_parasitics eq "global_routing"} {
  global_route
  estimate_parasitics -global_routing
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}
set leaves [pad_leaves]
lassign [pad_range $leaves] low high count
puts [format "clock_pad: rx_clk %.3f to %.3f ns, spread %.3f ns over %d sinks before padding, parasitics from %s" \
  $low $high [expr {$high - $low}] $count $::clock_pad_parasitics]

# Later rounds pad what the first left short
set measured {}
set padded 0
set leaf_buffers 0
set latest $high
set target [expr {$latest - $window_ns}]
for {set round 0} {$round < 4} {incr round} {
  set todo {}
  dict for {net sinks} $leaves {
    set arrivals [dict values $sinks]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last  [tcl::mathfunc::max {*}$arrivals]
    set driver [pad_driver [$block findNet $net]]
    if {$first >= $target || $driver eq "NULL"} {
      continue
    }
    lappend todo $net $first $last [dict keys $sinks]
  }
  if {![llength $todo]} {
    break
  }
  foreach {net first last pins} $todo {
    set need [expr {$target - $first + 0.02}]
    set room [expr {$latest - $ceiling - $last}]

    # Sinks on an upper tree net, or on a gate's output, get a leaf buffer of their own first
    set driver [[pad_driver [$block findNet $net]] getInst]
    if {[pad_mixed [$block findNet $net]] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      if {[dict get $pad_delays sg13g2_buf_4] > $room} {
        continue
      }
      lassign [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkleaf -net_name clkleaf_net
      incr leaf_buffers
      continue
    }

    set choice ""
    dict for {master delay} $pad_delays {
      if {$delay <= $room && ($choice eq "" || abs($delay - $need) < abs($choice_delay - $need))} {
        set choice       $master
        set choice_delay $delay
      }
    }
    if {$choice eq ""} {
      continue
    }
    pad_insert $net $choice
    incr padded

    # The first use of a cell measures its delay on this leaf
    if {$choice ni $measured} {
      lappend measured $choice
      pad_estimate
      set after {}
      foreach pin $pins {
        lappend after [get_property [get_pins $pin] arrival_max_rise]
      }
      dict set pad_delays $choice [expr {[tcl::mathfunc::min {*}$after] - $first}]
      puts [format "clock_pad: %s adds %.3f ns" $choice [dict get $pad_delays $choice]]
    }
  }
  pad_estimate
  set leaves [pad_leaves]
  lassign [pad_range $leaves] low high count
  puts [format "clock_pad: round %d, %d delay cells, %d leaf buffers, rx_clk %.3f to %.3f ns, spread %.3f ns" \
    $round $padded $leaf_buffers $low $high [expr {$high - $low}]]
}
if {$::clock_pad_parasitics eq "global_routing"} {
  global_route -end_incremental
}
