// ============================================================================
// uwd_tile.sv  --  Correlator tile: coherent, differential and energy sums
// ============================================================================

module uwd_tile
  import uwd_pkg::*;
(
  // in
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic [SAMPLE_W-1:0]      in_sample,

  // profile
  input  logic                     prof_bpsk,
  input  logic [2*UWD_WIN-1:0]     prof_sym,
  input  logic [UWD_WIN-1:0]       prof_mask,

  // out
  output logic                     out_valid,
  output logic [METRIC_W-1:0]      out_metric,
  output logic [ENERGY_W-1:0]      out_energy,
  output logic [DIFF_W-1:0]        out_diff_i,
  output logic [DIFF_W-1:0]        out_diff_q,

  // test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out
);

  // ---------------------------------------------------------------- sizes
  localparam int W            = UWD_WIN;
  localparam int POSITION_W   = $clog2(W + 1);
  localparam int PART_W       = SAMPLE_W / 2;
  localparam int PRODUCT_W    = 2 * PROD_W;
  localparam int SQUARE_W     = 2 * PART_W;                    // I^2 + Q^2 <= 32768
  localparam int DELTA_W      = SQUARE_W + 1;                   // signed difference of two

  // Coherent leaves are I or Q: the tree sums x_k j^-q_k (see below)
  localparam int COH_LEAF_W   = PART_W;
  localparam int COH_LEVELS   = $clog2(W);
  localparam int COH_S1_LEVELS = 3;
  localparam int COH_S1_NODES = (W + (1 << COH_S1_LEVELS) - 1) >> COH_S1_LEVELS;
  localparam int COH_S1_W     = COH_LEAF_W + COH_S1_LEVELS;
  localparam int COH_ROOT_W   = COH_LEAF_W + COH_LEVELS;
  localparam int COH_SQUARE_W = 2 * COH_ROOT_W - 1;

  localparam int DIFF_LEAVES  = W - 1;
  localparam int DIFF_LEVELS  = $clog2(DIFF_LEAVES);
  localparam int DIFF_S2_LEVELS = 3;
  localparam int DIFF_S2_NODES = (DIFF_LEAVES + (1 << DIFF_S2_LEVELS) - 1) >> DIFF_S2_LEVELS;
  localparam int DIFF_S2_W    = PROD_W + DIFF_S2_LEVELS;
  localparam int DIFF_ROOT_W  = PROD_W + DIFF_LEVELS;

  // ------------------------------------------------------------ test ports
  assign scan_out = '0;

  // --------------------------------------------------------- block control
  // Stage s holds the data of a sample that entered tap 0 s cycles earlier.
  logic [POSITION_W-1:0] sample_position;
  logic                  stage0_valid;
  logic                  stage0_window;
  logic                  stage0_first;
  logic [3:1]            stage_valid;
  logic [3:1]            stage_window;
  logic [3:1]            stage_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_position <= '0;
      stage0_valid    <= 1'b0;
      stage_valid     <= '0;
      stage_window    <= '0;
      stage_first     <= '0;
      out_valid       <= 1'b0;
    end else begin
      if (in_valid) begin
        if (in_first) begin
          sample_position <= '0;
        end else if (sample_position != POSITION_W'(W)) begin
          sample_position <= sample_position + 1'b1;
        end
      end
      stage0_valid <= in_valid;
      stage_valid  <= {stage_valid[2:1], stage0_valid};
      stage_window <= {stage_window[2:1], stage0_window};
      stage_first  <= {stage_first[2:1], stage0_first};
      out_valid    <= stage_window[3];
    end
  end

  // Position W and later: the whole window lies in the block
  assign stage0_window = stage0_valid && (sample_position == POSITION_W'(W));
  assign stage0_first  = stage0_valid && (sample_position == '0);

  // ----------------------------------------------------------- clock gates
  logic profile_clk;
  logic profile_delay_clk;
  logic [3:1] window_clk;
  logic [3:1] sample_clk;

  uwd_clkgate u_gate_profile (
    .clk         (clk),
    .enable      (in_valid && in_first),
    .test_enable (scan_en),
    .gated_clk   (profile_clk)
  );

  uwd_clkgate u_gate_profile_delay (
    .clk         (clk),
    .enable      (stage0_first),
    .test_enable (scan_en),
    .gated_clk   (profile_delay_clk)
  );

  for (genvar stage = 1; stage <= 3; stage++) begin : g_stage_gate
    uwd_clkgate u_gate_window (
      .clk         (clk),
      .enable      (stage == 1 ? stage0_window : stage_window[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (window_clk[stage])
    );

    uwd_clkgate u_gate_sample (
      .clk         (clk),
      .enable      (stage == 1 ? stage0_valid : stage_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (sample_clk[stage])
    );
  end

  logic out_window_clk;
  logic out_sample_clk;

  uwd_clkgate u_gate_out_window (
    .clk         (clk),
    .enable      (stage_window[3]),
    .test_enable (scan_en),
    .gated_clk   (out_window_clk)
  );

  uwd_clkgate u_gate_out_sample (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (out_sample_clk)
  );

  // ------------------------------------------------------------- profiles
  logic           profile_bpsk;
  logic [2*W-1:0] profile_sym;
  logic [W-1:0]   profile_mask;

  always_ff @(posedge profile_clk) begin
    profile_bpsk <= prof_bpsk;
    profile_sym  <= prof_sym;
    profile_mask <= prof_mask;
  end

  // Reference quadrant: u_k = (1+j) j^q (QPSK) or j^q (pi/2-BPSK)
  logic [W-1:0][1:0] quadrant;

  for (genvar k = 0; k < W; k++) begin : g_quadrant
    localparam logic ODD = 1'(k % 2);

    assign quadrant[k] = profile_bpsk
                       ? {profile_sym[2*k], ODD}
                       : {profile_sym[2*k+1], profile_sym[2*k] ^ profile_sym[2*k+1]};
  end

  // Leaf controls, one cycle after the capture. The coherent leaves use them
  // from the block's second sample on and the differential leaves from its
  // first, while the last window of the previous block still reads the old
  // ones. Selects come straight from registers to keep them off the trees'
  // critical paths. Tap t holds symbol k = W-1-t.
  logic         leaf_qpsk;
  logic [W-1:0] leaf_coh_select_i;
  logic [W-1:0] leaf_coh_select_q;
  logic [W-1:0] leaf_coh_negative_i;
  logic [W-1:0] leaf_coh_negative_q;
  logic [W-2:0] leaf_diff_select_i;
  logic [W-2:0] leaf_diff_select_q;
  logic [W-2:0] leaf_diff_negative_i;
  logic [W-2:0] leaf_diff_negative_q;

  always_ff @(posedge profile_delay_clk) begin
    leaf_qpsk <= !profile_bpsk;
    for (int tap = 0; tap < W; tap++) begin
      leaf_coh_select_i[tap]   <= !profile_mask[W-1-tap] && !quadrant[W-1-tap][0];
      leaf_coh_select_q[tap]   <= !profile_mask[W-1-tap] && quadrant[W-1-tap][0];
      leaf_coh_negative_i[tap] <= quadrant[W-1-tap][1];
      leaf_coh_negative_q[tap] <= quadrant[W-1-tap][1] ^ quadrant[W-1-tap][0];
    end
    for (int tap = 0; tap < W - 1; tap++) begin
      logic [1:0] turn;
      logic       masked;
      turn   = quadrant[W-1-tap] - quadrant[W-2-tap];
      masked = profile_mask[W-1-tap] || profile_mask[W-2-tap];
      leaf_diff_select_i[tap]   <= !masked && !turn[0];
      leaf_diff_select_q[tap]   <= !masked && turn[0];
      leaf_diff_negative_i[tap] <= turn[1];
      leaf_diff_negative_q[tap] <= turn[1] ^ turn[0];
    end
  end

  // -------------------------------------------------------- sample line
  logic [SAMPLE_W-1:0] sample_tap [W];
  logic                sample_line_clk;

  uwd_clkgate u_gate_sample_line (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_line_clk)
  );

  always_ff @(posedge sample_line_clk) begin
    sample_tap[0] <= in_sample;
    for (int tap = 1; tap < W; tap++) begin
      sample_tap[tap] <= sample_tap[tap-1];
    end
  end

  // ------------------------------------------------------- product line
  // product_tap[j] holds x conj(x_older) of sample taps j and j+1 one cycle
  // earlier: I part [16:0], Q part [33:17].
  logic [PRODUCT_W-1:0] product_tap [W-1];
  logic                 product_line_clk;
  logic [PRODUCT_W-1:0] product_new;

  always_comb begin
    logic signed [PART_W-1:0] new_i;
    logic signed [PART_W-1:0] new_q;
    logic signed [PART_W-1:0] old_i;
    logic signed [PART_W-1:0] old_q;
    logic signed [PROD_W-1:0] part_i;
    logic signed [PROD_W-1:0] part_q;

    new_i  = sample_tap[0][PART_W-1:0];
    new_q  = sample_tap[0][SAMPLE_W-1:PART_W];
    old_i  = sample_tap[1][PART_W-1:0];
    old_q  = sample_tap[1][SAMPLE_W-1:PART_W];
    part_i = PROD_W'(new_i * old_i) + PROD_W'(new_q * old_q);
    part_q = PROD_W'(new_q * old_i) - PROD_W'(new_i * old_q);
    product_new = {part_q, part_i};
  end

  uwd_clkgate u_gate_product_line (
    .clk         (clk),
    .enable      (stage0_valid),
    .test_enable (scan_en),
    .gated_clk   (product_line_clk)
  );

  always_ff @(posedge product_line_clk) begin
    product_tap[0] <= product_new;
    for (int tap = 1; tap < W - 1; tap++) begin
      product_tap[tap] <= product_tap[tap-1];
    end
  end

  // --------------------------------------------------------------- energy
  // Energy of the sample that leaves tap W-1 when the next sample enters
  logic [SQUARE_W-1:0] energy_leave;

  function automatic logic [SQUARE_W-1:0] sample_energy(input logic [SAMPLE_W-1:0] sample);
    logic signed [PART_W-1:0] part_i;
    logic signed [PART_W-1:0] part_q;
    part_i = sample[PART_W-1:0];
    part_q = sample[SAMPLE_W-1:PART_W];
    return SQUARE_W'(part_i * part_i) + SQUARE_W'(part_q * part_q);
  endfunction

  always_ff @(posedge sample_line_clk) begin
    energy_leave <= sample_energy(sample_tap[W-1]);
  end

  // Running sum: restarted by the first sample of a block, and subtracting
  // the leaving sample only from block position W on, so that samples of the
  // previous block never count.
  logic [DELTA_W-1:0] tree_energy_s1;
  logic [DELTA_W-1:0] tree_energy_s2;
  logic [DELTA_W-1:0] tree_energy_s3;

  always_ff @(posedge sample_clk[1]) begin
    tree_energy_s1 <= DELTA_W'(sample_energy(sample_tap[0]))
                    - DELTA_W'(stage0_window ? energy_leave : '0);
  end

  always_ff @(posedge sample_clk[2]) begin
    tree_energy_s2 <= tree_energy_s1;
  end

  always_ff @(posedge sample_clk[3]) begin
    tree_energy_s3 <= tree_energy_s2;
  end

  always_ff @(posedge out_sample_clk) begin
    if (stage_first[3]) begin
      out_energy <= ENERGY_W'($signed(tree_energy_s3));
    end else begin
      out_energy <= out_energy + ENERGY_W'($signed(tree_energy_s3));
    end
  end

  // ------------------------------------------------------ coherent leaves
  // Leaf t is window symbol k = W-1-t. The trees sum C' = sum of x_k j^-q_k:
  // C = C' for pi/2-BPSK and C = (1-j) C' for QPSK, so there |C|^2 = 2 |C'|^2.
  // j^-q_k swaps I and Q where q_k is odd; the signs go to the trees.
  logic [W-1:0][COH_LEAF_W-1:0] coh_leaf_i;
  logic [W-1:0][COH_LEAF_W-1:0] coh_leaf_q;

  for (genvar tap = 0; tap < W; tap++) begin : g_coh_leaf
    logic [COH_LEAF_W-1:0] part_i;
    logic [COH_LEAF_W-1:0] part_q;

    assign part_i = sample_tap[tap][PART_W-1:0];
    assign part_q = sample_tap[tap][SAMPLE_W-1:PART_W];

    assign coh_leaf_i[tap] = (part_i & {COH_LEAF_W{leaf_coh_select_i[tap]}})
                           | (part_q & {COH_LEAF_W{leaf_coh_select_q[tap]}});
    assign coh_leaf_q[tap] = (part_q & {COH_LEAF_W{leaf_coh_select_i[tap]}})
                           | (part_i & {COH_LEAF_W{leaf_coh_select_q[tap]}});
  end

  // -------------------------------------------------------- coherent trees
  logic [COH_S1_NODES-1:0][COH_S1_W-1:0] coh_s1_i;
  logic [COH_S1_NODES-1:0][COH_S1_W-1:0] coh_s1_q;
  logic [COH_S1_NODES-1:0]               coh_s1_negative_i;
  logic [COH_S1_NODES-1:0]               coh_s1_negative_q;

  uwd_tile_tree #(.LEAVES(W), .LEAF_W(COH_LEAF_W), .LEVELS(COH_S1_LEVELS)) u_coh_i_s1 (
    .in_value     (coh_leaf_i),
    .in_negative  (leaf_coh_negative_i),
    .out_value    (coh_s1_i),
    .out_negative (coh_s1_negative_i)
  );

  uwd_tile_tree #(.LEAVES(W), .LEAF_W(COH_LEAF_W), .LEVELS(COH_S1_LEVELS)) u_coh_q_s1 (
    .in_value     (coh_leaf_q),
    .in_negative  (leaf_coh_negative_q),
    .out_value    (coh_s1_q),
    .out_negative (coh_s1_negative_q)
  );

  logic [COH_S1_NODES-1:0][COH_S1_W-1:0] tree_coh_i_s1;
  logic [COH_S1_NODES-1:0][COH_S1_W-1:0] tree_coh_q_s1;
  logic [COH_S1_NODES-1:0]               tree_coh_negative_i_s1;
  logic [COH_S1_NODES-1:0]               tree_coh_negative_q_s1;
  logic                                  tree_coh_qpsk_s1;

  always_ff @(posedge window_clk[1]) begin
    tree_coh_qpsk_s1       <= leaf_qpsk;
    tree_coh_i_s1          <= coh_s1_i;
    tree_coh_q_s1          <= coh_s1_q;
    tree_coh_negative_i_s1 <= coh_s1_negative_i;
    tree_coh_negative_q_s1 <= coh_s1_negative_q;
  end

  // The root's sign is dropped: |C|^2 does not depend on it.
  logic [0:0][COH_ROOT_W-1:0] coh_root_i;
  logic [0:0][COH_ROOT_W-1:0] coh_root_q;

  uwd_tile_tree #(.LEAVES(COH_S1_NODES), .LEAF_W(COH_S1_W), .LEVELS(COH_LEVELS - COH_S1_LEVELS)) u_coh_i_s2 (
    .in_value     (tree_coh_i_s1),
    .in_negative  (tree_coh_negative_i_s1),
    .out_value    (coh_root_i),
    .out_negative ()
  );

  uwd_tile_tree #(.LEAVES(COH_S1_NODES), .LEAF_W(COH_S1_W), .LEVELS(COH_LEVELS - COH_S1_LEVELS)) u_coh_q_s2 (
    .in_value     (tree_coh_q_s1),
    .in_negative  (tree_coh_negative_q_s1),
    .out_value    (coh_root_q),
    .out_negative ()
  );

  // The root holds +-C'_I in COH_ROOT_W bits: a left child is never negated,
  // so each level needs one bit more than its children.
  logic signed [COH_ROOT_W-1:0] tree_coh_i_s2;
  logic signed [COH_ROOT_W-1:0] tree_coh_q_s2;
  logic                         tree_coh_qpsk_s2;

  always_ff @(posedge window_clk[2]) begin
    tree_coh_qpsk_s2 <= tree_coh_qpsk_s1;
    tree_coh_i_s2 <= coh_root_i[0];
    tree_coh_q_s2 <= coh_root_q[0];
  end

  // ------------------------------------------------------------- metric
  // metric = (|C'|^2 << qpsk) >> METRIC_SHIFT. The squares are kept from bit
  // METRIC_SHIFT-1 up, with the carry of their low bits.
  localparam int LOW_W      = METRIC_SHIFT - 1;
  localparam int MSQ_HIGH_W = COH_SQUARE_W - LOW_W;

  logic [MSQ_HIGH_W-1:0] tree_msq_i_s3;
  logic [MSQ_HIGH_W-1:0] tree_msq_q_s3;
  logic                  tree_msq_carry_s3;
  logic                  tree_msq_qpsk_s3;

  always_ff @(posedge window_clk[3]) begin
    logic [COH_SQUARE_W-1:0] square_i;
    logic [COH_SQUARE_W-1:0] square_q;
    logic [LOW_W:0]          low_sum;
    square_i = COH_SQUARE_W'(tree_coh_i_s2 * tree_coh_i_s2);
    square_q = COH_SQUARE_W'(tree_coh_q_s2 * tree_coh_q_s2);
    low_sum  = (LOW_W+1)'(square_i[LOW_W-1:0]) + (LOW_W+1)'(square_q[LOW_W-1:0]);
    tree_msq_i_s3     <= square_i[COH_SQUARE_W-1:LOW_W];
    tree_msq_q_s3     <= square_q[COH_SQUARE_W-1:LOW_W];
    tree_msq_carry_s3 <= low_sum[LOW_W];
    tree_msq_qpsk_s3  <= tree_coh_qpsk_s2;
  end

  logic [MSQ_HIGH_W:0] metric_sum;

  assign metric_sum = (MSQ_HIGH_W+1)'(tree_msq_i_s3)
                    + (MSQ_HIGH_W+1)'(tree_msq_q_s3)
                    + (MSQ_HIGH_W+1)'(tree_msq_carry_s3);

  always_ff @(posedge out_window_clk) begin
    if (tree_msq_qpsk_s3) begin
      out_metric <= METRIC_W'(metric_sum);
    end else begin
      out_metric <= METRIC_W'(metric_sum[MSQ_HIGH_W:1]);
    end
  end

  // -------------------------------------------------- differential leaves
  // Product tap j is p_k with k = W-1-j, turned by conj(v_k) = j^-r with
  // r = q_k - q_(k-1), and zero where symbol k or k-1 is masked.
  logic [DIFF_LEAVES-1:0][PROD_W-1:0] diff_leaf_i;
  logic [DIFF_LEAVES-1:0][PROD_W-1:0] diff_leaf_q;

  for (genvar tap = 0; tap < DIFF_LEAVES; tap++) begin : g_diff_leaf
    logic [PROD_W-1:0] part_i;
    logic [PROD_W-1:0] part_q;

    assign part_i = product_tap[tap][PROD_W-1:0];
    assign part_q = product_tap[tap][PRODUCT_W-1:PROD_W];

    assign diff_leaf_i[tap] = (part_i & {PROD_W{leaf_diff_select_i[tap]}})
                            | (part_q & {PROD_W{leaf_diff_select_q[tap]}});
    assign diff_leaf_q[tap] = (part_q & {PROD_W{leaf_diff_select_i[tap]}})
                            | (part_i & {PROD_W{leaf_diff_select_q[tap]}});
  end

  // ---------------------------------------------------- differential trees
  logic [DIFF_S2_NODES-1:0][DIFF_S2_W-1:0] diff_s2_i;
  logic [DIFF_S2_NODES-1:0][DIFF_S2_W-1:0] diff_s2_q;
  logic [DIFF_S2_NODES-1:0]                diff_s2_negative_i;
  logic [DIFF_S2_NODES-1:0]                diff_s2_negative_q;

  uwd_tile_tree #(.LEAVES(DIFF_LEAVES), .LEAF_W(PROD_W), .LEVELS(DIFF_S2_LEVELS)) u_diff_i_s2 (
    .in_value     (diff_leaf_i),
    .in_negative  (leaf_diff_negative_i),
    .out_value    (diff_s2_i),
    .out_negative (diff_s2_negative_i)
  );

  uwd_tile_tree #(.LEAVES(DIFF_LEAVES), .LEAF_W(PROD_W), .LEVELS(DIFF_S2_LEVELS)) u_diff_q_s2 (
    .in_value     (diff_leaf_q),
    .in_negative  (leaf_diff_negative_q),
    .out_value    (diff_s2_q),
    .out_negative (diff_s2_negative_q)
  );

  logic [DIFF_S2_NODES-1:0][DIFF_S2_W-1:0] tree_diff_i_s2;
  logic [DIFF_S2_NODES-1:0][DIFF_S2_W-1:0] tree_diff_q_s2;
  logic [DIFF_S2_NODES-1:0]                tree_diff_negative_i_s2;
  logic [DIFF_S2_NODES-1:0]                tree_diff_negative_q_s2;

  always_ff @(posedge window_clk[2]) begin
    tree_diff_i_s2          <= diff_s2_i;
    tree_diff_q_s2          <= diff_s2_q;
    tree_diff_negative_i_s2 <= diff_s2_negative_i;
    tree_diff_negative_q_s2 <= diff_s2_negative_q;
  end

  logic [0:0][DIFF_ROOT_W-1:0] diff_root_i;
  logic [0:0][DIFF_ROOT_W-1:0] diff_root_q;
  logic                        diff_root_negative_i;
  logic                        diff_root_negative_q;

  uwd_tile_tree #(.LEAVES(DIFF_S2_NODES), .LEAF_W(DIFF_S2_W), .LEVELS(DIFF_LEVELS - DIFF_S2_LEVELS)) u_diff_i_s3 (
    .in_value     (tree_diff_i_s2),
    .in_negative  (tree_diff_negative_i_s2),
    .out_value    (diff_root_i),
    .out_negative (diff_root_negative_i)
  );

  uwd_tile_tree #(.LEAVES(DIFF_S2_NODES), .LEAF_W(DIFF_S2_W), .LEVELS(DIFF_LEVELS - DIFF_S2_LEVELS)) u_diff_q_s3 (
    .in_value     (tree_diff_q_s2),
    .in_negative  (tree_diff_negative_q_s2),
    .out_value    (diff_root_q),
    .out_negative (diff_root_negative_q)
  );

  logic [DIFF_ROOT_W-1:0] tree_diff_i_s3;
  logic [DIFF_ROOT_W-1:0] tree_diff_q_s3;
  logic                   tree_diff_negative_i_s3;
  logic                   tree_diff_negative_q_s3;

  always_ff @(posedge window_clk[3]) begin
    tree_diff_i_s3          <= diff_root_i[0];
    tree_diff_q_s3          <= diff_root_q[0];
    tree_diff_negative_i_s3 <= diff_root_negative_i;
    tree_diff_negative_q_s3 <= diff_root_negative_q;
  end

  // Root sign applied once
  always_ff @(posedge out_window_clk) begin
    out_diff_i <= DIFF_W'($signed(tree_diff_negative_i_s3 ? -tree_diff_i_s3 : tree_diff_i_s3));
    out_diff_q <= DIFF_W'($signed(tree_diff_negative_q_s3 ? -tree_diff_q_s3 : tree_diff_q_s3));
  end

  // -------------------------------------------------------- latency check
  // A count of its own from the ports: the sample that enters tap 0 with
  // block position W or later gives out_valid exactly UWD_LAT cycles later.
  // check_delay[d] is loaded d cycles after the sample entered.
  logic [POSITION_W-1:0] check_position;
  logic [UWD_LAT:0]      check_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_position <= '0;
      check_delay    <= '0;
    end else begin
      check_delay <= {check_delay[UWD_LAT-1:0],
                      in_valid && !in_first && (check_position == POSITION_W'(W))};
      if (in_valid) begin
        if (in_first) begin
          check_position <= POSITION_W'(1);
        end else if (check_position != POSITION_W'(W)) begin
          check_position <= check_position + 1'b1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) out_valid == check_delay[UWD_LAT])
    else $error("uwd_tile: out_valid not %0d cycles after a full window", UWD_LAT);

endmodule
