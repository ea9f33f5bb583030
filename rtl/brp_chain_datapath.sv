// Correlator, window, despread and peak search of one receive chain
//
// The correlator output of each unit's second half is written to the
// window memory under the strobes of brp_window_ctrl. The despread reads
// the four units of a tap pair in turn and accumulates the four cover
// products, then hands the finished pair on one transmit chain a cycle to
// the squarers and the peak search. The peak search keeps the two
// strongest taps of every transmit chain in a four-entry ring that turns
// once per step, so the entry being updated is always at the head.
module brp_chain_datapath #(
  parameter int CORR_WIDTH = 10
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   corr_valid,
  input  logic [23:0]            corr_word,

  input  brp_pkg::chain_strobe_t strobe,

  output logic [63:0]            pk_word
);

  localparam int W         = CORR_WIDTH;
  localparam int ACC_WIDTH = W + 2;
  localparam int SAT_WIDTH = 13;

  // Correlator. Its output valid is not needed here, because the window
  // strobes are timed from the same pops.
  /* verilator lint_off UNUSEDSIGNAL */
  logic           ya_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4*W-1:0] ya;
  logic [4*W-1:0] yb;

  brp_correlator #(
    .CORR_WIDTH (W)
  ) u_correlator (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (corr_valid),
    .in_word   (corr_word),
    .out_valid (ya_valid),
    .out_ya    (ya),
    .out_yb    (yb)
  );

  // Window memory
  logic [63:0] window_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] window_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign window_wdata = {{(64 - 4*W){1'b0}}, strobe.win_sel_b ? yb : ya};

  brp_window_mem u_window (
    .clk   (clk),
    .wen   (strobe.win_wen),
    .waddr (strobe.win_waddr),
    .wdata (window_wdata),
    .ren   (strobe.win_ren),
    .raddr (strobe.win_raddr),
    .rdata (window_rdata)
  );

  // Despread accumulators, one per transmit chain and word part
  logic                   pair_done;
  logic [4*SAT_WIDTH-1:0] finished [4];

  assign pair_done = strobe.desp_valid && (strobe.desp_unit == 2'd3);

  for (genvar t = 0; t < 4; t++) begin : g_cover
    // Row t of the Sylvester matrix is negative where t AND u has odd parity
    logic negative;

    assign negative = ^(2'(t) & strobe.desp_unit);

    for (genvar part = 0; part < 4; part++) begin : g_part
      logic signed [W-1:0]         value;
      logic signed [ACC_WIDTH-1:0] term;
      logic signed [ACC_WIDTH-1:0] total;
      logic signed [ACC_WIDTH-1:0] acc_q;
      logic signed [SAT_WIDTH-1:0] saturated;

      assign value = window_rdata[part*W +: W];
      assign term = negative ? -ACC_WIDTH'(value) : ACC_WIDTH'(value);
      assign total = acc_q + term;

      always_ff @(posedge clk) begin
        if (strobe.desp_valid && (strobe.desp_unit != 2'd3)) begin
          acc_q <= (strobe.desp_unit == 2'd0) ? term : total;
        end
      end

      if (ACC_WIDTH > SAT_WIDTH) begin : g_saturate
        localparam logic signed [ACC_WIDTH-1:0] LIMIT_HIGH = ACC_WIDTH'(4095);
        localparam logic signed [ACC_WIDTH-1:0] LIMIT_LOW  = -ACC_WIDTH'(4096);

        always_comb begin
          if (total > LIMIT_HIGH) begin
            saturated = 13'sd4095;
          end else if (total < LIMIT_LOW) begin
            saturated = -13'sd4096;
          end else begin
            saturated = SAT_WIDTH'(total);
          end
        end
      end else begin : g_extend
        assign saturated = SAT_WIDTH'(total);
      end

      assign finished[t][part*SAT_WIDTH +: SAT_WIDTH] = saturated;
    end
  end

  // A finished pair leaves one transmit chain a cycle, t = 0 first
  logic [4*SAT_WIDTH-1:0] emit_q;
  logic [4*SAT_WIDTH-1:0] hold_q [3];

  always_ff @(posedge clk) begin
    if (pair_done) begin
      emit_q <= finished[0];
      hold_q[0] <= finished[1];
      hold_q[1] <= finished[2];
      hold_q[2] <= finished[3];
    end else begin
      emit_q <= hold_q[0];
      hold_q[0] <= hold_q[1];
      hold_q[1] <= hold_q[2];
    end
  end

  // Squares
  logic [24:0]            square_q [4];
  logic [4*SAT_WIDTH-1:0] square_taps_q;

  for (genvar part = 0; part < 4; part++) begin : g_square
    logic signed [SAT_WIDTH-1:0] value;
    logic [24:0]                 square;

    assign value = emit_q[part*SAT_WIDTH +: SAT_WIDTH];
    assign square = 25'(value) * 25'(value);

    always_ff @(posedge clk) begin
      square_q[part] <= square;
    end
  end

  always_ff @(posedge clk) begin
    square_taps_q <= emit_q;
  end

  // Tap powers, tap 2p in slot 0 and tap 2p + 1 in slot 1
  logic [25:0]            power_q [2];
  logic [4*SAT_WIDTH-1:0] power_taps_q;

  always_ff @(posedge clk) begin
    power_q[0] <= {1'b0, square_q[0]} + {1'b0, square_q[1]};
    power_q[1] <= {1'b0, square_q[2]} + {1'b0, square_q[3]};
    power_taps_q <= square_taps_q;
  end

  // Peak search
  typedef struct packed {
    logic [25:0] power;
    logic [5:0]  tap;
    logic [12:0] i;
    logic [12:0] q;
  } peak_entry_t;

  peak_entry_t ring_q [4][2];
  peak_entry_t new_tap [2];
  peak_entry_t best;
  peak_entry_t second;
  peak_entry_t merged_best;
  peak_entry_t merged_second;

  assign new_tap[0] = '{power: power_q[0], tap: {strobe.peak_pair, 1'b0},
                        i: power_taps_q[0 +: 13], q: power_taps_q[13 +: 13]};
  assign new_tap[1] = '{power: power_q[1], tap: {strobe.peak_pair, 1'b1},
                        i: power_taps_q[26 +: 13], q: power_taps_q[39 +: 13]};
  assign best = ring_q[0][0];
  assign second = ring_q[0][1];

  // The stored taps and tap 2p all have lower indices than the taps they
  // meet, so every tie goes to the left operand of >=.
  logic        new0_wins;
  logic        best_ge_new0;
  logic        best_ge_new1;
  logic        second_ge_new0;
  logic        second_ge_new1;
  logic        best_ge_high;
  logic        best_ge_low;
  logic        second_ge_high;
  peak_entry_t high;
  peak_entry_t low;

  assign new0_wins = new_tap[0].power >= new_tap[1].power;
  assign best_ge_new0 = best.power >= new_tap[0].power;
  assign best_ge_new1 = best.power >= new_tap[1].power;
  assign second_ge_new0 = second.power >= new_tap[0].power;
  assign second_ge_new1 = second.power >= new_tap[1].power;

  assign high = new0_wins ? new_tap[0] : new_tap[1];
  assign low = new0_wins ? new_tap[1] : new_tap[0];
  assign best_ge_high = new0_wins ? best_ge_new0 : best_ge_new1;
  assign best_ge_low = new0_wins ? best_ge_new1 : best_ge_new0;
  assign second_ge_high = new0_wins ? second_ge_new0 : second_ge_new1;

  always_comb begin
    if (strobe.peak_first) begin
      merged_best = high;
      merged_second = low;
    end else if (best_ge_high) begin
      merged_best = best;
      merged_second = second_ge_high ? second : high;
    end else begin
      merged_best = high;
      merged_second = best_ge_low ? best : low;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe.peak_step) begin
      ring_q[0] <= ring_q[1];
      ring_q[1] <= ring_q[2];
      ring_q[2] <= ring_q[3];
      ring_q[3] <= '{merged_best, merged_second};
    end
  end

  // The entry just updated sits at the tail
  assign pk_word = {ring_q[3][1].tap, ring_q[3][1].i, ring_q[3][1].q,
                    ring_q[3][0].tap, ring_q[3][0].i, ring_q[3][0].q};

endmodule
