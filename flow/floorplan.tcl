# ----------------------------------------------------------------------------
# floorplan.tcl : outline, banks, taps, pins and M7 reservation
# ----------------------------------------------------------------------------

source flow/config.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_corner_libraries
read_verilog $netlist
link_design $design_top
set scan_enable_free 1
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# ============================================================================
# Outline
# ============================================================================
# The core holds the cells of the RTL freeze and the banks at the planned utilization. The die is 1.6
# times as wide as it is tall, with a margin of whole rows around the core.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($freeze_cell_area + $macro_area) / $core_utilization}]

# (1.6 h - 2 m)(h - 2 m) = core area, solved for the die height h
set a $die_aspect
set b [expr {-2.0 * $core_margin * ($die_aspect + 1.0)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set core_height [snap [expr {$die_height - 2.0 * $core_margin}] $row_height]
set core_width  [snap [expr {$core_area / $core_height}] $macro_step_x]
set die_width   [expr {$core_width + 2.0 * $core_margin}]
set die_height  [expr {$core_height + 2.0 * $core_margin}]

puts [format "floorplan: cells %.1f um2 (%.1f at the RTL freeze), banks %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), cells and banks fill %.1f%%" \
        $cell_area $freeze_cell_area $macro_area $core_width $core_height $die_width $die_height \
        [expr {$die_width / $die_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set figures [open $build/floorplan_figures.txt w]
puts $figures "cell_area $cell_area"
puts $figures "macro_area $macro_area"
close $figures

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

# ============================================================================
# Banks
# ============================================================================
# Banks are found by master and name, and ordered by the number in the name.
proc find_banks {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern $name]} {
      set index 0
      regexp {\[(\d+)\]} $name -> index
      lappend found [list $index $name $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }]
}

proc put_macro {inst x y orient {round_x down}} {
  set x [expr {$round_x eq "up" ? ceil($x / $::macro_step_x - 1e-9) * $::macro_step_x : [snap_down $x $::macro_step_x]}]
  set y [snap_down $y $::macro_step_y]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

set matrix_banks   [find_banks $matrix_bank_master $matrix_bank_pattern]
set vector_banks   [find_banks $vector_bank_master $vector_bank_pattern]
set snapshot_banks [find_banks $snapshot_bank_master $snapshot_bank_pattern]
puts "floorplan: [llength $matrix_banks] matrix, [llength $vector_banks] eigenvector, [llength $snapshot_banks] snapshot banks"
if {[llength $matrix_banks] != 8 || [llength $vector_banks] != 8 || [llength $snapshot_banks] != 2} {
  error "floorplan: bank count differs from the plan"
}

set bank_width  [expr {[[[lindex $matrix_banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $matrix_banks 0] getMaster] getHeight] / double($dbu)}]
set pair_width  [expr {2.0 * $bank_width + $bank_channel}]

# Matrix banks along the north edge and eigenvector banks along the south edge, as four pairs each. The
# left bank of a pair is mirrored so that both pin edges face the channel between them.
set row_span  [expr {$core_width - 2.0 * $bank_row_inset}]
set pair_step [expr {($row_span - $pair_width) / 3.0}]
foreach {banks y} [list $matrix_banks [expr {$core_uy - $bank_height}] $vector_banks $core_ly] {
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$core_lx + $bank_row_inset + $pair * $pair_step}]
    set left [lindex $banks [expr {2 * $pair}]]
    put_macro $left $x $y MY
    set left_end [expr {[[$left getBBox] xMax] / double($dbu)}]
    put_macro [lindex $banks [expr {2 * $pair + 1}]] [expr {$left_end + $bank_channel}] $y R0 up
  }
}
if {$matrix_bank_pattern ne $vector_bank_pattern} {
  # north row rounds down onto the step grid, so keep it inside the core
  foreach inst $matrix_banks {
    set box [$inst getBBox]
    if {[$box yMax] > round($core_uy * $dbu)} {
      $inst setLocation [$box xMin] [expr {[$box yMin] - round($macro_step_y * $dbu)}]
    }
  }
}

# Snapshot banks stand at the west edge, mirrored so that their pins face the loader.
set snapshot_width  [expr {[[[lindex $snapshot_banks 0] getMaster] getWidth] / double($dbu)}]
set snapshot_height [expr {[[[lindex $snapshot_banks 0] getMaster] getHeight] / double($dbu)}]
set y [expr {($core_ly + $core_uy) / 2.0 - $snapshot_height - $snapshot_gap / 2.0}]
foreach inst $snapshot_banks {
  put_macro $inst $core_lx $y MY
  set y [expr {$y + $snapshot_height + $snapshot_gap}]
}

# ============================================================================
# Taps and halos
# ============================================================================
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channels between the banks of a pair are kept for the banks' wires. The blockage is soft, so that the
# placer leaves them empty while their taps stay legal and repair can still put buffers at the pins.
foreach banks [list $matrix_banks $vector_banks] {
  for {set pair 0} {$pair < 4} {incr pair} {
    set left  [[lindex $banks [expr {2 * $pair}]] getBBox]
    set right [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
    set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$right yMax]]
    $blockage setSoft
  }
}

# ============================================================================
# Pins
# ============================================================================
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_name $port] }
  }
  return $names
}

set center_x [expr {$die_width / 2.0}]
set clock_low  [expr {$center_x - $clock_pin_window / 2.0}]
set clock_high [expr {$center_x + $clock_pin_window / 2.0}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:*
set_io_pin_constraint -pin_names [port_names $west_bus] -region left:* -group -order
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:*
set_io_pin_constraint -pin_names [port_names {clk}] -region bottom:$clock_low-$clock_high
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:*
set_io_pin_constraint -pin_names [port_names $ring_pins] \
  -region bottom:[expr {$center_x + $clock_pin_window}]-[expr {$die_width - $core_margin}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0

# ============================================================================
# Routing layers and M7 reservation
# ============================================================================
# Every third M7 track is blocked over the whole die, so that the chip can route buses across the block.
set_routing_layers -signal $signal_layers -clock $clock_layers

set tech  [[ord::get_db] getTech]
set layer [$tech findLayer $reserved_layer]
set grid  [$block findTrackGrid $layer]
set half  [expr {[$layer getWidth] / 2}]
set reserved 0
set index 0
foreach x [$grid getGridX] {
  if {$index % $reserved_period == 0} {
    odb::dbObstruction_create $block $layer [expr {$x - $half}] 0 [expr {$x + $half}] [expr {round($die_height * $dbu)}]
    incr reserved
  }
  incr index
}
puts "floorplan: $reserved of $index $reserved_layer tracks reserved"

write_db $build/floorplan.odb
