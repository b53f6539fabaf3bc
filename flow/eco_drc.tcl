# ===========================================================================
# eco_drc.tcl: reroute the ECO's route markers and antenna nets
# ===========================================================================

# The incremental detailed route can stall on a few markers next to new cells,
# because the wires around them stay as they were. The signal nets named in each
# marker lose their wires and are routed again, at most three times. Clock nets
# keep the wires of the tree stage's routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set report $::env(REPORTS_DIR)/eco_route_drc.rpt
set block  [ord::get_db_block]

proc marker_nets {report block} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      regsub {^net:} $source {} name
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set nets $name $net
      }
    }
  }
  close $file
  return $nets
}

for {set round 1} {$round <= 3} {incr round} {
  set nets [marker_nets $report $block]
  if {![dict size $nets]} {
    puts "eco_drc: no route marker left"
    break
  }
  puts "eco_drc: round $round, [dict size $nets] nets routed again: [dict keys $nets]"

  remove_fillers
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# Rerouted long nets can break the antenna rule again. Each round places diodes on
# the nets that do, rips up their wires and routes them again, as the flow does
# after its own detailed route.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas
  detailed_route -output_drc $report -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
