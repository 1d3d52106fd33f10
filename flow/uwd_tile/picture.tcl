# ============================================================================
# picture.tcl  --  layout pictures of a tile DEF
# ============================================================================

# With a global-route DEF the router's congestion map is drawn too: the
# router runs again here with the flow's tracks and layer settings, since a
# DEF carries no routing guides.

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_def $::env(PICTURE_DEF)

set stem $::env(PICTURE_DIR)/$::env(PICTURE_NAME)

# Cells, pins and supply straps
save_image -width 1200 -display_option {Nets/Signal false} -display_option {Nets/Clock false} $stem.png

# Registers, with buffers and inverters: the bit-slice columns and the
# north band stand out once the other logic is hidden
save_image -width 1200 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/StdCells/Combinational false} \
    ${stem}_registers.png

if {[string match *grt* $::env(PICTURE_DEF)]} {
    source $::env(UWD_TILE_DIR)/fastroute.tcl
    global_route -congestion_report_file ${stem}_congestion.rpt
    gui::set_heatmap Routing rebuild
    save_image -width 1200 -display_option {Nets/* false} \
        -display_option {{Heat Maps/Routing Congestion} true} ${stem}_congestion.png
}
