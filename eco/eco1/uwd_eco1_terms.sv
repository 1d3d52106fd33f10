// ============================================================================
// uwd_eco1_terms.sv  --  New cells of revision 0x02 on the routed release 1.2 top
// ============================================================================
//
// The energy floor's registers, their gates and the new terms that revision
// 0x02 adds to release 1.2's logic, written against the nets of release 1.2's
// routed top. Synthesised alone, its cells are added to that layout by the
// ECO stage (flow/hutia_uwd_eco1/eco.tcl); its ports are nets of the layout:
//
//   inputs  registers' outputs, the enables of existing clock gates, and the
//           existing D inputs of the registers that gain a term
//   outputs the new D inputs of those registers, and the new decode net
//
// Every existing cell stays and keeps its function: a term is added behind
// it, never in its place. The registers are named after those of the patched
// RTL's synthesis by the ECO stage.

module uwd_eco1_terms #(
  parameter int ENERGY_W = 20
) (
  // clock sources of the new gates, one for each gate
  input  logic                 clk_cfg_0,
  input  logic                 clk_cfg_1,
  input  logic                 clk_cfg_2,
  input  logic                 clk_cfg_3,
  input  logic                 clk_sched,
  input  logic                 clk_slot_0,
  input  logic                 clk_slot_1,
  input  logic                 clk_stage_1,
  input  logic                 clk_stage_2,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // u_cfg: the request and its data, held in u_apb's registers
  input  logic                 request,
  input  logic                 xfer_ack,
  input  logic                 xfer_write,
  input  logic [9:0]           xfer_address,
  input  logic [ENERGY_W-1:0]  xfer_wdata,
  input  logic [ENERGY_W-1:0]  rdata_d_old,
  output logic [ENERGY_W-1:0]  rdata_d_new,

  // u_sched: the block's profile and the block gate's enable
  input  logic [1:0]           act_profile,
  input  logic                 block_enable,

  // u_context: the slot gates' enables and the landing slot
  input  logic                 slot_enable_0,
  input  logic                 slot_enable_1,
  input  logic                 land_slot,

  // u_peak: the enables of the gates of stages 1 and 2, stage 2's energy
  // and the detection register's input
  input  logic                 stage_enable_1,
  input  logic                 stage_enable_2,
  input  logic [ENERGY_W-1:0]  energy_2,
  input  logic                 detect_d_old,
  output logic                 detect_d_new,

  // u_apb: the decode's word-7 term (low where word[9:5] = 2 and
  // word[2:0] != 7), the word's upper bits, and the new term
  input  logic                 profile_word_n,
  input  logic                 upper_zero,
  input  logic                 address_7_n,
  input  logic                 address_8,
  output logic                 profile_word_new_n
);

  // ---------------------------------------------------------------- u_cfg: PROFp_FLOOR
  localparam logic [2:0] P_FLOOR = 3'd7;

  logic                                 write;
  logic [3:0]                           floor_write;
  logic [3:0]                           floor_clk;
  logic [3:0][ENERGY_W-1:0]             floor;

  assign write = request & ~xfer_ack & xfer_write;

  for (genvar p = 0; p < 4; p++) begin : g_profile
    assign floor_write[p] = write & (xfer_address[9:5] == 5'h02) & (xfer_address[4:3] == 2'(p))
                          & (xfer_address[2:0] == P_FLOOR);
  end

  sg13g2_slgcp_1 u_cfg_gate_0 (.CLK(clk_cfg_0), .GATE(floor_write[0]), .SCE(scan_en), .GCLK(floor_clk[0]));
  sg13g2_slgcp_1 u_cfg_gate_1 (.CLK(clk_cfg_1), .GATE(floor_write[1]), .SCE(scan_en), .GCLK(floor_clk[1]));
  sg13g2_slgcp_1 u_cfg_gate_2 (.CLK(clk_cfg_2), .GATE(floor_write[2]), .SCE(scan_en), .GCLK(floor_clk[2]));
  sg13g2_slgcp_1 u_cfg_gate_3 (.CLK(clk_cfg_3), .GATE(floor_write[3]), .SCE(scan_en), .GCLK(floor_clk[3]));

  logic [ENERGY_W-1:0] cfg_floor_0, cfg_floor_1, cfg_floor_2, cfg_floor_3;

  always_ff @(posedge floor_clk[0] or negedge rst_n) begin
    if (!rst_n) cfg_floor_0 <= '0;
    else        cfg_floor_0 <= xfer_wdata;
  end
  always_ff @(posedge floor_clk[1] or negedge rst_n) begin
    if (!rst_n) cfg_floor_1 <= '0;
    else        cfg_floor_1 <= xfer_wdata;
  end
  always_ff @(posedge floor_clk[2] or negedge rst_n) begin
    if (!rst_n) cfg_floor_2 <= '0;
    else        cfg_floor_2 <= xfer_wdata;
  end
  always_ff @(posedge floor_clk[3] or negedge rst_n) begin
    if (!rst_n) cfg_floor_3 <= '0;
    else        cfg_floor_3 <= xfer_wdata;
  end

  assign floor = {cfg_floor_3, cfg_floor_2, cfg_floor_1, cfg_floor_0};

  // Read leg: release 1.2's read value is 0 at word 7 of a profile, so the
  // floor is ORed in there. ID[15:8] goes from 0x01 to 0x02: bit 8 is
  // cleared and bit 9 set at address 0.
  logic                read_floor;
  logic                read_id;
  logic [ENERGY_W-1:0] floor_leg;

  assign read_floor = (xfer_address[9:5] == 5'h02) & (xfer_address[2:0] == P_FLOOR);
  assign read_id    = xfer_address == 10'h000;
  assign floor_leg  = {ENERGY_W{read_floor}} & floor[xfer_address[4:3]];

  always_comb begin
    rdata_d_new    = rdata_d_old | floor_leg;
    rdata_d_new[8] = (rdata_d_old[8] & ~read_id) | floor_leg[8];
    rdata_d_new[9] = rdata_d_old[9] | read_id | floor_leg[9];
  end

  // ---------------------------------------------------------------- u_sched: the block's floor
  logic                block_clk;
  logic [ENERGY_W-1:0] sched_floor;

  sg13g2_slgcp_1 u_sched_gate (.CLK(clk_sched), .GATE(block_enable), .SCE(scan_en), .GCLK(block_clk));

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) sched_floor <= '0;
    else        sched_floor <= floor[act_profile];
  end

  // ---------------------------------------------------------------- u_context: two slots
  logic                slot_clk_0, slot_clk_1;
  logic [ENERGY_W-1:0] slot_floor_0, slot_floor_1;

  sg13g2_slgcp_1 u_slot_gate_0 (.CLK(clk_slot_0), .GATE(slot_enable_0), .SCE(scan_en), .GCLK(slot_clk_0));
  sg13g2_slgcp_1 u_slot_gate_1 (.CLK(clk_slot_1), .GATE(slot_enable_1), .SCE(scan_en), .GCLK(slot_clk_1));

  always_ff @(posedge slot_clk_0 or negedge rst_n) begin
    if (!rst_n) slot_floor_0 <= '0;
    else        slot_floor_0 <= sched_floor;
  end
  always_ff @(posedge slot_clk_1 or negedge rst_n) begin
    if (!rst_n) slot_floor_1 <= '0;
    else        slot_floor_1 <= sched_floor;
  end

  // ---------------------------------------------------------------- u_peak: stages 1 and 2, compare
  logic                stage_clk_1, stage_clk_2;
  logic [ENERGY_W-1:0] peak_floor_1, peak_floor_2;

  sg13g2_slgcp_1 u_stage_gate_1 (.CLK(clk_stage_1), .GATE(stage_enable_1), .SCE(scan_en), .GCLK(stage_clk_1));
  sg13g2_slgcp_1 u_stage_gate_2 (.CLK(clk_stage_2), .GATE(stage_enable_2), .SCE(scan_en), .GCLK(stage_clk_2));

  always_ff @(posedge stage_clk_1 or negedge rst_n) begin
    if (!rst_n) peak_floor_1 <= '0;
    else        peak_floor_1 <= (land_slot ? slot_floor_1 : slot_floor_0);
  end
  always_ff @(posedge stage_clk_2 or negedge rst_n) begin
    if (!rst_n) peak_floor_2 <= '0;
    else        peak_floor_2 <= peak_floor_1;
  end

  assign detect_d_new = detect_d_old & (energy_2 >= peak_floor_2);

  // ---------------------------------------------------------------- u_apb: the decode
  // Word 7 of a profile is defined now: the term is high wherever the
  // word's upper bits are not 2.
  assign profile_word_new_n = profile_word_n & ~(upper_zero & address_7_n & address_8);

endmodule
