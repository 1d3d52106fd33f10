// ============================================================================
// uwd_pkg.sv  --  Hutia-UWD sizes, widths and constants
// ============================================================================

package uwd_pkg;

  // ---------------------------------------------------------------- sizing
  // Window length in symbols: the value in 24 to 34 nearest the planned size.
  localparam int UWD_WIN        = 24;
  localparam int UWD_BLOCK      = 32;          // new symbols per block
  localparam int UWD_CARRIERS   = 16;
  localparam int UWD_PHASES     = 4;
  localparam int UWD_RING       = 128;         // symbols per carrier
  localparam int UWD_BANKS      = 8;
  localparam int UWD_BANK_WORDS = 256;
  localparam int UWD_PROFILES   = 4;
  localparam int UWD_REPORT_FIFO = 8;
  localparam int UWD_QUEUE      = 8;           // write queue entries

  // ------------------------------------------------------------- tile timing
  // Sample-input register to metric output register, in clk cycles.
  localparam int UWD_LAT        = 4;

  // ---------------------------------------------------------------- widths
  localparam int SAMPLE_W   = 16;                                   // I [7:0], Q [15:8]
  localparam int SYM_W      = 24;                                   // symbol count, modulo 2^24
  localparam int CARRIER_W  = 4;
  localparam int PHASE_W    = 2;
  localparam int PROD_W     = 17;                                   // one part of x[n] conj(x[n-1])
  // Full-scale values reach powers of two, so one bit above $clog2 of the maximum.
  localparam int COH_W      = $clog2(256 * UWD_WIN + 1) + 1;        // signed, each of C_I and C_Q
  localparam int MSQ_W      = $clog2((256 * UWD_WIN) ** 2 + 1);     // unsigned |C|^2, |x conj(u)| <= 256
  localparam int METRIC_W   = 16;
  localparam int METRIC_SHIFT = MSQ_W - METRIC_W;                   // truncation of |C|^2
  localparam int ENERGY_W   = $clog2(32768 * UWD_WIN + 1);          // unsigned
  localparam int DIFF_W     = $clog2(32768 * (UWD_WIN - 1) + 1) + 1; // signed, each of D_I and D_Q
  localparam int THRESH_W   = 16;
  // Detection: metric * 2^THR_SHIFT >= threshold * energy, so the threshold is
  // |C|^2 / E in UQ6.10 before the metric's truncation.
  localparam int THR_SHIFT  = METRIC_SHIFT + 10;
  localparam int ANGLE_W    = 12;                                   // 4096 = one turn

  // ---------------------------------------------------------------- CORDIC
  localparam int CORDIC_ITER  = 14;
  // The gain of 1.647 on a vector of sqrt(2) full scale stays below 4 full scales.
  localparam int CORDIC_XY_W  = DIFF_W + 2;
  localparam int CORDIC_Z_W   = 16;                                 // 65536 = one turn
  // round(atan(2^-i) / 2pi * 65536), i = 0 .. 13
  localparam logic [CORDIC_Z_W-1:0] CORDIC_ATAN [CORDIC_ITER] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81,   16'd41,   16'd20,   16'd10,   16'd5,   16'd3,   16'd1
  };

  // ---------------------------------------------------------- report layout
  // {carrier [63:60], phase [59:58], offset [57:46], energy [45:24], symbol [23:0]}
  localparam int REPORT_W = 64;

endpackage
