# ============================================================================
# hutia_uwd.def  --  top placement that breaks the floorplan targets
# ============================================================================
# Bank 6 stands R0 in the lower row, two of the three lower-row gaps have no
# keep-out, the tiles stand 60 um apart, rpt_valid is on the west edge, the
# scan chains are missing and the core is 41% full.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hutia_uwd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3420960 2297220 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 7106 BY 1 STEP 480 0 ;
ROW ROW_601 CoreSite 10080 2283120 FS DO 7106 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
    - u_ring.g_bank\[0\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 2165940 ) N ;
    - u_ring.g_bank\[1\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 885545 2165940 ) N ;
    - u_ring.g_bank\[2\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1761010 2165940 ) N ;
    - u_ring.g_bank\[3\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2636475 2165940 ) N ;
    - u_ring.g_bank\[4\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 1946700 ) FS ;
    - u_ring.g_bank\[5\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 885545 1946700 ) FS ;
    - u_ring.g_bank\[6\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1761010 1946700 ) N ;
    - u_ring.g_bank\[7\].u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2636475 1946700 ) FS ;
    - u_tile0 uwd_tile + FIXED ( 505000 11340 ) N ;
    - u_tile1 uwd_tile + FIXED ( 1115080 11340 ) N ;
    - u_tile2 uwd_tile + FIXED ( 1725160 11340 ) N ;
    - u_tile3 uwd_tile + FIXED ( 2335240 11340 ) N ;
    - u_report.valid_reg sg13g2_sdfrbpq_1 + PLACED ( 3000000 1500000 ) N ;
END COMPONENTS
PINS 4 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 1500000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 1400000 ) N ;
    - rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 1600000 ) N ;
    - rpt_ready + NET rpt_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 3420960 1600000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 794560 1946700 ) ( 885545 2065480 ) ;
END BLOCKAGES
NETS 1 ;
    - rpt_valid ( PIN rpt_valid ) ( u_report.valid_reg Q ) + USE SIGNAL ;
END NETS
END DESIGN
