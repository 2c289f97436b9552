# ----------------------------------------------------------------------------
# scan_swap.tcl : replace every flip-flop with its scan twin
# ----------------------------------------------------------------------------

source flow/config.tcl
read_stage floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Swap
# ============================================================================
# DFFHQNxN becomes SDFHxN of the same threshold. Both give QN only, so the data and output nets stay as
# they are; the instance keeps its name. SE goes to the scan enable now and SI is joined when the chains
# are stitched after placement.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> size flavor]} continue
  set new_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  if {$new_master eq "NULL"} { error "scan_swap: no scan twin of [$old_master getName]" }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# ============================================================================
# Check
# ============================================================================
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "scan_swap: [llength $plain] flip-flops have no scan twin, such as [lrange $plain 0 4]"
}
puts "scan_swap: $swapped flip-flops swapped for scan flip-flops"

write_db $build/scan_swap.odb
