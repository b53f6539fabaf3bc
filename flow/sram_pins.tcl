# ===========================================================================
# sram_pins.tcl: SRAM pin buffers and antenna diodes
# ===========================================================================

# Repair leaves some SRAM inputs driven over long wires, from registers or
# hold cells hundreds of micrometres away, which breaks the macros' 0.595 ns
# input transition at the slow corner. Each SRAM input driven from further
# than far_um, or from a net with other loads, gets a buf_4 just outside the
# pin halo, level with the pin, that drives the pin alone.
#
# The router's antenna check misses the macro's own Metal2 behind each input,
# up to 85 of ratio, so every SRAM input net also gets a diode beside the
# halo edge in front of its pin. An input port has no driver in the block,
# so each input port net gets a diode beside its first gate.
set block         [ord::get_db_block]
set ::dbu         [$block getDbUnitsPerMicron]
set far_um        60.0
set halo_offset   42.0
set buffers       0
set diodes        0

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Every SRAM has its pins on its south or north edge
proc halo_point {iterm offset} {
  set box [[$iterm getInst] getBBox]
  lassign [pin_point $iterm] x y
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  if {$y < $middle} {
    return [list $x [expr {[$box yMin] / double($::dbu) - $offset}]]
  }
  list $x [expr {[$box yMax] / double($::dbu) + $offset}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ---------------------------------------------------------------------------
# Pin buffers
# ---------------------------------------------------------------------------
set pins {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[get_property [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"] is_clock]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend pins $iterm
  }
}

foreach iterm $pins {
  set net    [$iterm getNet]
  set driver [net_driver $net]
  lassign [pin_point $iterm] pin_x pin_y
  lassign [pin_point $driver] driver_x driver_y
  set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$distance > $far_um || $loads > 1} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] \
      -location [halo_point $iterm $halo_offset] -buffer_name sram_pin -net_name sram_pin_net
    incr buffers
  }
}

# ---------------------------------------------------------------------------
# Diodes
# ---------------------------------------------------------------------------
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
foreach iterm $pins {
  set net [$iterm getNet]
  set name "sram_diode_$diodes"
  set diode [odb::dbInst_create $block $diode_master $name]
  lassign [halo_point $iterm $halo_offset] x y
  $diode setLocation [expr {round(($x + 2.5) * $::dbu)}] [expr {round($y * $::dbu)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}

set port_diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set gate NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set gate $iterm
      break
    }
  }
  if {$gate eq "NULL"} {
    continue
  }
  set diode [odb::dbInst_create $block $diode_master "port_diode_$port_diodes"]
  lassign [pin_point $gate] x y
  $diode setLocation [expr {round(($x + 2.5) * $::dbu)}] [expr {round($y * $::dbu)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr port_diodes
}

global_connect
puts "sram_pins: [llength $pins] SRAM inputs, $buffers pin buffers, $diodes diodes, $port_diodes input port diodes"
