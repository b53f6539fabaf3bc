# ===========================================================================
# make_bad_layout.tcl: small placed design that the measurements must fail
# ===========================================================================

# Run with QTR_OUT (folder): openroad -no_init -exit tests/cases/make_bad_layout.tcl
# Writes bad_layout.odb and bad_layout.sdc. Eight scan chains of three flip-flops
# in a 300 um core: chain 0's clock passes 40 buffers (skew and insertion), one
# flip-flop of chain 3 is held in reset (scan), the core is nearly empty
# (utilization), and a spare inverter hangs on por_n instead of a tie (spares).

set out      $::env(QTR_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
set lines {}
lappend lines "module qtr (rx_clk, sys_clk, ring_clk, por_n, scan_en, scan_mode, scan_in, scan_out);"
lappend lines "  input rx_clk, sys_clk, ring_clk, por_n, scan_en, scan_mode;"
lappend lines "  input \[7:0\] scan_in;"
lappend lines "  output \[7:0\] scan_out;"
lappend lines "  wire low, high;"
lappend lines "  sg13g2_tielo u_low (.L_LO(low));"
lappend lines "  sg13g2_tiehi u_high (.L_HI(high));"
lappend lines "  wire delayed_0;"
set previous rx_clk
for {set i 0} {$i < 40} {incr i} {
  lappend lines "  wire delay_$i;"
  lappend lines "  sg13g2_buf_1 u_delay_$i (.A($previous), .X(delay_$i));"
  set previous delay_$i
}
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [lindex {rx_clk rx_clk rx_clk rx_clk rx_clk rx_clk sys_clk ring_clk} $chain]
  set data "scan_in\[$chain\]"
  for {set flop 0} {$flop < 3} {incr flop} {
    set clock_net [expr {$chain == 0 && $flop == 2 ? $previous : $clock}]
    set reset [expr {$chain == 3 && $flop == 1 ? "low" : "por_n"}]
    lappend lines "  wire q_${chain}_$flop;"
    lappend lines "  sg13g2_sdfrbpq_1 u_flop_${chain}_$flop (.CLK($clock_net), .D(low), .RESET_B($reset),\
      .SCD($data), .SCE(scan_en), .Q(q_${chain}_$flop));"
    set data q_${chain}_$flop
  }
  lappend lines "  assign scan_out\[$chain\] = $data;"
}
lappend lines "  sg13g2_inv_2 spare_lane0_0_inv_0 (.A(por_n));"
lappend lines "endmodule"
set file [open $out/bad_layout.v w]
puts $file [join $lines "\n"]
close $file

# ---------------------------------------------------------------------------
# Floorplan and placement
# ---------------------------------------------------------------------------
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $out/bad_layout.v
link_design qtr
initialize_floorplan -die_area {0 0 320 320} -core_area {10.08 11.34 310.08 311.34} -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2

# Cells in a row along the bottom, the delay chain spread over the core
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set x     [expr {round(20 * $dbu)}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_delay_(\d+)$} $name -> index]} {
    set location [list [expr {round((20 + 6 * $index) * $dbu)}] [expr {round((11.34 + 3.78 * (10 + $index % 2 * 40)) * $dbu)}]]
  } else {
    set location [list $x [expr {round(11.34 * $dbu)}]]
    set x [expr {$x + [[$inst getMaster] getWidth] + round(0.48 * $dbu)}]
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
write_db $out/bad_layout.odb

set file [open $out/bad_layout.sdc w]
puts $file "create_clock -name rx_clk -period 7.272 \[get_ports rx_clk\]"
puts $file "create_clock -name sys_clk -period 20.0 \[get_ports sys_clk\]"
puts $file "create_clock -name ring_clk -period 40.0 \[get_ports ring_clk\]"
close $file
exit 0
