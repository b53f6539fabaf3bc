# ===========================================================================
# spares.tcl: spare cell plan by region
# ===========================================================================

# Region, flip-flop domains, groups, register name prefixes
set ::spare_regions {
  lane0       {rx rx}     5   {g_lane[0].u_align. u_correlator.g_lane[0].u_slice.}
  lane1       {rx rx}     5   {g_lane[1].u_align. u_correlator.g_lane[1].u_slice.}
  lane2       {rx rx}     5   {g_lane[2].u_align. u_correlator.g_lane[2].u_slice.}
  lane3       {rx rx}     5   {g_lane[3].u_align. u_correlator.g_lane[3].u_slice.}
  combiner    {rx rx}     12  {u_combiner.}
  integrator  {rx rx}     9   {u_integrator.}
  report      {rx sys}    3   {u_report.}
  regs        {sys sys}   6   {u_regs.}
  ring        {ring ring} 4   {u_ring_node.}
  clkrst      {rx sys}    4   {u_clkrst.}
}

# Gates of one group, besides its two flip-flops
set ::spare_group_cells {
  inv    sg13g2_inv_2    2
  nand2  sg13g2_nand2_2  2
  nor2   sg13g2_nor2_2   2
  xor2   sg13g2_xor2_1   1
  xnor2  sg13g2_xnor2_1  1
  mux2   sg13g2_mux2_2   2
  buf    sg13g2_buf_4    1
}
set ::spare_flop      sg13g2_sdfrbpq_1
set ::spare_tie       sg13g2_tielo
set ::spare_tie_loads 8

# Register places of a region, in microns
proc spare_region_points {block prefixes} {
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lassign [$inst getLocation] x y
        lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        break
      }
    }
  }
  return $points
}

# One register place for each group: the places are cut into columns by x, in
# proportion to the region's width and height, and each column into rows by y
proc group_points {points groups} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set columns [expr {min($groups, max(1, round(sqrt($groups * $width / $height))))}]
  set sorted [lsort -real -index 0 $points]
  set seeds {}
  set start 0
  for {set column 0} {$column < $columns} {incr column} {
    set rows [expr {$groups / $columns + ($column < $groups % $columns)}]
    set end  [expr {round(double([llength $sorted]) * ($column + 1) / $columns)}]
    set slice [lsort -real -index 1 [lrange $sorted $start [expr {$end - 1}]]]
    for {set row 0} {$row < $rows} {incr row} {
      lappend seeds [lindex $slice [expr {int((double($row) + 0.5) * [llength $slice] / $rows)}]]
    }
    set start $end
  }
  return $seeds
}
