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
    set pattern "(^|\\.)[string map {. \\. [ \\[ ] \\] %d (\\d+)} $lane_pattern]${group}\\\[(\\d+)\\\](\\\$.*)?$"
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
# channel. Each register group is a column of its own, bit 0 at the bottom.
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

set record [open $build/slice_sites.txt w]
set row_step [expr {round($row_height * $dbu)}]
set site     [expr {round($site_width * $dbu)}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set placed 0
set group_count [llength $lane_registers]
foreach lane [lsort -integer [dict keys $lanes]] {
  set lane_x [expr {$center_x + ($lane - ($lane_count - 1) / 2.0) * $step_x}]
  set group_index 0
  foreach group $lane_registers {
    set bits [dict get $lanes $lane $group]
    set height [expr {[dict size $bits] * $row_step}]
    set base_y [expr {[$core yMin] + (($center_y - $height / 2 - [$core yMin]) / $row_step) * $row_step}]
    set column_x [expr {$lane_x + ($group_index - ($group_count - 1) / 2.0) * $slice_column_gap}]
    set column_x [expr {[$core xMin] + round(($column_x * $dbu - [$core xMin]) / $site) * $site}]
    foreach bit [lsort -integer [dict keys $bits]] {
      set inst  [dict get $bits $bit]
      set width [[$inst getMaster] getWidth]
      set y [expr {$base_y + $bit * $row_step}]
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
