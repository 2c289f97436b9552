# ----------------------------------------------------------------------------
# slice_check.tcl : scripted lane registers at their scripted sites
# ----------------------------------------------------------------------------
# Run by make run-checks on the database of CHECK_STAGE (default finish)

source flow/config.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "finish"}]
read_db $build/$stage.odb
set block [ord::get_db_block]

# The placement script wrote one line a register: name, x, y and orientation.
set sites [open $build/slice_sites.txt]
set expected [split [string trim [read $sites]] "\n"]
close $sites

set lanes {}
set moved {}
set scripted {}
foreach line $expected {
  dict set scripted [string map {\\ {}} [lindex $line 0]] 1
  lassign $line name x y orient
  regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane
  dict incr lanes $lane
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { lappend moved "$name missing"; continue }
  lassign [$inst getLocation] at_x at_y
  if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
    lappend moved "$name at ($at_x, $at_y) [$inst getOrient], scripted ($x, $y) $orient"
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend moved "$name no longer fixed"
  }
}

# Every lane operand, broadcast operand and accumulator register has a line, so none was left to the
# placer. The groups are those that the placement must script, whatever the flow settings list.
set required {operand_q multiplier_q {accumulator_q\[\d\]}}
set unscripted 0
set found {}
foreach inst [$block getInsts] {
  set name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
  foreach group $required {
    if {[regexp "g_lane\\\[(\\d+)\\\]\\.u_lane\\.${group}\\\[\\d+\\\]$" $name -> lane]} {
      dict incr found "$lane $group"
      if {![dict exists $scripted [string map {\\ {}} [$inst getName]]]} { incr unscripted }
    }
  }
}
foreach lane [dict keys $lanes] {
  foreach group $required {
    if {![dict exists $found "$lane $group"]} {
      puts "SLICE CHECK FAIL: lane $lane has no register of the group $group"
      exit 1
    }
  }
}

puts "slice check: [llength $expected] registers in [dict size $lanes] lanes ([join [lmap {lane count} $lanes { set count }] {, }] a lane)"
if {[llength $expected] == 0 || [dict size $lanes] < 2} {
  puts "SLICE CHECK FAIL: no scripted registers"
  exit 1
}
if {$unscripted} {
  puts "SLICE CHECK FAIL: $unscripted lane registers have no scripted site"
  exit 1
}
if {[llength $moved]} {
  foreach line [lrange $moved 0 9] { puts "  $line" }
  puts "SLICE CHECK FAIL: [llength $moved] registers off their scripted sites"
  exit 1
}
puts "SLICE CHECK PASS"
