// One stage of the efficient Golay correlator, two complex samples a cycle
//
// The a input passes a delay line of DELAY samples, and the stage forms
// w * a(n - DELAY) + b(n) and w * a(n - DELAY) - b(n) for both samples of
// the word. The delay line shifts only on in_valid, through clock gates of
// at most 32 flops each, while the output register advances every cycle.
module brp_corr_stage #(
  parameter int A_WIDTH     = 6,
  parameter int B_WIDTH     = 6,
  parameter int A_OUT_WIDTH = 7,
  parameter int B_OUT_WIDTH = 7,
  parameter int DELAY       = 1,
  parameter bit NEGATE      = 1'b1,
  parameter bit SHIFT       = 1'b0
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     in_valid,
  input  logic [4*A_WIDTH-1:0]     in_a,
  input  logic [4*B_WIDTH-1:0]     in_b,

  output logic                     out_valid,
  output logic [4*A_OUT_WIDTH-1:0] out_a,
  output logic [4*B_OUT_WIDTH-1:0] out_b
);

  localparam int LINE_BITS    = 2 * DELAY * A_WIDTH;
  localparam int GATES        = (LINE_BITS + 31) / 32;
  localparam int CLUSTER_BITS = (LINE_BITS + GATES - 1) / GATES;
  localparam int A_SUM_WIDTH  = A_OUT_WIDTH + (SHIFT ? 1 : 0);
  localparam int B_SUM_WIDTH  = B_OUT_WIDTH + (SHIFT ? 1 : 0);

  logic [LINE_BITS-1:0] line_d;
  logic [LINE_BITS-1:0] line_q;
  logic [4*A_WIDTH-1:0] a_delayed;

  // Delay line taps
  if (DELAY == 1) begin : g_delay_one
    assign line_d = in_a[4*A_WIDTH-1:2*A_WIDTH];
    assign a_delayed = {in_a[2*A_WIDTH-1:0], line_q};
  end else if (DELAY == 2) begin : g_delay_two
    assign line_d = in_a;
    assign a_delayed = line_q;
  end else if (DELAY % 2 == 0) begin : g_delay_even
    assign line_d = {line_q[LINE_BITS-4*A_WIDTH-1:0], in_a};
    assign a_delayed = line_q[LINE_BITS-1 -: 4*A_WIDTH];
  end else begin : g_delay_odd
    $error("brp_corr_stage: DELAY must be 1 or even");
  end

  // Gated delay-line clusters
  for (genvar cluster = 0; cluster < GATES; cluster++) begin : g_cluster
    localparam int LOW  = cluster * CLUSTER_BITS;
    localparam int SIZE = (LINE_BITS - LOW < CLUSTER_BITS) ? LINE_BITS - LOW : CLUSTER_BITS;

    logic            gclk;
    logic [SIZE-1:0] bits_q;

    brp_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_valid),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      bits_q <= line_d[LOW +: SIZE];
    end

    assign line_q[LOW +: SIZE] = bits_q;
  end

  // Sum and difference per component
  logic [4*A_OUT_WIDTH-1:0] a_next;
  logic [4*B_OUT_WIDTH-1:0] b_next;

  for (genvar part = 0; part < 4; part++) begin : g_part
    logic signed [A_SUM_WIDTH-1:0] a_term_sum;
    logic signed [B_SUM_WIDTH-1:0] a_term_diff;
    logic signed [A_SUM_WIDTH-1:0] b_term_sum;
    logic signed [B_SUM_WIDTH-1:0] b_term_diff;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [A_SUM_WIDTH-1:0] sum;
    logic signed [B_SUM_WIDTH-1:0] diff;
    /* verilator lint_on UNUSEDSIGNAL */

    // Every result fits its output width, so the sums are formed at that
    // width (plus the bit that the floor shift drops).
    assign a_term_sum  = A_SUM_WIDTH'(signed'(a_delayed[part*A_WIDTH +: A_WIDTH]));
    assign a_term_diff = B_SUM_WIDTH'(signed'(a_delayed[part*A_WIDTH +: A_WIDTH]));
    assign b_term_sum  = A_SUM_WIDTH'(signed'(in_b[part*B_WIDTH +: B_WIDTH]));
    assign b_term_diff = B_SUM_WIDTH'(signed'(in_b[part*B_WIDTH +: B_WIDTH]));

    if (NEGATE) begin : g_negative
      assign sum  = b_term_sum - a_term_sum;
      assign diff = -a_term_diff - b_term_diff;
    end else begin : g_positive
      assign sum  = a_term_sum + b_term_sum;
      assign diff = a_term_diff - b_term_diff;
    end

    // Floor shift drops the low bit
    if (SHIFT) begin : g_shift
      assign a_next[part*A_OUT_WIDTH +: A_OUT_WIDTH] = sum[A_SUM_WIDTH-1:1];
      assign b_next[part*B_OUT_WIDTH +: B_OUT_WIDTH] = diff[B_SUM_WIDTH-1:1];
    end else begin : g_full
      assign a_next[part*A_OUT_WIDTH +: A_OUT_WIDTH] = sum;
      assign b_next[part*B_OUT_WIDTH +: B_OUT_WIDTH] = diff;
    end
  end

  // Stage register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_a <= a_next;
    out_b <= b_next;
  end

endmodule
