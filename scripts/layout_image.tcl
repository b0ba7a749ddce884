# ----------------------------------------------------------------------------
# layout_image.tcl : PNG picture of a layout stage from its DEF
# ----------------------------------------------------------------------------

# Inputs
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(IMAGE_DEF)

# Picture without the supply grid, which would hide the cells
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
