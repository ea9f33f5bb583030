// Marker search, alignment and lockstep reads of the four lanes. In search
// each lane is popped on its own until an accepted marker is at its head. The
// first lane to stop opens a sequence, and the others must stop within
// ALIGN_CYCLES cycles. All four lanes are then popped together for 256 N
// words, and a failure ends the sequence at once.
module brp_deskew (
  input  logic             clk,
  input  logic             reset,

  input  logic [3:0]       head_valid,
  input  logic [3:0][25:0] head_word,
  output logic [3:0]       pop,
  input  logic [3:0]       rd_up,
  input  logic [3:0]       rd_reset,

  input  logic [1:0]       cfg_tx_m1,
  input  logic [5:0]       cfg_cand_m1,
  input  logic [23:0]      cfg_noise,
  input  logic [11:0]      cfg_thresh,

  output logic [3:0]       corr_valid,
  output logic [3:0][23:0] corr_word,
  output logic             ctl_fail,
  output logic [4:0]       ctl_cause,
  output logic             ctl_open,
  output logic [43:0]      ctl_cfg,
  output logic             ctl_pop,
  output logic [13:0]      ctl_word,
  output logic             ctl_last,

  output logic [3:0]       lane_up,
  output logic             seq_open,
  output logic [15:0]      seq_started,
  output logic             seq_failed
);

  localparam int ALIGN_CYCLES = 20;

  // ctl_cause bits
  localparam int CAUSE_TIMEOUT = 0;
  localparam int CAUSE_MISMATCH = 1;
  localparam int CAUSE_LOST = 2;
  localparam int CAUSE_RESET = 3;
  localparam int CAUSE_NEW = 4;

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    ALIGN  = 2'd1,
    LOCK   = 2'd2
  } state_t;

  state_t state_q;
  state_t state_next;

  // Head words

  logic [3:0] head_marker;
  logic [3:0] head_lost;

  for (genvar lane = 0; lane < 4; lane++) begin : g_head
    assign head_marker[lane] = head_word[lane][24];
    assign head_lost[lane] = head_word[lane][25];
  end

  // History since read-side reset or a lost word

  // The count saturates at 32, so bit 5 alone says that the history is
  // complete. A popped word that carries the lost flag counts as the first
  // word of the new history.
  logic [3:0][5:0] history_q;
  logic [3:0]      history_full;

  for (genvar lane = 0; lane < 4; lane++) begin : g_history
    always_ff @(posedge clk) begin
      if (rd_reset[lane]) begin
        history_q[lane] <= 6'd0;
      end else if (pop[lane] && head_lost[lane]) begin
        history_q[lane] <= 6'd1;
      end else if (pop[lane] && !history_full[lane]) begin
        history_q[lane] <= history_q[lane] + 6'd1;
      end
    end

    assign history_full[lane] = history_q[lane][5];
  end

  // Lane conditions

  logic [3:0] accepted;
  logic       all_valid;
  logic       all_accepted;
  logic       mismatch;
  logic       any_lost;
  logic [3:0] rd_reset_q;
  logic       lane_reset;

  assign accepted = head_valid & head_marker & ~head_lost & history_full;
  assign all_valid = &head_valid;
  assign all_accepted = &accepted;
  assign mismatch = |head_marker & ~&head_marker;
  assign any_lost = |head_lost;

  always_ff @(posedge clk) begin
    rd_reset_q <= rd_reset;
  end

  assign lane_reset = |(rd_reset & ~rd_reset_q);

  // Sequence state

  logic [4:0]  align_count_q;
  logic        align_expired_q;
  logic [13:0] word_q;
  logic [43:0] cfg_q;
  logic        word_first;
  logic        word_last;

  assign word_first = (word_q == 14'd0);
  assign word_last = (word_q == {cfg_q[7:2], 8'hFF});

  // Decision for this cycle

  logic       fail;
  logic [4:0] cause;
  logic       open;
  logic       seq_pop;
  logic       seq_restart;

  always_comb begin
    state_next = state_q;
    pop = 4'b0000;
    cause = 5'b00000;
    open = 1'b0;
    seq_pop = 1'b0;
    seq_restart = 1'b0;

    case (state_q)
      SEARCH: begin
        pop = head_valid & ~accepted;
        if (|accepted) begin
          open = 1'b1;
          state_next = ALIGN;
        end
      end

      // A failure pops every head, so the markers of the stopped lanes go
      // too and cannot open the failed sequence again.
      ALIGN: begin
        cause[CAUSE_RESET] = lane_reset;
        cause[CAUSE_TIMEOUT] = align_expired_q & ~all_accepted;
        if (|cause) begin
          pop = head_valid;
          state_next = SEARCH;
        end else begin
          pop = head_valid & ~accepted;
          if (all_accepted) begin
            state_next = LOCK;
          end
        end
      end

      LOCK: begin
        if (lane_reset) begin
          cause[CAUSE_RESET] = 1'b1;
          pop = head_valid;
          state_next = SEARCH;
        end else if (all_valid) begin
          pop = 4'b1111;

          // word 0 is the accepted markers themselves
          if (!word_first && all_accepted) begin
            cause[CAUSE_NEW] = 1'b1;
            open = 1'b1;
            seq_pop = 1'b1;
            seq_restart = 1'b1;
          end else if (!word_first && (any_lost || mismatch)) begin
            cause[CAUSE_LOST] = any_lost;
            cause[CAUSE_MISMATCH] = mismatch;
            state_next = SEARCH;
          end else begin
            seq_pop = 1'b1;
            if (word_last) begin
              state_next = SEARCH;
            end
          end
        end
      end

      default: begin
        state_next = SEARCH;
      end
    endcase
  end

  assign fail = |cause;

  // Sequence registers

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= SEARCH;
    end else begin
      state_q <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == SEARCH) begin
      align_count_q <= 5'd1;
      align_expired_q <= 1'b0;
    end else begin
      align_count_q <= align_count_q + 5'd1;
      align_expired_q <= (align_count_q == 5'(ALIGN_CYCLES - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == ALIGN) begin
      word_q <= 14'd0;
    end else if (seq_restart) begin
      word_q <= 14'd1;
    end else if (seq_pop) begin
      word_q <= word_q + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      cfg_q <= {cfg_thresh, cfg_noise, cfg_cand_m1, cfg_tx_m1};
    end
  end

  // Chain and control outputs

  always_ff @(posedge clk) begin
    if (reset) begin
      corr_valid <= 4'b0000;
      ctl_fail <= 1'b0;
      ctl_open <= 1'b0;
      ctl_pop <= 1'b0;
      ctl_last <= 1'b0;
    end else begin
      corr_valid <= pop;
      ctl_fail <= fail;
      ctl_open <= open;
      ctl_pop <= seq_pop;
      ctl_last <= seq_pop & ~seq_restart & word_last;
    end
    ctl_cause <= cause;
    ctl_word <= seq_restart ? 14'd0 : word_q;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_corr
    always_ff @(posedge clk) begin
      corr_word[lane] <= head_word[lane][23:0];
    end
  end

  assign ctl_cfg = cfg_q;

  // Status

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_up <= 4'b0000;
      seq_open <= 1'b0;
      seq_started <= 16'd0;
      seq_failed <= 1'b0;
    end else begin
      lane_up <= rd_up;
      seq_open <= (state_q != SEARCH);
      seq_started <= seq_started + 16'(ctl_open);
      seq_failed <= ctl_fail;
    end
  end

endmodule
