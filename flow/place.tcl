# ----------------------------------------------------------------------------
# place.tcl : first global placement around the fixed columns
# ----------------------------------------------------------------------------

source flow/config.tcl
read_stage slice_place

global_placement -timing_driven -routability_driven -density $place_density

write_db $build/place.odb
