# ----------------------------------------------------------------------------
# cell_check.tcl : utilization and SLVT share of the placed block
# ----------------------------------------------------------------------------
# Run by make run-checks on the database of CHECK_STAGE (default finish)

source flow/config.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "finish"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set slvt_limit 0.28

# Fill and decap cells are not counted; taps count for area only.
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set area [expr {$area + $size}]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set share [expr {$slvt / double($cells)}]
puts [format "cell check: %d cells, %d SLVT (%.1f%%), utilization %.1f%% of %.0f um2" \
        $cells $slvt [expr {100 * $share}] [expr {100 * $area / $core_area}] $core_area]
if {$share > $slvt_limit} {
  puts [format "CELL CHECK FAIL: SLVT share %.1f%% over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  exit 1
}
puts "CELL CHECK PASS"
