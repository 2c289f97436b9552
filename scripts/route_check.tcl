# ----------------------------------------------------------------------------
# route_check.tcl : routed database against the flow's pass bars
# ----------------------------------------------------------------------------
# Run by make run-checks on the database of CHECK_STAGE (route or finish)

source flow/config.tcl
# the checks read the port budgets as written
unset port_hold_margin
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "route"}]
read_stage $stage

set block [ord::get_db_block]
set failures {}

# A miss that signoff/pending lists under route_check, or route_check.ITEM with ITEM one of violations,
# banks, port_buffers, unrouted, supplies, unconstrained, setup and hold, stays a note.
set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [read [open signoff/pending]] "\n"] {
    if {[regexp {^route_check(?:\.(\S+))?\s} $line -> item]} { lappend pending [expr {$item eq "" ? "*" : $item}] }
  }
}
proc judge {item text} {
  if {$item in $::pending || "*" in $::pending} {
    puts "pending $text"
  } else {
    puts "FAIL $text"
    lappend ::failures $item
  }
}

# ============================================================================
# Router violations
# ============================================================================
# The ECO stage routes again the nets of every cell that it adds, resizes or moves, so a stage after it is
# judged on both detailed routes.
set reports route_drc.rpt
if {$stage ne "route"} { lappend reports eco_drc.rpt }
foreach name $reports {
  set report $build/$name
  if {![file exists $report]} { error "route_check: no router report $report" }
  set violations [regexp -all -line {^violation type} [read [open $report]]]
  if {$violations} { judge violations "$violations router violations in $report" } else { puts "pass no router violation in $name" }
}

# ============================================================================
# Banks
# ============================================================================
# Every bank is fixed inside the core, on the manufacturing grid, and clear of the others.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set banks [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set illegal {}
foreach bank $banks {
  set box [$bank getBBox]
  if {[$bank getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "[$bank getName] not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$bank getName] outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend illegal "[$bank getName] off the grid" }
  foreach other $banks {
    if {$other eq $bank} continue
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$box xMax] > [$b xMin] && [$box yMin] < [$b yMax] && [$box yMax] > [$b yMin]} {
      lappend illegal "[$bank getName] overlaps [$other getName]"
    }
  }
}
if {[llength $illegal]} { judge banks "[llength $illegal] bank faults: [lrange $illegal 0 3]" } else { puts "pass [llength $banks] banks fixed, inside the core and apart" }

# ============================================================================
# Port buffers
# ============================================================================
# Every signal port meets buffers or inverters alone, so that no logic sees the outside directly.
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare [$bterm getName]
      break
    }
  }
}
if {[llength $bare]} { judge port_buffers "[llength $bare] ports meet logic unbuffered, such as [lrange $bare 0 4]" } else { puts "pass every port buffered" }

# ============================================================================
# Connections
# ============================================================================
# Every signal net with a driver and a load has wires, and every supply pin is on its net.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { judge unrouted "[llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]" } else { puts "pass every net routed" }

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $floating]} { judge supplies "[llength $floating] supply pins unconnected, such as [lrange $floating 0 4]" } else { puts "pass every supply pin connected" }

# ============================================================================
# Timing on extracted wires
# ============================================================================
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/route_check.spef
read_spef $build/route_check.spef

if {![check_setup -unconstrained_endpoints -verbose]} {
  judge unconstrained "unconstrained endpoints (listed above)"
} else {
  puts "pass every endpoint constrained"
}

set setup [worst_slack -max]
set hold  [worst_slack -min]
if {$setup < 0} { judge setup [format "setup worst slack %.1f ps" $setup] } else { puts [format "pass setup worst slack %.1f ps" $setup] }
if {$hold < 0} { judge hold [format "hold worst slack %.1f ps" $hold] } else { puts [format "pass hold worst slack %.1f ps" $hold] }

if {[llength $failures]} {
  puts "ROUTE CHECK FAIL ([llength $failures])"
  exit 1
}
puts "ROUTE CHECK PASS"
