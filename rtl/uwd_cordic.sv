// ============================================================================
// uwd_cordic.sv  --  Pipelined vectoring CORDIC for the carrier offset
// ============================================================================

module uwd_cordic
  import uwd_pkg::*;
#(
  parameter int TAG_W = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // in
  input  logic                in_valid,
  input  logic [DIFF_W-1:0]   in_diff_i,
  input  logic [DIFF_W-1:0]   in_diff_q,
  input  logic [TAG_W-1:0]    in_tag,

  // out
  output logic                out_valid,
  output logic [ANGLE_W-1:0]  out_angle,
  output logic [TAG_W-1:0]    out_tag
);

  // Stage 0 is the quadrant stage, stage i + 1 holds iteration i.
  localparam int STAGES = CORDIC_ITER + 1;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_clk;

  // ---------------------------------------------------------------- valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  // ----------------------------------------------------------- clock gates
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    uwd_clkgate u_gate (
      .clk         (clk),
      .enable      (stage == 0 ? in_valid : stage_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // ---------------------------------------------------------------- stages
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic signed [CORDIC_XY_W-1:0] x;
    logic signed [CORDIC_XY_W-1:0] y;
    logic [CORDIC_Z_W-1:0]         z;
    logic [TAG_W-1:0]              tag;

    if (stage == 0) begin : g_quadrant
      // Left half-plane: turn by half a turn so that x >= 0
      logic signed [CORDIC_XY_W-1:0] start_x;
      logic signed [CORDIC_XY_W-1:0] start_y;

      assign start_x = CORDIC_XY_W'($signed(in_diff_i));
      assign start_y = CORDIC_XY_W'($signed(in_diff_q));

      always_ff @(posedge stage_clk[stage]) begin
        if (start_x < 0) begin
          x <= -start_x;
          y <= -start_y;
          z <= CORDIC_Z_W'(1 << (CORDIC_Z_W - 1));
        end else begin
          x <= start_x;
          y <= start_y;
          z <= '0;
        end
        tag <= in_tag;
      end
    end else begin : g_iteration
      // Iteration i = stage - 1: rotate towards y = 0
      localparam int I = stage - 1;

      always_ff @(posedge stage_clk[stage]) begin
        if (g_stage[stage-1].y >= 0) begin
          x <= g_stage[stage-1].x + (g_stage[stage-1].y >>> I);
          y <= g_stage[stage-1].y - (g_stage[stage-1].x >>> I);
          z <= g_stage[stage-1].z + CORDIC_ATAN[I];
        end else begin
          x <= g_stage[stage-1].x - (g_stage[stage-1].y >>> I);
          y <= g_stage[stage-1].y + (g_stage[stage-1].x >>> I);
          z <= g_stage[stage-1].z - CORDIC_ATAN[I];
        end
        tag <= g_stage[stage-1].tag;
      end
    end
  end

  // ---------------------------------------------------------------- output
  assign out_valid = stage_valid[STAGES-1];
  assign out_angle = g_stage[STAGES-1].z[CORDIC_Z_W-1:CORDIC_Z_W-ANGLE_W];
  assign out_tag   = g_stage[STAGES-1].tag;

endmodule
