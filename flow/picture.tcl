# ----------------------------------------------------------------------------
# picture.tcl : layout picture from the final DEF
# ----------------------------------------------------------------------------

source flow/config.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $build/final.def

# supply layers above M7 and fill would hide the cells and signal wiring
save_image -resolution 0.1 \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V7 false} -display_option {Layers/V8 false} \
  $build/layout.png
