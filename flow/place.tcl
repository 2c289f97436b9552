# ----------------------------------------------------------------------------
# place.tcl : first global placement around the fixed columns
# ----------------------------------------------------------------------------

source flow/config.tcl
read_stage slice_place

# Every port that switches meets a buffer and no logic. The scan ports get theirs when they are stitched.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ============================================================================
# Bank rows between the pairs
# ============================================================================
# Over a bank only the horizontal layers that it does not obstruct stay free, so the wires of cells that
# stand in a bank row between two pairs must cross the banks on that share of the tracks. These parts of
# the rows are filled only to that share of the placement density. The blockages bound global placement
# alone and are taken away after it, since the taps and row ends inside them are fixed.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pattern [list $matrix_bank_pattern $vector_bank_pattern] {
    if {[string match $pattern [$inst getName]]} { dict lappend rows $pattern [list [[$inst getBBox] xMin] $inst] }
  }
}
set bank_master [[lindex [dict get $rows $vector_bank_pattern] 0 1] getMaster]
set obstructed {}
foreach box [$bank_master getObstructions] { dict set obstructed [[$box getTechLayer] getName] 1 }
lassign [split $signal_layers -] low_layer high_layer
set open_tracks 0.0
set free_tracks 0.0
for {set level [[$tech findLayer $low_layer] getRoutingLevel]} {$level <= [[$tech findLayer $high_layer] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  if {[$layer getDirection] ne "HORIZONTAL"} continue
  set adjustment [expr {[dict exists $layer_adjustments [$layer getName]] ? [dict get $layer_adjustments [$layer getName]] : 0.0}]
  set tracks [expr {(1.0 - $adjustment) / [$layer getPitch]}]
  set open_tracks [expr {$open_tracks + $tracks}]
  if {![dict exists $obstructed [$layer getName]]} { set free_tracks [expr {$free_tracks + $tracks}] }
}
set row_density [expr {$place_density * $free_tracks / $open_tracks}]

set halo [expr {round($macro_halo * $dbu)}]
set row_blockages {}
foreach pattern [dict keys $rows] {
  set banks [lmap entry [lsort -integer -index 0 [dict get $rows $pattern]] { lindex $entry 1 }]
  for {set right 1} {$right + 1 < [llength $banks]} {incr right 2} {
    set west [[lindex $banks $right] getBBox]
    set east [[lindex $banks [expr {$right + 1}]] getBBox]
    set blockage [odb::dbBlockage_create $block [expr {[$west xMax] + $halo}] [$west yMin] \
                    [expr {[$east xMin] - $halo}] [$west yMax]]
    $blockage setMaxDensity [expr {100.0 * $row_density}]
    lappend row_blockages $blockage
  }
}
puts [format "place: %d bank-row parts between pairs filled to %.0f%%, as %.0f%% of the horizontal tracks pass a bank" \
        [llength $row_blockages] [expr {100.0 * $row_density}] [expr {100.0 * $free_tracks / $open_tracks}]]

global_placement -timing_driven -routability_driven -density $place_density

foreach blockage $row_blockages { odb::dbBlockage_destroy $blockage }

write_db $build/place.odb
