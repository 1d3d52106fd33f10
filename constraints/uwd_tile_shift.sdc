# ============================================================================
# uwd_tile_shift.sdc  --  correlator tile, scan shift sign-off mode
# ============================================================================

# ------------------------------------------------------------- clk
# Every clock runs at 25 MHz in shift
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ------------------------------------------------------------- mode
# Scan shift: every flop takes its scan input, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------- design rules
set_max_transition 1.0 [current_design]

# ------------------------------------------------------------- port loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------- port budgets
# The tester's budget in shift: 10 ns at every port, in and out
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs  [get_ports {rst_n in_* prof_* scan_in*}]
set outputs [get_ports {out_* scan_out*}]
set_input_delay  {*}$outside -max 10.0 $inputs
set_input_delay  {*}$outside -min  0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min  0.0 $outputs
