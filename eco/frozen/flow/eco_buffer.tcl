# ===========================================================================
# eco_buffer.tcl: buffers at SRAM pins and on long clock nets
# ===========================================================================

# First pass of the ECO, on the routed database and sign-off's extraction of it
# (flow/eco_extract.tcl). Three kinds of buffer are placed, each where the
# extraction shows a limit in reach, and only the nets that they change are
# routed again. flow/eco.tcl then works on a new extraction of the result.
#
# 1. SRAM pins. The macros' limits are 0.595 ns of input transition at the slow
#    corner (0.476 ns at typical, where transitions are about 0.6 of the slow
#    ones) and 64 fF on each output. Their pins face a 40 um halo, and repair
#    buffers and hold cells outside it drive some inputs over long wires. An
#    input above 0.45 ns at the slow corner gets a buffer just outside the halo,
#    facing the pin, that drives the pin and the antenna diode beside it. An
#    output above 54 fF gets a buffer there that drives the net's loads.
# 2. Long clock nets. A register or macro clock pin above 0.15 ns at the slow
#    corner (150 ps at typical), or a clock buffer input above 0.30 ns, is
#    served by a buf_16 at the centre of the far loads of its net.
# 3. Early registers. The tree builder hangs some registers on the upper nets of
#    a tree, beside its buffers, and they take their clock one level before
#    their neighbours. An rx_clk register more than 0.10 ns ahead of the
#    domain's median on such a net gets one buffer ahead of its clock pin.
source $::env(QTR_ROOT)/flow/eco_load.tcl
eco_load 6_final.odb $::env(RESULTS_DIR)/6_0_eco_buffer_nominal.spef
source $::env(QTR_ROOT)/flow/eco_route.tcl

set sram_slew_ns     0.45
set sram_cap_pf      0.054
set sink_slew_ns     0.15
set buffer_slew_ns   0.30
set far_um           150.0
set group_um         300.0
set early_ns         0.10
set halo_offset_um   42.0

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set before [eco_snapshot $block]
set count  {sram_in 0 sram_out 0 clock 0 early 0}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [um $x] [um $y]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# 1. SRAM pins
# ---------------------------------------------------------------------------
# The point just outside the halo facing a pin on the macro's nearest edge
proc outside_halo {macro xy} {
  set box [$macro getBBox]
  lassign $xy x y
  set edges [list \
    bottom [expr {abs($y - [um [$box yMin]])}] top   [expr {abs($y - [um [$box yMax]])}] \
    left   [expr {abs($x - [um [$box xMin]])}] right [expr {abs($x - [um [$box xMax]])}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  switch $edge {
    bottom { return [list $x [expr {[um [$box yMin]] - $::halo_offset_um}]] }
    top    { return [list $x [expr {[um [$box yMax]] + $::halo_offset_um}]] }
    left   { return [list [expr {[um [$box xMin]] - $::halo_offset_um}] $y] }
    right  { return [list [expr {[um [$box xMax]] + $::halo_offset_um}] $y] }
  }
}

# The loads of outputs are read at the slow corner, whose capacitance is the highest
set scene [sta::find_scene slow]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta_pin $iterm]
    if {[get_property $pin is_clock]} {
      continue
    }
    set xy     [iterm_xy $iterm]
    set target [outside_halo $macro $xy]
    set name   [get_full_name $pin]
    if {[$iterm isInputSignal]} {
      set slew [get_property $pin slew_max]
      if {$slew <= $sram_slew_ns} {
        continue
      }
      # The pin and any antenna diode next to the buffer's place stay together
      set loads [list $pin]
      foreach other [$net getITerms] {
        if {[string match sg13g2_antenna* [[[$other getInst] getMaster] getName]]
            && [distance [iterm_xy $other] $target] < 30.0} {
          lappend loads [sta_pin $other]
        }
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $target \
        -buffer_name eco_sram_in -net_name eco_sram_in_net
      dict incr count sram_in
      puts [format "eco_buffer: %s input transition %.3f ns, buffer at (%.1f, %.1f) for %d pins" \
        $name $slew {*}$target [llength $loads]]
    } elseif {[$iterm isOutputSignal]} {
      # The timer gives farads
      set cap [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e12}]
      if {$cap <= $sram_cap_pf} {
        continue
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -location $target \
        -buffer_name eco_sram_out -net_name eco_sram_out_net
      dict incr count sram_out
      puts [format "eco_buffer: %s load %.1f fF, buffer at (%.1f, %.1f)" \
        $name [expr {$cap * 1e3}] {*}$target]
    }
  }
}

# ---------------------------------------------------------------------------
# 2. Long clock nets
# ---------------------------------------------------------------------------
# Clock nets, found from the clock pins of registers, macros and tree cells
set clock_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]
        || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    set pin [sta_pin $iterm]
    if {$pin ne "NULL" && $pin ne "" && [get_property $pin is_clock]} {
      dict set clock_nets [$net getName] $net
    }
  }
}

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]}
}

# Each far load over its limit, worst first, starts a group of the far loads
# within reach of it that no earlier group took; a buffer serves each group
set plans {}
dict for {name net} $clock_nets {
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    continue
  }
  set origin [iterm_xy $driver]
  set over {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slew  [get_property [sta_pin $iterm] slew_max]
    set limit [expr {[is_sink $iterm] ? $sink_slew_ns : $buffer_slew_ns}]
    if {$slew > $limit} {
      lappend over [list [expr {$slew - $limit}] $iterm]
    }
  }
  set taken {}
  foreach entry [lsort -real -decreasing -index 0 $over] {
    lassign $entry excess worst
    if {$worst in $taken} {
      continue
    }
    if {[distance [iterm_xy $worst] $origin] <= $far_um} {
      puts "eco_buffer: $name over its transition limit beside its driver, left as it is"
      continue
    }
    set centre [iterm_xy $worst]
    set group {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ni $taken
          && [distance [iterm_xy $iterm] $origin] > $far_um
          && [distance [iterm_xy $iterm] $centre] < $group_um} {
        lappend group $iterm
        lappend taken $iterm
      }
    }
    set xs [lmap iterm $group {lindex [iterm_xy $iterm] 0}]
    set ys [lmap iterm $group {lindex [iterm_xy $iterm] 1}]
    set target [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                     [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    lappend plans [list $name $target [lmap iterm $group {sta_pin $iterm}] $excess]
  }
}

# ---------------------------------------------------------------------------
# 3. Early registers on upper tree nets, judged before any clock buffer is added
# ---------------------------------------------------------------------------
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] eq "rx_clk"} {
    lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
  }
}
set sorted [lsort -real -index 0 $arrivals]
set median [lindex $sorted [expr {[llength $sorted] / 2}] 0]
set early {}
foreach entry $sorted {
  lassign $entry arrival pin
  if {$arrival >= $median - $early_ns} {
    break
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net   [$iterm getNet]
  set upper 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal] && ![is_sink $other]} {
      set upper 1
    }
  }
  if {!$upper} {
    continue
  }
  lappend early $pin $arrival
}

# ---------------------------------------------------------------------------
# Buffers on the clock nets
# ---------------------------------------------------------------------------
foreach plan $plans {
  lassign $plan name target loads excess
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location $target \
    -buffer_name eco_clk -net_name eco_clk_net
  dict incr count clock
  puts [format "eco_buffer: clock net %s %.3f ns over its limit, buf_16 at (%.1f, %.1f) for %d loads" \
    $name $excess {*}$target [llength $loads]]
}

foreach {pin arrival} $early {
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] \
    -location [iterm_xy [sta::sta_to_db_pin $pin]] -buffer_name eco_early -net_name eco_early_net
  dict incr count early
  puts [format "eco_buffer: %s at %.3f ns against the median %.3f ns, one buffer ahead" \
    [get_full_name $pin] $arrival $median]
}

puts "eco_buffer: $count"
eco_legalize $block $before
eco_reroute $block $before {} $::env(REPORTS_DIR)/eco_buffer_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_buffer.odb
