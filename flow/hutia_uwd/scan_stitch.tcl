# ============================================================================
# scan_stitch.tcl  --  top scan chains after the first placement
# ============================================================================

# Chains 0 to 3 run through the tiles in the RTL. The top's clk flops take
# chains 4 to 6 and its pclk flops chain 7, stitched by the places of the
# first global placement. The stitch also builds the scan enable tree, whose
# loads include the tiles' scan_en pins.
set ::scan_chains      {{4 clk} {5 clk} {6 clk} {7 pclk}}
set ::scan_in_port     {scan_in[%d]}
set ::scan_out_port    {scan_out[%d]}
set ::scan_enable_port scan_en
set ::scan_exclude     {}
set ::scan_buffer      sg13g2_buf_2

source $::env(UWD_ROOT_DIR)/flow/scripts/scan_stitch.tcl

# ------------------------------------------------------------- chain ends
# A chain must not end on a synchroniser's first stage, whose output would
# then be a port path out of a metastable register. Where one does, the
# nearest flop before it that is no first stage moves to the end.
set first_stages {{\.capture\$} {clk_reset_caught\$} {release_stage\\?\[0\\?\]}}

proc scan_first_stage {inst patterns} {
    foreach pattern $patterns {
        if {[regexp $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    return ""
}

foreach entry $::scan_chains {
    set chain  [lindex $entry 0]
    set output [[$block findInst "scan_out_buffer_$chain"] findITerm A]
    set last   [scan_driver [$output getNet]]
    if {![scan_first_stage $last $first_stages]} continue

    set mover $last
    while {$mover ne "" && [scan_first_stage $mover $first_stages]} {
        set mover [scan_driver [[$mover findITerm SCD] getNet]]
    }
    if {$mover eq ""} {
        error "scan stitch: chain $chain holds only synchroniser first stages at its end"
    }

    # The flop after the mover takes the mover's own scan input
    set after ""
    foreach iterm [[[$mover findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { set after [$iterm getInst] }
    }
    set before_net [[$mover findITerm SCD] getNet]
    [$after findITerm SCD] disconnect
    [$after findITerm SCD] connect $before_net
    [$mover findITerm SCD] disconnect
    [$mover findITerm SCD] connect [[$last findITerm Q] getNet]
    $output disconnect
    $output connect [[$mover findITerm Q] getNet]
    puts "scan chain $chain: ends on [$mover getName], after the synchroniser stage [$last getName]"
}
