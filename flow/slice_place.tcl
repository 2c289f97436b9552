# ----------------------------------------------------------------------------
# slice_place.tcl : fixed bit-ordered lane register columns
# ----------------------------------------------------------------------------

source flow/config.tcl
read_stage pdn

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ============================================================================
# Lane registers
# ============================================================================
# Register bits are found by name as lane, group and bit; synthesis may append a cell suffix after the
# bit index.
set lanes {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach group $lane_registers {
    set pattern "(^|\\.)[string map {. \\. [ \\[ ] \\] %d (\\d+)} $lane_pattern][string map {[ \\[ ] \\]} $group]\\\[(\\d+)\\\](\\\$.*)?$"
    if {[regexp $pattern $name -> prefix lane bit]} {
      dict set lanes $lane $group $bit $inst
    }
  }
}
set lane_count [dict size $lanes]
if {$lane_count < 2} { error "slice_place: found [dict size $lanes] lanes by the pattern $lane_pattern" }
foreach lane [dict keys $lanes] {
  foreach group $lane_registers {
    if {![dict exists $lanes $lane $group]} { error "slice_place: lane $lane has no register $group" }
  }
}

# ============================================================================
# Columns
# ============================================================================
# Lane columns stand under the bank channels, half of them on each side of the rotation unit at the
# center, one channel apart; more lanes than channels are spread evenly from the first to the last
# channel. Each register group is a column of its own, bit 0 at the bottom. The groups are listed from
# the center outward: the operand and multiplier registers take their data from the bank crossbar and the
# rotation unit at the center, so a lane west of the center has its columns in mirrored order.
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $vector_bank_master && [string match $vector_bank_pattern [$inst getName]]
      && [$inst getOrient] eq "MY"} {
    lappend channels [expr {([[$inst getBBox] xMax] + round($bank_channel * $dbu / 2.0)) / double($dbu)}]
  }
}
set channels [lsort -real $channels]
set first_x  [lindex $channels 0]
set last_x   [lindex $channels end]
set center_x [expr {($first_x + $last_x) / 2.0}]
set step_x   [expr {min(($last_x - $first_x) / ([llength $channels] - 1), ($last_x - $first_x) / ($lane_count - 1))}]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_site {x y width} {
  set site [expr {round($::site_width * $::dbu)}]
  if {![dict exists $::rows $y]} { return -1 }
  for {set tries 0} {$tries < 200} {incr tries} {
    set inside 0
    foreach piece [dict get $::rows $y] {
      lassign $piece low high
      if {$x >= $low && $x + $width <= $high} { set inside 1 }
    }
    set clear 1
    if {$inside && [dict exists $::occupied $y]} {
      foreach span [dict get $::occupied $y] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} { set clear 0 }
      }
    }
    if {$inside && $clear} { return $x }
    incr x $site
  }
  return -1
}

# ============================================================================
# Bit pitch
# ============================================================================
# Every register of a row sends its data input, its output and its scan link sideways, so a row of a
# lane's columns puts three nets a group across the column edge that faces the lane logic. The lowest
# horizontal layer is taken by the registers' own pin access, so only the layers above it count. Bits are
# spread over whole rows, so that these nets take at most slice_track_share of those tracks as global
# routing counts them, and the rest stays for the wires that pass the columns.
set tech [[ord::get_db] getTech]
lassign [split $signal_layers -] low_layer high_layer
set row_tracks 0.0
set access_layer {}
for {set level [[$tech findLayer $low_layer] getRoutingLevel]} {$level <= [[$tech findLayer $high_layer] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  if {[$layer getDirection] ne "HORIZONTAL"} continue
  if {$access_layer eq ""} { set access_layer [$layer getName]; continue }
  set adjustment [expr {[dict exists $layer_adjustments [$layer getName]] ? [dict get $layer_adjustments [$layer getName]] : 0.0}]
  set row_tracks [expr {$row_tracks + $row_height * $dbu / [$layer getPitch] * (1.0 - $adjustment)}]
}
set group_count [llength $lane_registers]
set register_nets 3
set bit_rows [expr {int(ceil($register_nets * $group_count / ($slice_track_share * $row_tracks)))}]

# The tallest column must stay clear of the bank rows and their halos.
set low_y  [$core yMin]
set high_y [$core yMax]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match $vector_bank_pattern [$inst getName]]} { set low_y [expr {max($low_y, [$box yMax])}] }
  if {[string match $matrix_bank_pattern [$inst getName]]} { set high_y [expr {min($high_y, [$box yMin])}] }
}
set most_bits 0
foreach lane [dict keys $lanes] {
  foreach group $lane_registers { set most_bits [expr {max($most_bits, [dict size [dict get $lanes $lane $group]])}] }
}
set row_step [expr {round($row_height * $dbu)}]
set free_rows [expr {($high_y - $low_y - 2 * round($macro_halo * $dbu)) / $row_step}]
set fit_rows [expr {max(1, $free_rows / $most_bits)}]
if {$bit_rows > $fit_rows} {
  puts "slice_place: a bit pitch of $bit_rows rows does not fit between the bank rows, $fit_rows taken"
  set bit_rows $fit_rows
}
puts [format "slice_place: %.1f horizontal tracks a row above %s, %d nets a row of columns, one bit every %d rows" \
        $row_tracks $access_layer [expr {$register_nets * $group_count}] $bit_rows]

set record [open $build/slice_sites.txt w]
set site     [expr {round($site_width * $dbu)}]
set placed 0
foreach lane [lsort -integer [dict keys $lanes]] {
  set lane_x [expr {$center_x + ($lane - ($lane_count - 1) / 2.0) * $step_x}]
  set side   [expr {$lane_x < $center_x ? -1 : 1}]
  set group_index 0
  foreach group $lane_registers {
    set bits [dict get $lanes $lane $group]
    set height [expr {[dict size $bits] * $bit_rows * $row_step}]
    set base_y [expr {[$core yMin] + (($center_y - $height / 2 - [$core yMin]) / $row_step) * $row_step}]
    set column_x [expr {$lane_x + $side * ($group_index - ($group_count - 1) / 2.0) * $slice_column_gap}]
    set column_x [expr {[$core xMin] + round(($column_x * $dbu - [$core xMin]) / $site) * $site}]
    foreach bit [lsort -integer [dict keys $bits]] {
      set inst  [dict get $bits $bit]
      set width [[$inst getMaster] getWidth]
      set y [expr {$base_y + $bit * $bit_rows * $row_step}]
      set x [free_site $column_x $y $width]
      if {$x < 0} { error "slice_place: no free site for [$inst getName] near ($column_x, $y)" }
      set orient R0
      foreach piece [dict get $rows $y] {
        lassign $piece low high row_orient
        if {$x >= $low && $x + $width <= $high} { set orient $row_orient }
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend occupied $y [list $x [expr {$x + $width}]]
      puts $record "[$inst getName] $x $y $orient"
      incr placed
    }
    incr group_index
  }
}
close $record
puts "slice_place: $placed registers of $lane_count lanes fixed in bit order"

write_db $build/slice_place.odb
