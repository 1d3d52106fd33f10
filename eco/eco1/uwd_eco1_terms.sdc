# ============================================================================
# uwd_eco1_terms.sdc  --  clock and budgets of the ECO's terms, synthesised alone
# ============================================================================

# Every gate's clock input is the clk tree's, at the top's period.
set clock_ports [get_ports {clk_cfg_0 clk_cfg_1 clk_cfg_2 clk_cfg_3 clk_sched clk_slot_0 clk_slot_1 clk_stage_1 clk_stage_2}]
create_clock -name clk -period 7.5 $clock_ports

# The terms sit between registers of the top. The read leg runs from u_apb's
# registers (pclk) to u_cfg's read data under the top's 7.5 ns set_max_delay
# from pclk to clk; the wires to and from the terms cross u_cfg. Each input
# is taken 1.5 ns after the edge and each output 2.0 ns before the next,
# which leaves the terms' logic 4.0 ns; without a budget its
# port-to-port paths were built for area, and the routed read leg met the
# 7.5 ns by 0.114 ns (flat timing, slow corner).
set data_inputs [get_ports {request xfer_ack xfer_write xfer_address* xfer_wdata* rdata_d_old* act_profile*
                            block_enable slot_enable_* land_slot stage_enable_* energy_2* detect_d_old
                            profile_word_n upper_zero address_7_n address_8}]
set_input_delay  1.5 -clock clk $data_inputs
set_output_delay 2.0 -clock clk [all_outputs]
