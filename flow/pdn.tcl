# ----------------------------------------------------------------------------
# pdn.tcl : power grid from rails to M9 pins
# ----------------------------------------------------------------------------

source flow/config.tcl
read_stage scan_swap

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Gcell grid
# ============================================================================
# The global router's gcells are 15 M2 track pitches square and start at the die origin. The core straps
# are laid out on that grid, so that each strap and each column of rail via stacks lies inside one row or
# one column of gcells.
set m2_y  [[$block findTrackGrid [$tech findLayer M2]] getGridY]
set gcell [expr {15 * (([lindex $m2_y end] - [lindex $m2_y 0]) / ([llength $m2_y] - 1))}]
set core  [$block getCoreArea]

proc gcells {length} { expr {max(1, round($length * $::dbu / $::gcell))} }
proc um {length} { expr {double($length) / $::dbu} }

# ============================================================================
# Core grid
# ============================================================================
# Each M5 strap pair, with the pads of its rail via stacks, stands in the middle of a gcell column, and the
# pitch is the planned one rounded to whole gcells.
set m5_pair    [expr {round((2 * $m5_width + $m5_spacing) * $dbu)}]
set m5_columns [gcells $m5_pitch]
set m5_first   [expr {int(ceil(double([$core xMin] + round($m5_offset * $dbu)) / $gcell))}]
set m5_start   [expr {$m5_first * $gcell + ($gcell - $m5_pair) / 2 + round($m5_width * $dbu / 2) - [$core xMin]}]

# Every M6 strap lies in the middle of a gcell row and has an M8 strap of the same net centred above it, so
# that the two layers join through via stacks alone and M7 carries no strap. The VDD and VSS rows stand far
# enough apart for the spacing of the wide M8 straps. Of the pitches next to the planned one, the layout is
# taken whose straps stand farthest from the gcell rows that hold the inner edge of a bank row, because the
# banks take most of the horizontal tracks of those rows.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set edge_rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $matrix_bank_pattern $name] && ![string match $vector_bank_pattern $name]} continue
  set box [$inst getBBox]
  lappend edge_rows [expr {([$box yMax] < $core_middle ? [$box yMax] : [$box yMin]) / $gcell}]
}
set edge_rows [lsort -integer -unique $edge_rows]

set m8          [$tech findLayer M8]
set m8_reach    [expr {round($m8_width * $dbu) + [$m8 getSpacing [expr {round($m8_width * $dbu)}] [$core dx]]}]
set apart_least [expr {int(ceil(double($m8_reach) / $gcell))}]
set first_row   [expr {int(ceil(double([$core yMin]) / $gcell))}]
set best_score  {}
foreach rows [lsort -integer -unique [list [expr {int(floor($m6_pitch * $dbu / $gcell))}] \
                                          [expr {int(ceil($m6_pitch * $dbu / $gcell))}]]] {
  for {set apart $apart_least} {$apart <= $rows - $apart_least} {incr apart} {
    for {set phase 0} {$phase < $rows} {incr phase} {
      set clearance $rows
      foreach edge $edge_rows {
        foreach strap [list $phase [expr {$phase + $apart}]] {
          set distance [expr {($edge - $first_row - $strap) % $rows}]
          set clearance [expr {min($clearance, $distance, $rows - $distance)}]
        }
      }
      # clearance first, then the pitch nearest the planned one, even spacing and the lowest phase
      set score [expr {$clearance * 1000000 - abs($rows * $gcell - round($m6_pitch * $dbu)) * 1000 \
                       - abs(2 * $apart - $rows) * 50 - $phase}]
      if {$best_score eq {} || $score > $best_score} {
        set best_score $score
        set m6_layout [list $rows $apart $phase $clearance]
      }
    }
  }
}
if {$best_score eq {}} { error "pdn: M8 straps of $m8_width um do not fit a pitch of $m6_pitch um" }
lassign $m6_layout m6_rows m6_apart m6_phase m6_clearance
set m6_start [expr {($first_row + $m6_phase) * $gcell + $gcell / 2 - [$core yMin]}]
set m6_gap   [expr {$m6_apart * $gcell - round($m6_width * $dbu)}]
set m8_gap   [expr {$m6_apart * $gcell - round($m8_width * $dbu)}]
puts [format "pdn: gcells of %.3f um, M5 pairs every %d gcells, M6 straps every %d, %d apart, %d from the bank row edges" \
        [um $gcell] $m5_columns $m6_rows $m6_apart $m6_clearance]

define_pdn_grid -name core -voltage_domains CORE -pins M9
if {$core_ring} {
  # a ring in the margin feeds both ends of every rail and strap
  add_pdn_ring -grid core -layers {M5 M6} -widths [list $ring_m5_width $ring_m6_width] -spacings [list $ring_spacing $ring_spacing] \
    -core_offsets [list $ring_offset $ring_offset]
  set extend -extend_to_core_ring
} else {
  set extend {}
}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins {*}$extend
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins {*}$extend
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch [um [expr {$m5_columns * $gcell}]] \
  -offset [um $m5_start] {*}$extend
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [um $m6_gap] -pitch [um [expr {$m6_rows * $gcell}]] \
  -offset [um $m6_start] {*}$extend
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [um $m8_gap] -pitch [um [expr {$m6_rows * $gcell}]] \
  -offset [um $m6_start]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Bank grid
# ============================================================================
# The banks' supply pins are M4 stripes, which M5 straps cross and join. The grid's halo is narrower than
# the rows' keep-out, so that the core straps still reach the last rail beside a bank.
set grid_halo [expr {$macro_halo / 2.0}]
define_pdn_grid -name banks -voltage_domains CORE -macro \
  -cells [list $matrix_bank_master $snapshot_bank_master] -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid banks -layer M5 -width $m5_width -spacing $m5_spacing -pitch [expr {$m5_pitch / 2.0}] -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# ============================================================================
# M6 to M8 via stacks
# ============================================================================
# Each stack is a V6 and a V7 cut on one M7 track, always on one of the two tracks between reserved
# ones, and at most one stack on a track in each overlap, so the stacks keep their spacing and leave
# the reserved tracks free. The cuts' own M7 enclosure is below the layer's minimum area, so each stack
# gets a pad of track width and 80 nm length.
set m7       [$tech findLayer M7]
set m7_grid  [$block findTrackGrid $m7]
set m7_x     [$m7_grid getGridX]
set via_67   [$tech findVia VIA67]
set via_78   [$tech findVia VIA78]
set m7_half  [expr {[$m7 getWidth] / 2}]
set margin   [expr {round(0.060 * $dbu)}]
set pad_half [expr {round(0.040 * $dbu)}]

proc strap_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq $layer_name} { lappend boxes $box }
    }
  }
  return $boxes
}

set stacks 0
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach upper [strap_boxes $net M8] {
    foreach lower [strap_boxes $net M6] {
      set y1 [expr {max([$upper yMin], [$lower yMin])}]
      set y2 [expr {min([$upper yMax], [$lower yMax])}]
      if {$y2 - $y1 < 2 * $margin} continue
      set x1 [expr {max([$upper xMin], [$lower xMin]) + $margin}]
      set x2 [expr {min([$upper xMax], [$lower xMax]) - $margin}]
      set y  [expr {($y1 + $y2) / 2}]
      set index 0
      foreach x $m7_x {
        # a free track pair every m7_via_step pairs, first track of the pair
        if {$index % ($reserved_period * $m7_via_step) == 1 && $x - $m7_half >= $x1 && $x + $m7_half <= $x2} {
          odb::dbSBox_create $swire $via_67 $x $y STRIPE
          odb::dbSBox_create $swire $via_78 $x $y STRIPE
          odb::dbSBox_create $swire $m7 [expr {$x - $m7_half}] [expr {$y - $pad_half}] \
            [expr {$x + $m7_half}] [expr {$y + $pad_half}] STRIPE
          incr stacks
        }
        incr index
      }
    }
  }
}
puts "pdn: $stacks M6 to M8 via stacks on free M7 tracks"
if {$stacks == 0} { error "pdn: M6 and M8 straps do not overlap" }

check_power_grid -net VDD -error_file $build/pdn_vdd.rpt
check_power_grid -net VSS -error_file $build/pdn_vss.rpt

write_db $build/pdn.odb
