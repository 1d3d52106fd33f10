# ============================================================================
# hutia_uwd.sdc  --  Top partition constraints, functional clocks
# ============================================================================
# The flow reads this file alone, with scan_en and test_mode free, so that
# shift paths are repaired with the functional ones. The sign-off modes add
# their case analysis ahead of it.

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 7.5  [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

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

# ---------------------------------------------------------------- clk interfaces
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# samples
set_input_delay  {*}$clk_outside -max 3.0  [get_ports s_axis_*]
set_input_delay  {*}$clk_outside -min 0.0  [get_ports s_axis_*]

# reports
set_input_delay  {*}$clk_outside -max 3.75 [get_ports rpt_ready]
set_input_delay  {*}$clk_outside -min 0.0  [get_ports rpt_ready]
set_output_delay {*}$clk_outside -max 3.75 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$clk_outside -min 0.0  [get_ports {rpt_valid rpt_data[*]}]

# test
# scan_en and test_mode are held by case analysis in both sign-off modes;
# here they only size their trees. The scan data ports have their budget in
# the shift mode and a bound below.
set_input_delay  {*}$clk_outside 0.0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$clk_outside 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$clk_outside 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ---------------------------------------------------------------- pclk interfaces
set pclk_outside [at_mean_arrival pclk]

# configuration
set_input_delay  {*}$pclk_outside -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$pclk_outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$pclk_outside -max 9.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# test: chain 7 holds the pclk flops
set_input_delay  {*}$pclk_outside 0.0 [get_ports scan_in[7]]
set_output_delay {*}$pclk_outside 0.0 [get_ports scan_out[7]]

# ---------------------------------------------------------------- crossings
# clk and pclk are asynchronous. Every path between them ends in a two-stage
# synchroniser or in a handshake's held register, so it is bounded to one clk
# period instead of timed against either clock, and has no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ---------------------------------------------------------------- asynchronous resets
# Both resets assert asynchronously and release through a synchroniser in
# their own domain, so their ports have a bound and no recovery or removal
# check against the clocks.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ---------------------------------------------------------------- scan data ports
# Outside shift, scan_en = 0 and no flop takes its scan input, so the scan
# ports carry no data here: their paths are bounded to one clk period
# instead of timed against a budget. The scan inputs keep their hold check:
# its budget, 0 ns after the mean clock arrival, is the shift mode's, so the
# flow repairs the shift mode's hold from scan_in to the chains' first flops.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 7.5 -ignore_clock_latency -to   [get_ports scan_out*]
set_false_path -hold -to   [get_ports scan_out*]
