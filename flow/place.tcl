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

# The read data of each bank row are joined in the middle of the row. Where the read pins of a row face
# the die edge, cells in the middle stretch draw the read data of the inner pairs along that edge and under
# the banks, so that stretch is kept empty and the joining cells stand on the core side of the row.
set core_box [$block getCoreArea]
set core_middle [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
proc read_pins_outside {bank} {
  set box [$bank getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set pin [[$bank findITerm $::bank_read_pin] getBBox]
  set offset [expr {([$pin yMin] + [$pin yMax]) / 2 - $middle}]
  expr {$offset * ($middle - $::core_middle) > 0}
}

set halo [expr {round($macro_halo * $dbu)}]
set row_blockages {}
foreach pattern [dict keys $rows] {
  set banks [lmap entry [lsort -integer -index 0 [dict get $rows $pattern]] { lindex $entry 1 }]
  set middle_right [expr {[llength $banks] / 2 - 1}]
  set outside [read_pins_outside [lindex $banks 0]]
  for {set right 1} {$right + 1 < [llength $banks]} {incr right 2} {
    set west [[lindex $banks $right] getBBox]
    set east [[lindex $banks [expr {$right + 1}]] getBBox]
    set blockage [odb::dbBlockage_create $block [expr {[$west xMax] + $halo}] [$west yMin] \
                    [expr {[$east xMin] - $halo}] [$west yMax]]
    if {$outside && $right == $middle_right} {
      $blockage setMaxDensity 0.0
      puts "place: middle stretch of $pattern kept empty, read pins face the die edge"
    } else {
      $blockage setMaxDensity [expr {100.0 * $row_density}]
    }
    lappend row_blockages $blockage
  }
}
puts [format "place: %d bank-row parts between pairs filled to %.0f%%, as %.0f%% of the horizontal tracks pass a bank" \
        [llength $row_blockages] [expr {100.0 * $row_density}] [expr {100.0 * $free_tracks / $open_tracks}]]

# ============================================================================
# Schedule table
# ============================================================================
# The table is a dense cloud of small gates whose own wires overflowed the horizontal tracks inside it,
# before and after the repair on global routes. Its cells, the fan-in of the table's output registers, get
# free sites beside them.
set table_cells {}
foreach cell [get_fanin -to [get_pins $schedule_table_pattern] -flat -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} { lappend table_cells $inst }
}
set_placement_padding -instances $table_cells -left $schedule_table_padding -right $schedule_table_padding
puts "place: [llength $table_cells] cells of the schedule table padded by $schedule_table_padding sites a side"

global_placement -timing_driven -routability_driven -density $place_density

foreach blockage $row_blockages { odb::dbBlockage_destroy $blockage }

write_db $build/place.odb
