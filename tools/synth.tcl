# ============================================================================
# synth.tcl  --  gatesyn synthesis of one level
# ============================================================================

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top      $::env(SYNTH_TOP)
set files    $::env(SYNTH_FILES)
set sdc      $::env(SYNTH_SDC)
set out      $::env(SYNTH_OUT)
set threads  [env_or SYNTH_THREADS 4]
set platform [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]

file mkdir $out

# ------------------------------------------------------------- libraries
# The slow corner sets the time unit, so it comes first; macros follow.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [env_or SYNTH_MACRO_LIBS {}] {
    read_liberty $lib
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach lef [env_or SYNTH_MACRO_LEFS {}] {
    read_lef -library $lef
}

set_thread_count $threads

# Scan flops come from the layout's swap and delay cells from hold repair;
# latches and the cells that the platform bars stay out.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Each tied output gets its own cell, so the scan stitch can replace it.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ------------------------------------------------------------- registers
# Registers keep the names and polarity of the RTL, so that the layout scripts
# find them and sign-off's RTL check and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------- sources
foreach box [env_or SYNTH_BLACKBOXES {}] {
    read_rtl -blackbox $box
}
# A level may name the bits of its unpacked arrays and structs as one count
# over the whole array, as the sign-off command's RTL reading does, so that
# its RTL check pairs every register by name (SYNTH_ARRAYS = registers).
set arrays [env_or SYNTH_ARRAYS {}]
if {$arrays ne ""} {
    read_rtl -top $top -ignore_assertions -arrays $arrays {*}$files
} else {
    read_rtl -top $top -ignore_assertions {*}$files
}

# ------------------------------------------------------------- constraints
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also those whose enable is constant.
set gates [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] instantiated clock gates kept"

# The layout's wires run up to a millimetre from the delay lines to the tree
# roots, which the estimate by fan-out does not see. A level may give a wider
# setup uncertainty for synthesis alone, which buys faster adders.
set uncertainty [env_or SYNTH_SETUP_UNCERTAINTY {}]
if {$uncertainty ne ""} {
    set_clock_uncertainty -setup $uncertainty [all_clocks]
}

# ------------------------------------------------------------- build
synthesize -stages $out/stages

# ------------------------------------------------------------- results
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results              > $out/synth_results.txt
report_cell_usage -flat     > $out/synth_stat.txt
report_checks -path_count 20 > $out/synth_paths.txt

# Cell counts by kind, buffers aside
set counts [dict create all 0 buffers 0 flops 0 gates 0 ties 0 logic 0]
set stat [open $out/synth_stat.txt]
while {[gets $stat line] >= 0} {
    if {![regexp {^\s+(\d+)\s+[\d.]+\s+(sg13g2_\w+)} $line -> count cell]} continue
    dict incr counts all $count
    switch -glob $cell {
        sg13g2_buf_*  { dict incr counts buffers $count }
        sg13g2_*df*   { dict incr counts flops $count }
        sg13g2_*lgcp* { dict incr counts gates $count }
        sg13g2_tie*   { dict incr counts ties $count }
        default       { dict incr counts logic $count }
    }
}
close $stat
set summary [open $out/synth_counts.txt w]
dict for {kind count} $counts {
    puts $summary [format "%-8s %6d" $kind $count]
}
puts $summary [format "%-8s %6d" unbuffered [expr {[dict get $counts all] - [dict get $counts buffers]}]]
close $summary
