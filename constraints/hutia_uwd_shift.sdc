# ============================================================================
# hutia_uwd_shift.sdc  --  Scan shift mode constraints
# ============================================================================

# ---------------------------------------------------------------- mode
# Shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: resets bypass the synchronisers
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ---------------------------------------------------------------- OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports rpt_*]

# ---------------------------------------------------------------- clk ports
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

set clk_inputs  [get_ports {s_axis_* rpt_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {rpt_valid rpt_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside -max 10.0 $clk_inputs
set_input_delay  {*}$clk_outside -min 0.0  $clk_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0  $clk_outputs

# ---------------------------------------------------------------- pclk ports
set pclk_outside [at_mean_arrival pclk]

set pclk_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay  {*}$pclk_outside -max 10.0 $pclk_inputs
set_input_delay  {*}$pclk_outside -min 0.0  $pclk_inputs
set_output_delay {*}$pclk_outside -max 10.0 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0  $pclk_outputs

# ---------------------------------------------------------------- crossings
# The shift chains never mix clk and pclk flops, and the functional paths
# between the domains end in synchronisers, so they keep the functional mode's
# one-period bound and have no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ---------------------------------------------------------------- asynchronous resets
# The tester changes the resets only with the clocks stopped, so the ports keep
# the functional bound and have no recovery or removal check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
