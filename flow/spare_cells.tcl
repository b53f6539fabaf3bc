# ===========================================================================
# spare_cells.tcl: spare cell groups and their ties
# ===========================================================================

# Run once the clock trees are built, so that the spare flip-flops, whose
# clocks are tied low, are kept without stopping the tree builder. Each region
# of flow/spares.tcl gets its groups at the places of its registers, and the
# legalizer puts them in the free sites nearby.
source $::env(QTR_ROOT)/flow/eco_cells.tcl
source $::env(QTR_ROOT)/flow/spares.tcl

set block [ord::get_db_block]
set spares 0
set ties   0
set ::spare_kept {}
set ::spare_cells {}

foreach {region domains groups prefixes} $::spare_regions {
  set points [spare_region_points $block $prefixes]
  if {![llength $points]} {
    error "spare_cells: region $region has no registers"
  }
  set group 0
  foreach seed [group_points $points $groups] {
    set prefix spare_${region}_$group
    set loads  {}
    set offset 0.0

    # Gates in a row, flip-flops above the first
    foreach {kind master number} $::spare_group_cells {
      for {set index 0} {$index < $number} {incr index} {
        set cell [eco_cell $block $master ${prefix}_${kind}_$index \
          [list [expr {[lindex $seed 0] + $offset}] [lindex $seed 1]]]
        set offset [expr {$offset + 4.0}]
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        lappend ::spare_kept $cell
        lappend ::spare_cells $cell
        incr spares
      }
    }
    foreach domain $domains index {0 1} {
      set cell [eco_cell $block $::spare_flop ${prefix}_${domain}_flop_$index \
        [list [lindex $seed 0] [expr {[lindex $seed 1] + 3.78 * ($index + 1)}]]]
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      lappend ::spare_kept $cell
      lappend ::spare_cells $cell
      incr spares
    }

    # Ties of at most eight loads each
    for {set first 0; set index 0} {$first < [llength $loads]} {incr first $::spare_tie_loads; incr index} {
      set tie [eco_cell $block $::spare_tie ${prefix}_tie_$index \
        [list [expr {[lindex $seed 0] - 4.0 * ($index + 1)}] [lindex $seed 1]]]
      set net [odb::dbNet_create $block ${prefix}_low_$index]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $loads $first [expr {$first + $::spare_tie_loads - 1}]] {
        $iterm connect $net
      }
      lappend ::spare_kept $tie $net
      lappend ::spare_cells $tie
      incr ties
    }
    incr group
  }
}

# Joined to the supplies first, since global_connect passes over a kept cell,
# then kept from every repair and resizing
global_connect
foreach object $::spare_kept {
  $object setDoNotTouch 1
}
puts "spare_cells: $spares spare cells and $ties ties in [expr {[llength $::spare_regions] / 4}] regions"
