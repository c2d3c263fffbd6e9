# ----------------------------------------------------------------------
# picture.tcl
# Layout picture of a saved stage
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and macros with the M8 and M9 mesh; routing layers stay hidden
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  -display_option {Layers/M4 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_FILE)
