# ----------------------------------------------------------------------------
# place.tcl : first global placement around the fixed columns
# ----------------------------------------------------------------------------

source flow/config.tcl
read_stage slice_place

# Every port that switches meets a buffer and no logic. The scan ports get theirs when they are stitched.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

global_placement -timing_driven -routability_driven -density $place_density

write_db $build/place.odb
