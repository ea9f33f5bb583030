// Efficient Golay correlator of one receive chain, Ga128 and Gb128 at once
//
// Seven stages with delays 1, 8, 2, 4, 16, 32 and 64 samples take two
// complex samples a cycle. A stage grows by one bit until CORR_WIDTH and
// halves its sums after that, so ya and yb leave as the correlation divided
// by a power of two. The input register and the stage registers always
// advance, which makes the latency brp_pkg::CORR_LATENCY cycles.
module brp_correlator #(
  parameter int CORR_WIDTH = 10
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    in_valid,
  input  logic [23:0]             in_word,

  output logic                    out_valid,
  output logic [4*CORR_WIDTH-1:0] out_ya,
  output logic [4*CORR_WIDTH-1:0] out_yb
);

  // Stage output widths
  localparam int W1 = 7;
  localparam int W2 = 8;
  localparam int W3 = (CORR_WIDTH < 9) ? CORR_WIDTH : 9;
  localparam int W4 = (CORR_WIDTH < 10) ? CORR_WIDTH : 10;
  localparam int W5 = (CORR_WIDTH < 11) ? CORR_WIDTH : 11;
  localparam int W6 = (CORR_WIDTH < 12) ? CORR_WIDTH : 12;
  localparam int W7 = CORR_WIDTH;

  // b1 = -x(n-1) - x(n) reaches +64 when both samples are -32, so stage 1
  // keeps one more bit on b. Every other stage output fits its width.
  localparam int B1 = 8;

  if (CORR_WIDTH < 8 || CORR_WIDTH > 12) begin : g_width_check
    $error("brp_correlator: CORR_WIDTH must be 8 to 12");
  end

  // Input register
  logic        in_valid_q;
  logic [23:0] in_word_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word_q <= in_word;
  end

  // Stages
  logic            valid1;
  logic [4*W1-1:0] a1;
  logic [4*B1-1:0] b1;
  logic            valid2;
  logic [4*W2-1:0] a2;
  logic [4*W2-1:0] b2;
  logic            valid3;
  logic [4*W3-1:0] a3;
  logic [4*W3-1:0] b3;
  logic            valid4;
  logic [4*W4-1:0] a4;
  logic [4*W4-1:0] b4;
  logic            valid5;
  logic [4*W5-1:0] a5;
  logic [4*W5-1:0] b5;
  logic            valid6;
  logic [4*W6-1:0] a6;
  logic [4*W6-1:0] b6;

  brp_corr_stage #(
    .A_WIDTH     (6),
    .B_WIDTH     (6),
    .A_OUT_WIDTH (W1),
    .B_OUT_WIDTH (B1),
    .DELAY       (1),
    .NEGATE      (1'b1),
    .SHIFT       (1'b0)
  ) u_stage1 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (in_valid_q),
    .in_a      (in_word_q),
    .in_b      (in_word_q),
    .out_valid (valid1),
    .out_a     (a1),
    .out_b     (b1)
  );

  brp_corr_stage #(
    .A_WIDTH     (W1),
    .B_WIDTH     (B1),
    .A_OUT_WIDTH (W2),
    .B_OUT_WIDTH (W2),
    .DELAY       (8),
    .NEGATE      (1'b1),
    .SHIFT       (W1 + 1 > W2)
  ) u_stage2 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (valid1),
    .in_a      (a1),
    .in_b      (b1),
    .out_valid (valid2),
    .out_a     (a2),
    .out_b     (b2)
  );

  brp_corr_stage #(
    .A_WIDTH     (W2),
    .B_WIDTH     (W2),
    .A_OUT_WIDTH (W3),
    .B_OUT_WIDTH (W3),
    .DELAY       (2),
    .NEGATE      (1'b1),
    .SHIFT       (W2 + 1 > W3)
  ) u_stage3 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (valid2),
    .in_a      (a2),
    .in_b      (b2),
    .out_valid (valid3),
    .out_a     (a3),
    .out_b     (b3)
  );

  brp_corr_stage #(
    .A_WIDTH     (W3),
    .B_WIDTH     (W3),
    .A_OUT_WIDTH (W4),
    .B_OUT_WIDTH (W4),
    .DELAY       (4),
    .NEGATE      (1'b1),
    .SHIFT       (W3 + 1 > W4)
  ) u_stage4 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (valid3),
    .in_a      (a3),
    .in_b      (b3),
    .out_valid (valid4),
    .out_a     (a4),
    .out_b     (b4)
  );

  brp_corr_stage #(
    .A_WIDTH     (W4),
    .B_WIDTH     (W4),
    .A_OUT_WIDTH (W5),
    .B_OUT_WIDTH (W5),
    .DELAY       (16),
    .NEGATE      (1'b0),
    .SHIFT       (W4 + 1 > W5)
  ) u_stage5 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (valid4),
    .in_a      (a4),
    .in_b      (b4),
    .out_valid (valid5),
    .out_a     (a5),
    .out_b     (b5)
  );

  brp_corr_stage #(
    .A_WIDTH     (W5),
    .B_WIDTH     (W5),
    .A_OUT_WIDTH (W6),
    .B_OUT_WIDTH (W6),
    .DELAY       (32),
    .NEGATE      (1'b1),
    .SHIFT       (W5 + 1 > W6)
  ) u_stage6 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (valid5),
    .in_a      (a5),
    .in_b      (b5),
    .out_valid (valid6),
    .out_a     (a6),
    .out_b     (b6)
  );

  brp_corr_stage #(
    .A_WIDTH     (W6),
    .B_WIDTH     (W6),
    .A_OUT_WIDTH (W7),
    .B_OUT_WIDTH (W7),
    .DELAY       (64),
    .NEGATE      (1'b1),
    .SHIFT       (W6 + 1 > W7)
  ) u_stage7 (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (valid6),
    .in_a      (a6),
    .in_b      (b6),
    .out_valid (out_valid),
    .out_a     (out_ya),
    .out_b     (out_yb)
  );

endmodule
