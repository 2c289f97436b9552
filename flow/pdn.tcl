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
# Core grid
# ============================================================================
# Every M6 strap has an M8 strap of the same net right above it, so that the two layers join through via
# stacks alone and M7 carries no strap. The VSS straps of M6 lie half a pitch from the VDD straps, which
# leaves room for wide M8 straps.
set m6_vdd_center [expr {$m6_offset + $m6_width / 2.0}]
set m6_vss_center [expr {$m6_vdd_center + $m6_width + $m6_spacing}]
set m8_offset  [expr {$m6_vdd_center - $m8_width / 2.0}]
set m8_spacing [expr {$m6_vss_center - $m6_vdd_center - $m8_width}]
if {$m8_offset < 0 || $m8_spacing < 0.5} { error "pdn: M8 straps of $m8_width um do not fit over the M6 straps" }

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
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset {*}$extend
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset {*}$extend
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m6_pitch -offset $m8_offset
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
