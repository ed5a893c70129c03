# ======================================================================
# picture.tcl
# Picture of a placed or routed level
# ======================================================================

set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $::env(PICTURE_MACROS) {
  read_lef $platform_dir/lef/$master.lef
}
if {[info exists ::env(PICTURE_BLOCKS)]} {
  foreach block_lef $::env(PICTURE_BLOCKS) {
    read_lef $block_lef
  }
}
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------

# The supply straps would cover the cells, so they are left out.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
