// Candidate ranking: pair powers, weakest-stream score and the best eight
//
// Each candidate arrives as four bank words (t = 0 to 3), each holding the
// two taps of every receive chain. The pair powers are squared and summed
// per word, and the per-stream denominators are accumulated as the words
// arrive, so the score starts one cycle after the fourth word. The sorted
// list is kept in place and sent with list_valid on the last candidate or
// on a failure, and the next event then starts from an empty list.
module brp_ranking (
  input  logic             clk,
  input  logic             reset,

  // bank stream
  input  logic             bk_valid,
  input  logic [1:0]       bk_t,
  input  logic [3:0][63:0] bk_word,
  input  logic [5:0]       bk_cand,
  input  logic             bk_last,
  input  logic             bk_fail,
  input  logic [4:0]       bk_cause,
  input  logic [7:0]       bk_drops,
  input  logic [15:0]      bk_seq,
  input  logic [43:0]      bk_cfg,

  // ranked list
  output logic             list_valid,
  output logic [15:0]      list_seq,
  output logic [5:0]       list_status,
  output logic [6:0]       list_ranked,
  output logic [3:0]       list_count,
  output logic [1:0]       list_tx_m1,
  output logic [7:0]       list_drops,
  output logic [7:0][20:0] list_entry
);

  typedef struct packed {
    logic [5:0]  cand;
    logic        last;
    logic [15:0] seq;
    logic [1:0]  tx_m1;
    logic [11:0] thresh;
    logic [4:0]  cause;
    logic [7:0]  drops;
  } event_t;

  typedef struct packed {
    logic        valid;
    logic [5:0]  cand;
    logic [11:0] score;
    logic [1:0]  stream;
  } entry_t;

  // Piecewise-linear log2 in units of 1/64: the leading-one position is the
  // integer part and the six bits below it the fraction.
  function automatic logic [10:0] plog2(input logic [28:0] value);
    logic [4:0]  exponent;
    logic [5:0]  fraction;
    exponent = '0;
    for (int i = 0; i < 29; i++) begin
      if (value[i]) begin
        exponent = 5'(i);
      end
    end
    fraction = 6'({value, 6'b0} >> exponent);
    if (value == '0) begin
      return '0;
    end
    return {exponent, fraction};
  endfunction

  event_t bk_event;

  assign bk_event.cand = bk_cand;
  assign bk_event.last = bk_last;
  assign bk_event.seq = bk_seq;
  assign bk_event.tx_m1 = bk_cfg[1:0];
  assign bk_event.thresh = bk_cfg[43:32];
  assign bk_event.cause = bk_cause;
  assign bk_event.drops = bk_drops;

  // Unused fields: the tap delays and the candidate count
  logic unused_bits;

  always_comb begin
    unused_bits = ^bk_cfg[7:2];
    for (int r = 0; r < 4; r++) begin
      unused_bits = unused_bits ^ (^bk_word[r][63:58]) ^ (^bk_word[r][31:26]);
    end
  end

  // The data registers of the pipeline load in every cycle and are read only
  // in the cycle that follows their valid, which saves an enable per bit.

  // Components: chain r, tap k, I then Q at index 4 r + 2 k + (0 I, 1 Q)
  logic [15:0][12:0] component;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 2; k++) begin
        component[4 * r + 2 * k] = bk_word[r][32 * k + 13 +: 13];
        component[4 * r + 2 * k + 1] = bk_word[r][32 * k +: 13];
      end
    end
  end

  // Stage 1: partial products of the squares
  // With x = 64 h + l (h signed, l unsigned), x^2 = 4096 h^2 + 128 h l + l^2.
  logic              part_valid;
  logic              part_fail;
  logic [1:0]        part_t;
  event_t            part_event;
  logic [23:0]       part_noise;
  logic [15:0][12:0] part_high;
  logic [15:0][12:0] part_cross;
  logic [15:0][11:0] part_low;

  logic [15:0][13:0] high_product;
  logic [15:0][13:0] cross_product;
  logic [15:0][11:0] low_product;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      high_product[i] = 14'($signed(component[i][12:6]) * $signed(component[i][12:6]));
      cross_product[i] = 14'($signed(component[i][12:6]) * $signed({1'b0, component[i][5:0]}));
      low_product[i] = component[i][5:0] * component[i][5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 1'b0;
      part_fail <= 1'b0;
    end else begin
      part_valid <= bk_valid;
      part_fail <= bk_fail;
    end
  end

  always_ff @(posedge clk) begin
    part_t <= bk_t;
    part_event <= bk_event;
    part_noise <= bk_cfg[31:8];
    for (int i = 0; i < 16; i++) begin
      part_high[i] <= high_product[i][12:0];
      part_cross[i] <= cross_product[i][12:0];
      part_low[i] <= low_product[i];
    end
  end

  // Stage 2: squares
  logic              square_valid;
  logic              square_fail;
  logic [1:0]        square_t;
  event_t            square_event;
  logic [23:0]       square_noise;
  logic [15:0][24:0] square;

  logic [15:0][25:0] square_sum;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      square_sum[i] = {1'b0, part_high[i], 12'b0} + {{6{part_cross[i][12]}}, part_cross[i], 7'b0} + {14'b0, part_low[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
      square_fail <= 1'b0;
    end else begin
      square_valid <= part_valid;
      square_fail <= part_fail;
    end
  end

  always_ff @(posedge clk) begin
    square_t <= part_t;
    square_event <= part_event;
    square_noise <= part_noise;
    for (int i = 0; i < 16; i++) begin
      square[i] <= square_sum[i][24:0];
    end
  end

  // Stage 3: tap powers, index 2 r + k
  logic             tap_valid;
  logic             tap_fail;
  logic [1:0]       tap_t;
  event_t           tap_event;
  logic [23:0]      tap_noise;
  logic [7:0][25:0] tap_power;

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_valid <= 1'b0;
      tap_fail <= 1'b0;
    end else begin
      tap_valid <= square_valid;
      tap_fail <= square_fail;
    end
  end

  always_ff @(posedge clk) begin
    tap_t <= square_t;
    tap_event <= square_event;
    tap_noise <= square_noise;
    for (int i = 0; i < 8; i++) begin
      tap_power[i] <= {1'b0, square[2 * i]} + {1'b0, square[2 * i + 1]};
    end
  end

  // Stage 4: pair powers p[r][t] of this word
  logic             pair_valid;
  logic             pair_fail;
  logic [1:0]       pair_t;
  event_t           pair_event;
  logic [23:0]      pair_noise;
  logic [3:0][26:0] pair_power;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      pair_fail <= 1'b0;
    end else begin
      pair_valid <= tap_valid;
      pair_fail <= tap_fail;
    end
  end

  always_ff @(posedge clk) begin
    pair_t <= tap_t;
    pair_event <= tap_event;
    pair_noise <= tap_noise;
    for (int r = 0; r < 4; r++) begin
      pair_power[r] <= {1'b0, tap_power[2 * r]} + {1'b0, tap_power[2 * r + 1]};
    end
  end

  // Stage 5: numerators and denominators, one term per word
  // The word with t = s adds N0 in place of its own pair power, so every
  // denominator takes N0 exactly once without a fifth operand.
  logic             acc_valid;
  logic             acc_fail;
  event_t           acc_event;
  logic [3:0][26:0] acc_num;
  logic [3:0][28:0] acc_den;

  logic [3:0][28:0] den_term;
  logic [3:0][28:0] den_base;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (pair_t == 2'(s)) begin
        den_term[s] = {5'b0, pair_noise};
      end else if (pair_t <= pair_event.tx_m1) begin
        den_term[s] = {2'b0, pair_power[s]};
      end else begin
        den_term[s] = '0;
      end
      if (pair_t == 2'd0) begin
        den_base[s] = '0;
      end else begin
        den_base[s] = acc_den[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acc_valid <= 1'b0;
      acc_fail <= 1'b0;
    end else begin
      acc_valid <= pair_valid & (pair_t == 2'd3);
      acc_fail <= pair_fail;
    end
  end

  always_ff @(posedge clk) begin
    acc_event <= pair_event;
    if (pair_valid) begin
      for (int s = 0; s < 4; s++) begin
        acc_den[s] <= den_base[s] + den_term[s];
        if (pair_t == 2'(s)) begin
          acc_num[s] <= pair_power[s];
        end
      end
    end
  end

  // Stage 6: logarithms
  logic             log_valid;
  logic             log_fail;
  event_t           log_event;
  logic [3:0][10:0] log_num;
  logic [3:0][10:0] log_den;

  always_ff @(posedge clk) begin
    if (reset) begin
      log_valid <= 1'b0;
      log_fail <= 1'b0;
    end else begin
      log_valid <= acc_valid;
      log_fail <= acc_fail;
    end
  end

  always_ff @(posedge clk) begin
    log_event <= acc_event;
    for (int s = 0; s < 4; s++) begin
      log_num[s] <= plog2({2'b0, acc_num[s]});
      log_den[s] <= plog2(acc_den[s]);
    end
  end

  // Stage 7: stream scores
  logic             score_valid;
  logic             score_fail;
  event_t           score_event;
  logic [3:0][11:0] score;
  logic [3:1]       score_used;

  always_ff @(posedge clk) begin
    if (reset) begin
      score_valid <= 1'b0;
      score_fail <= 1'b0;
    end else begin
      score_valid <= log_valid;
      score_fail <= log_fail;
    end
  end

  always_ff @(posedge clk) begin
    score_event <= log_event;
    for (int s = 0; s < 4; s++) begin
      score[s] <= {1'b0, log_num[s]} - {1'b0, log_den[s]};
    end
    for (int s = 1; s < 4; s++) begin
      score_used[s] <= 2'(s) <= log_event.tx_m1;
    end
  end

  // Stage 8: minimum of streams 0/1 and of streams 2/3
  // Stream 0 is always in use, and the pair 2/3 is in use with stream 2.
  logic             half_valid;
  logic             half_fail;
  event_t           half_event;
  logic [1:0][11:0] half_score;
  logic [1:0][1:0]  half_stream;
  logic             half_upper_used;

  logic             take_one;
  logic             take_three;

  assign take_one = score_used[1] & ($signed(score[1]) < $signed(score[0]));
  assign take_three = score_used[3] & ($signed(score[3]) < $signed(score[2]));

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid <= 1'b0;
      half_fail <= 1'b0;
    end else begin
      half_valid <= score_valid;
      half_fail <= score_fail;
    end
  end

  always_ff @(posedge clk) begin
    half_event <= score_event;
    half_score[0] <= take_one ? score[1] : score[0];
    half_stream[0] <= take_one ? 2'd1 : 2'd0;
    half_score[1] <= take_three ? score[3] : score[2];
    half_stream[1] <= take_three ? 2'd3 : 2'd2;
    half_upper_used <= score_used[2];
  end

  // Stage 9: candidate score and weakest stream
  logic        min_valid;
  logic        min_fail;
  event_t      min_event;
  logic [11:0] min_score;
  logic [1:0]  min_stream;

  logic        take_upper;

  assign take_upper = half_upper_used & ($signed(half_score[1]) < $signed(half_score[0]));

  always_ff @(posedge clk) begin
    if (reset) begin
      min_valid <= 1'b0;
      min_fail <= 1'b0;
    end else begin
      min_valid <= half_valid;
      min_fail <= half_fail;
    end
  end

  always_ff @(posedge clk) begin
    min_event <= half_event;
    min_score <= take_upper ? half_score[1] : half_score[0];
    min_stream <= take_upper ? half_stream[1] : half_stream[0];
  end

  // Stage 10: threshold and list position
  // An entry stays ahead of the new candidate on an equal score, because
  // it has the lower candidate index.
  logic        compare_valid;
  logic        compare_fail;
  logic        compare_last;
  logic [15:0] compare_seq;
  logic [1:0]  compare_tx_m1;
  logic [4:0]  compare_cause;
  logic [7:0]  compare_drops;
  logic [5:0]  compare_cand;
  logic [11:0] compare_score;
  logic [1:0]  compare_stream;
  logic        compare_listed;
  logic [7:0]  compare_ahead;

  entry_t [7:0] list_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      compare_fail <= 1'b0;
    end else begin
      compare_valid <= min_valid;
      compare_fail <= min_fail;
    end
  end

  always_ff @(posedge clk) begin
    compare_last <= min_event.last;
    compare_seq <= min_event.seq;
    compare_tx_m1 <= min_event.tx_m1;
    compare_cause <= min_event.cause;
    compare_drops <= min_event.drops;
    compare_cand <= min_event.cand;
    compare_score <= min_score;
    compare_stream <= min_stream;
    compare_listed <= $signed(min_score) >= $signed(min_event.thresh);
    for (int i = 0; i < 8; i++) begin
      compare_ahead[i] <= list_q[i].valid & ($signed(list_q[i].score) >= $signed(min_score));
    end
  end

  // Stage 11: list update and output
  // After a list is sent, fresh marks the registers as empty for the next
  // event while they still show the list in the list_valid cycle. A
  // candidate right behind a failure was compared against the old list, so
  // its position is taken again from an empty one.
  logic         fresh;
  logic [6:0]   ranked_q;
  logic [3:0]   count_q;
  logic [15:0]  seq_q;
  logic [5:0]   status_q;
  logic [1:0]   tx_m1_q;
  logic [7:0]   drops_q;

  entry_t       new_entry;
  entry_t [7:0] list_base;
  entry_t [7:0] list_next;
  logic [7:0]   ahead;
  logic [6:0]   ranked_base;
  logic [3:0]   count_base;
  logic         insert;

  assign new_entry = {1'b1, compare_cand, compare_score, compare_stream};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      list_base[i] = fresh ? '0 : list_q[i];
      ahead[i] = ~fresh & compare_ahead[i];
    end
    ranked_base = fresh ? '0 : ranked_q;
    count_base = fresh ? '0 : count_q;
    insert = compare_listed & ~ahead[7];
    list_next[0] = ahead[0] ? list_base[0] : new_entry;
    for (int i = 1; i < 8; i++) begin
      if (ahead[i]) begin
        list_next[i] = list_base[i];
      end else if (ahead[i - 1]) begin
        list_next[i] = new_entry;
      end else begin
        list_next[i] = list_base[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      list_valid <= 1'b0;
      fresh <= 1'b1;
    end else if (compare_fail) begin
      list_valid <= 1'b1;
      fresh <= 1'b1;
    end else if (compare_valid) begin
      list_valid <= compare_last;
      fresh <= compare_last;
    end else begin
      list_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_fail) begin
      list_q <= '0;
      ranked_q <= '0;
      count_q <= '0;
      status_q <= {compare_cause, 1'b1};
      drops_q <= compare_drops;
    end else if (compare_valid) begin
      list_q <= insert ? list_next : list_base;
      ranked_q <= ranked_base + 7'd1;
      count_q <= (insert & (count_base != 4'd8)) ? count_base + 4'd1 : count_base;
      status_q <= '0;
      drops_q <= '0;
    end
    if (compare_fail | compare_valid) begin
      seq_q <= compare_seq;
      tx_m1_q <= compare_tx_m1;
    end
  end

  assign list_seq = seq_q;
  assign list_status = status_q;
  assign list_ranked = ranked_q;
  assign list_count = count_q;
  assign list_tx_m1 = tx_m1_q;
  assign list_drops = drops_q;
  assign list_entry = list_q;

endmodule
