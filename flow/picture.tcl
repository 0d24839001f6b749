# LAYOUT PICTURE
# Draws a DEF into a small PNG for the records. PICTURE_DEF names the layout
# and PICTURE_PNG the picture.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(SRAM_LEF_DIR)/*.lef] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Fills" visible false
gui::set_display_controls "Layers/met5" visible false
save_image -resolution 4 $::env(PICTURE_PNG)
