# ----------------------------------------------------------------------------
# threshold.tcl : threshold swap of the cells on failing paths
# ----------------------------------------------------------------------------
# Sourced by flow/eco.tcl and flow/vt_swap.tcl on a timed, extracted database. The flavors of a cell share
# one footprint and one set of pin shapes, and differ only in the threshold implant, so a swap leaves
# every wire as it was and needs no routing. Each round walks the paths that miss the aim at the slow
# corner and swaps the cells with the largest delays on each to SLVT until the swaps' expected gain (15%
# of a cell's delay) covers its miss. A cell stays where its hold slack is under vt_swap_hold_guard, and
# no round takes the SLVT share past vt_swap_slvt_share.

proc slvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} { return "" }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} { return "" }
  return ${base}_ASAP7_75t_SL
}

# counted as the cell check counts: no fill, decap, tap or bank
proc cell_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name] \
          || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  }
  list $cells $slvt
}

# worst slack over every path group; setup at the slow corner, hold at either
proc worst {kind} {
  set corner [expr {$kind eq "max" ? "slow" : "fast"}]
  set slack 1e9
  foreach pe [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {min($slack, [get_property $pe slack])}]
  }
  if {$kind eq "min"} {
    foreach pe [find_timing_paths -path_delay min -corner slow -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {min($slack, [get_property $pe slack])}]
    }
  }
  return $slack
}

# swaps cells on the paths under AIM ps at the slow corner; returns the names of the swapped cells
proc swap_thresholds {aim label} {
  lassign [cell_counts] cells slvt_start
  set slvt_budget [expr {int($::vt_swap_slvt_share * $cells) - $slvt_start}]
  puts [format "$label: %d cells, %d SLVT at the start, room for %d swaps" $cells $slvt_start $slvt_budget]
  puts [format "$label: start setup %.2f ps, hold %.2f ps" [worst max] [worst min]]

  set swapped {}
  set round 0
  while {[incr round] <= 12} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $aim]
    if {![llength $ends]} break
    set picked [dict create]
    foreach pe $ends {
      set need [expr {$aim - [get_property $pe slack]}]
      # the cells of the path with their delays; the path's own registers are not swapped
      set stages {}
      set last_arrival ""
      foreach point [get_property $pe points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && $last_arrival ne ""} {
          set inst [get_property $pin instance]
          lappend stages [list [expr {$arrival - $last_arrival}] [get_full_name $inst] [get_full_name $pin]]
        }
        set last_arrival $arrival
      }
      foreach stage [lsort -real -decreasing -index 0 $stages] {
        if {$need <= 0} break
        lassign $stage delay name pin
        if {[dict exists $picked $name]} { set need [expr {$need - 0.15 * $delay}]; continue }
        set odb_inst [[ord::get_db_block] findInst $name]
        if {$odb_inst eq "NULL" || [slvt_twin [[$odb_inst getMaster] getName]] eq ""} continue
        if {[get_property [get_pins $pin] slack_min] < $::vt_swap_hold_guard} continue
        dict set picked $name $pin
        set need [expr {$need - 0.15 * $delay}]
      }
    }
    if {![dict size $picked]} break
    if {[llength $swapped] + [dict size $picked] > $slvt_budget} {
      puts "$label: round $round would pass the SLVT share, stopped"
      break
    }
    dict for {name pin} $picked {
      set inst [get_cells $name]
      set odb_inst [[ord::get_db_block] findInst $name]
      replace_cell $inst [slvt_twin [[$odb_inst getMaster] getName]]
      lappend swapped $name
    }
    puts [format "$label: round %d, %d paths under the aim, %d cells swapped, setup %.2f ps, hold %.2f ps" \
            $round [llength $ends] [dict size $picked] [worst max] [worst min]]
  }
  return $swapped
}
