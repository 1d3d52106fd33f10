// ============================================================================
// uwd_apb.sv  --  APB slave and request crossing to clk
// ============================================================================

module uwd_apb
  import uwd_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        prst_n,
  input  logic        clk_rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // request to the clk domain
  output logic        xfer_req,
  input  logic        xfer_ack,
  output logic        xfer_write,
  output logic [9:0]  xfer_address,
  output logic [31:0] xfer_wdata,
  input  logic [31:0] xfer_rdata
);

  // ---------------------------------------------------------------- clk reset in pclk
  // Caught by an asynchronous set, then two plain pclk stages, so the view
  // changes only at pclk edges.
  logic clk_reset_caught;
  logic clk_in_reset;

  always_ff @(posedge pclk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      clk_reset_caught <= 1'b1;
    end else begin
      clk_reset_caught <= 1'b0;
    end
  end

  // presetn itself clears the stages, so they are never unknown. They leave
  // reset two pclk edges before the APB logic and have loaded the catch flop
  // by then, so the first access after presetn sees the clk domain's state.
  uwd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_clk_reset_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (clk_reset_caught),
    .q     (clk_in_reset)
  );

  // ---------------------------------------------------------------- acknowledge
  logic ack;

  uwd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (xfer_ack),
    .q     (ack)
  );

  // ---------------------------------------------------------------- decode
  logic [9:0] word;
  logic       defined;

  assign word    = apb_paddr[11:2];
  assign defined = (word < 10'd7)
                 | ((word >= 10'd8) & (word < 10'd16))
                 | ((word[9:5] == 5'd2) & (word[2:0] != 3'd7));

  // ---------------------------------------------------------------- transfer
  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT,
    COMPLETE
  } state_t;

  state_t state;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      state       <= IDLE;
      xfer_req    <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        // A selected cycle starts a transfer, also one whose setup phase
        // fell inside the presetn release
        IDLE: begin
          if (apb_psel) begin
            if (clk_in_reset || !defined) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
              state       <= COMPLETE;
            end else begin
              state <= REQUEST;
            end
          end
        end
        // The previous handshake must have returned to zero
        REQUEST: begin
          if (clk_in_reset) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            state       <= COMPLETE;
          end else if (!ack) begin
            xfer_req <= 1'b1;
            state    <= WAIT;
          end
        end
        // A request to a clk domain in reset is withdrawn
        WAIT: begin
          if (clk_in_reset) begin
            xfer_req    <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            state       <= COMPLETE;
          end else if (ack) begin
            xfer_req    <= 1'b0;
            apb_pready  <= 1'b1;
            apb_prdata  <= xfer_write ? 32'd0 : xfer_rdata;
            state       <= COMPLETE;
          end
        end
        COMPLETE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- crossing data
  // Held without reset; loaded only while no request is pending, so the clk
  // domain sees them stable from the request to the acknowledge.
  logic load;

  assign load = (state == REQUEST) & ~ack & ~clk_in_reset;

  always_ff @(posedge pclk) begin
    if (load) begin
      xfer_write   <= apb_pwrite;
      xfer_address <= word;
      xfer_wdata   <= apb_pwdata;
    end
  end

  // ---------------------------------------------------------------- checks
  // The transfer needs only apb_psel, so apb_penable serves the protocol check
  a_penable_selected : assert property (@(posedge pclk) apb_penable |-> apb_psel)
    else $error("apb_penable high without apb_psel");

endmodule
