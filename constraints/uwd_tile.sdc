# ============================================================================
# uwd_tile.sdc  --  correlator tile constraints for the layout flow
# ============================================================================

# scan_en and test_mode are left free here, so that repair sees the shift
# paths (and pads their hold) as well as the functional ones. The sign-off
# modes hold them by case analysis.

# ------------------------------------------------------------- clk
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------- design rules
# The library allows 2.5 ns of slew; the wires from the tree nodes to the
# roots run up to 0.9 mm and get buffered only under a tighter limit.
set_max_transition 1.0 [current_design]

# ------------------------------------------------------------- port loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------- port budgets
# Budgets count from the mean clock arrival at the tile's registers, which
# the top balances against its own registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# in, profile and reset: launched by the top's read word, profile and reset
# synchroniser registers in the band above the tiles, 0.3 to 1.0 mm away.
# The top's share at the slow corner: clock to output 0.45 ns, 1.0 mm of
# buffered wire 0.6 ns, fan-out to four tiles 0.2 ns, arrival spread 0.35 ns,
# 1.6 ns in all. 2.5 ns leaves the top 0.9 ns and the tile 4.78 ns to its
# first register.
# rst_n is timed as a clk input: it leaves the top's clk-domain synchroniser,
# so its release is launched by clk and recovery and removal are real checks.
set inputs [get_ports {rst_n in_* prof_*}]
set_input_delay  {*}$outside -max 2.5 $inputs
set_input_delay  {*}$outside -min 0.0 $inputs

# out: captured by the landing registers in the band directly above the
# tile, 0.1 to 0.4 mm away. The top's share: 0.4 mm of wire 0.25 ns, a buffer
# 0.15 ns, setup 0.2 ns, arrival spread 0.35 ns, 0.95 ns in all. 3.0 ns leaves
# the top 2.05 ns and the tile 4.28 ns from its output registers.
set outputs [get_ports out_*]
set_output_delay {*}$outside -max 3.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# test: budgets of the functional ports, at the functional clock
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -max 2.5 $test_inputs
set_input_delay  {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
