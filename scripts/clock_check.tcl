# ----------------------------------------------------------------------------
# clock_check.tcl : skew and insertion delay of the register trees
# ----------------------------------------------------------------------------
# Run by make run-checks on the database of CHECK_STAGE (default finish)

source flow/config.tcl
# the checks read the port budgets as written
unset port_hold_margin
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "finish"}]
read_stage $stage
set_propagated_clock [all_clocks]
if {$stage in {route finish}} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/clock_check.spef
  read_spef $build/clock_check.spef
} else {
  estimate_parasitics -placement
}

# The tree is built to 30 ps of skew; timing repair may then delay single branches on purpose. The whole
# spread is held to a tenth of the compute period, and each bank clock to 60 ps from the registers' mean.
# Insertion is held to 400 ps, at which the 5% derates cost at most 20 ps on either side of a path.
set skew_limit      95.0
set bank_limit      60.0
set insertion_limit 400.0

# Latest rising arrival at each register clock pin; bank pins are judged against the registers' mean.
set failures {}
foreach clock {clk ring_clk} {
  set flops {}
  set banks {}
  set named {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set arrival [get_property -quiet $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} continue
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend banks [list $arrival [get_full_name $pin]]
    } else {
      lappend flops $arrival
      lappend named [list $arrival [get_full_name $pin]]
    }
  }
  if {![llength $flops]} { lappend failures "no register arrivals on $clock"; continue }
  set low  [tcl::mathfunc::min {*}$flops]
  set high [tcl::mathfunc::max {*}$flops]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  puts [format "clock check: %s, %d registers, insertion %.1f to %.1f ps, skew %.1f ps" \
          $clock [llength $flops] $low $high [expr {$high - $low}]]
  set named [lsort -real -index 0 $named]
  set count [llength $named]
  puts [format "  earliest %.1f ps at %s, latest %.1f ps at %s" {*}[lindex $named 0] {*}[lindex $named end]]
  puts [format "  1%% of the registers before %.1f ps, 1%% after %.1f ps" \
          [lindex $named [expr {$count / 100}] 0] [lindex $named [expr {$count - 1 - $count / 100}] 0]]
  if {$high - $low > $skew_limit} { lappend failures [format "%s skew %.1f ps" $clock [expr {$high - $low}]] }
  if {$high > $insertion_limit} { lappend failures [format "%s insertion %.1f ps" $clock $high] }
  foreach bank $banks {
    lassign $bank arrival name
    if {abs($arrival - $mean) > $bank_limit} { lappend failures [format "%s %.1f ps from the register mean" $name [expr {$arrival - $mean}]] }
  }
  if {[llength $banks]} {
    set offsets [lmap bank $banks { expr {[lindex $bank 0] - $mean} }]
    puts [format "clock check: %s, %d bank clock pins, %.1f to %.1f ps from the register mean" \
            $clock [llength $banks] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}
if {[llength $failures]} {
  puts "CLOCK CHECK FAIL: [join [lrange $failures 0 5] {; }]"
  exit 1
}
puts "CLOCK CHECK PASS"
