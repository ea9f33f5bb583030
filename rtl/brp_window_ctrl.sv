// Window, despread and peak-stream control shared by the four chains
//
// The deskew's control stream is delayed by the correlator latency, so each
// lockstep pop lines up with its correlator output. From it we write the
// second half of every unit into the window memory with the subfield's
// address rotation, run the despread reads of a subfield behind its unit 3
// writer, and time the despread and peak-search steps of every chain. The
// control half of the peak stream carries each finished candidate and, in
// sequence order, each failure.
module brp_window_ctrl (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   ctl_fail,
  input  logic [4:0]             ctl_cause,
  input  logic                   ctl_open,
  input  logic [43:0]            ctl_cfg,
  input  logic                   ctl_pop,
  input  logic [13:0]            ctl_word,
  input  logic                   ctl_last,

  output brp_pkg::chain_strobe_t strobe,

  output logic                   pk_valid,
  output logic [1:0]             pk_t,
  output logic [5:0]             pk_cand,
  output logic                   pk_last,
  output logic                   pk_fail,
  output logic [4:0]             pk_cause,
  output logic [7:0]             pk_drops,
  output logic [15:0]            pk_seq,
  output logic [43:0]            pk_cfg
);

  // The last delay stage is decoded into registered strobes, which then
  // meet the correlator output in the same cycle.
  localparam int STAGES = brp_pkg::CORR_LATENCY - 1;

  function automatic logic [6:0] rotate_right7(input logic [6:0] value, input logic [2:0] amount);
    logic [13:0] doubled;
    doubled = {value, value};
    return doubled[{1'b0, amount} +: 7];
  endfunction

  // 2r mod 7 for r = 0 to 6
  function automatic logic [2:0] double_mod7(input logic [2:0] count);
    return (count < 3'd4) ? {count[1:0], 1'b0} : {count[1:0], 1'b1};
  endfunction

  // Control stream delay
  typedef struct packed {
    logic [4:0]  cause;
    logic [43:0] cfg;
    logic [13:0] word;
    logic        last;
  } ctl_data_t;

  logic [STAGES-1:0] fail_pipe;
  logic [STAGES-1:0] open_pipe;
  logic [STAGES-1:0] pop_pipe;
  ctl_data_t         data_pipe [STAGES];

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_pipe <= '0;
      open_pipe <= '0;
      pop_pipe <= '0;
    end else begin
      fail_pipe <= {fail_pipe[STAGES-2:0], ctl_fail};
      open_pipe <= {open_pipe[STAGES-2:0], ctl_open};
      pop_pipe <= {pop_pipe[STAGES-2:0], ctl_pop};
    end
  end

  always_ff @(posedge clk) begin
    data_pipe[0] <= '{cause: ctl_cause, cfg: ctl_cfg, word: ctl_word, last: ctl_last};
    for (int stage = 1; stage < STAGES; stage++) begin
      data_pipe[stage] <= data_pipe[stage-1];
    end
  end

  logic        fail;
  logic        open;
  logic        pop;
  ctl_data_t   data;
  logic [7:0]  word_in_subfield;
  logic [5:0]  subfield;

  assign fail = fail_pipe[STAGES-1];
  assign open = open_pipe[STAGES-1];
  assign pop = pop_pipe[STAGES-1];
  assign data = data_pipe[STAGES-1];
  assign word_in_subfield = data.word[7:0];
  assign subfield = data.word[13:8];

  // Word decode
  logic subfield_start;
  logic subfield_end;
  logic window_write;
  logic unit3_write;
  logic despread_start;

  assign subfield_start = pop && (word_in_subfield == 8'd0);
  assign subfield_end = pop && (word_in_subfield == 8'd255);
  assign window_write = pop && word_in_subfield[5];
  assign unit3_write = pop && (word_in_subfield[7:5] == 3'b111);
  assign despread_start = pop && (word_in_subfield == 8'd224);

  // Sequence numbers and configuration
  logic [15:0] seq_count;
  logic [15:0] current_seq;
  logic [43:0] current_cfg;

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_count <= '0;
    end else if (open) begin
      seq_count <= seq_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      current_seq <= seq_count;
      current_cfg <= data.cfg;
    end
  end

  // Address rotation. A subfield cut short by a failure gives its rotation
  // back to the next subfield. Counting it would leave the next subfield
  // two rotations ahead of a despread still in flight, which overwrites
  // words that the despread has not read yet.
  logic       write_partial;
  logic       discard;
  logic [2:0] rotation_count;
  logic [2:0] rotation_now;
  logic [2:0] write_rotation;

  assign discard = fail && write_partial;
  assign rotation_now = discard ? write_rotation : rotation_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      rotation_count <= '0;
      write_partial <= 1'b0;
    end else begin
      if (subfield_start) begin
        rotation_count <= (rotation_now == 3'd6) ? 3'd0 : rotation_now + 3'd1;
        write_partial <= 1'b1;
      end else if (discard) begin
        rotation_count <= write_rotation;
        write_partial <= 1'b0;
      end else if (subfield_end) begin
        write_partial <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (subfield_start) begin
      write_rotation <= rotation_now;
    end
  end

  // Window writes
  logic       win_wen_q;
  logic [6:0] win_waddr_q;
  logic       win_sel_b_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      win_wen_q <= 1'b0;
    end else begin
      win_wen_q <= window_write;
    end
  end

  always_ff @(posedge clk) begin
    win_waddr_q <= rotate_right7({word_in_subfield[7:6], word_in_subfield[4:0]}, double_mod7(write_rotation));
    win_sel_b_q <= word_in_subfield[7];
  end

  // Despread context, loaded on the first unit 3 write
  logic        despread_active;
  logic        despread_partial;
  logic        despread_abort;
  logic [2:0]  despread_rotation;
  logic [6:0]  read_index;
  logic [5:0]  unit3_count;
  logic [5:0]  unit3_written;
  logic [5:0]  despread_cand;
  logic        despread_last;
  logic [15:0] despread_seq;
  logic [43:0] despread_cfg;

  assign despread_abort = fail && despread_partial;
  assign unit3_written = unit3_count + {5'd0, unit3_write};

  // Reads run one a cycle, and a pair starts only once unit 3 of that
  // pair is written in this cycle or earlier, so its unit 3 read comes at
  // least three cycles after the write.
  logic       read_issue;
  logic [6:0] read_index_now;
  logic [2:0] read_rotation_now;

  assign read_issue = despread_start
                   || (despread_active && !despread_abort
                       && ((read_index[1:0] != 2'd0) || (unit3_written > {1'b0, read_index[6:2]})));
  assign read_index_now = despread_start ? 7'd0 : read_index;
  assign read_rotation_now = despread_start ? write_rotation : despread_rotation;

  always_ff @(posedge clk) begin
    if (reset) begin
      despread_active <= 1'b0;
      despread_partial <= 1'b0;
    end else begin
      if (despread_start) begin
        despread_active <= 1'b1;
        despread_partial <= 1'b1;
      end else if (despread_abort) begin
        despread_active <= 1'b0;
        despread_partial <= 1'b0;
      end else begin
        if (read_issue && (read_index == 7'd127)) begin
          despread_active <= 1'b0;
        end
        if (subfield_end) begin
          despread_partial <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (despread_start) begin
      despread_rotation <= write_rotation;
      despread_cand <= subfield;
      despread_seq <= current_seq;
      despread_cfg <= current_cfg;
    end
    if (read_issue) begin
      read_index <= read_index_now + 7'd1;
    end
    if (despread_start) begin
      unit3_count <= 6'd1;
    end else if (unit3_write) begin
      unit3_count <= unit3_written;
    end
    if (subfield_end) begin
      despread_last <= data.last;
    end
  end

  // Read strobes
  logic       win_ren_q;
  logic [6:0] win_raddr_q;
  logic [1:0] read_unit_q;
  logic [4:0] read_pair_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      win_ren_q <= 1'b0;
    end else begin
      win_ren_q <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    win_raddr_q <= rotate_right7(read_index_now, double_mod7((read_rotation_now == 3'd6) ? 3'd0 : read_rotation_now + 3'd1));
    read_unit_q <= read_index_now[1:0];
    read_pair_q <= read_index_now[6:2];
  end

  // Despread step, with the read data
  logic       desp_valid_q;
  logic [1:0] desp_unit_q;
  logic [4:0] desp_pair_q;
  logic       pair_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      desp_valid_q <= 1'b0;
    end else begin
      desp_valid_q <= win_ren_q;
    end
  end

  always_ff @(posedge clk) begin
    desp_unit_q <= read_unit_q;
    desp_pair_q <= read_pair_q;
  end

  assign pair_done = desp_valid_q && (desp_unit_q == 2'd3);

  // Peak-search steps. A finished pair leaves the despread one transmit
  // chain a cycle, and each reaches the peak search three cycles later.
  logic [4:0] emit_pipe;
  logic [4:0] emit_pair_q;
  logic       peak_step_q;
  logic       peak_first_q;
  logic [4:0] peak_pair_q;
  logic [1:0] peak_t_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_pipe <= '0;
      peak_step_q <= 1'b0;
    end else begin
      emit_pipe <= {emit_pipe[3:0], pair_done};
      peak_step_q <= |emit_pipe[4:1];
    end
  end

  always_ff @(posedge clk) begin
    if (pair_done) begin
      emit_pair_q <= desp_pair_q;
    end
    if (emit_pipe[1]) begin
      peak_pair_q <= emit_pair_q;
      peak_first_q <= (emit_pair_q == 5'd0);
      peak_t_q <= 2'd0;
    end else begin
      peak_t_q <= peak_t_q + 2'd1;
    end
  end

  // Failure queue
  logic        fail_queued;
  logic        fail_send;
  logic        tail_busy;
  logic [15:0] fail_seq;
  logic [43:0] fail_cfg;
  logic [4:0]  fail_cause;
  logic [7:0]  fail_drops;

  assign tail_busy = despread_active || win_ren_q || desp_valid_q || (|emit_pipe) || peak_step_q;
  assign fail_send = fail_queued && !tail_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_queued <= 1'b0;
    end else if (fail) begin
      fail_queued <= 1'b1;
    end else if (fail_send) begin
      fail_queued <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fail) begin
      fail_seq <= current_seq;
      fail_cfg <= current_cfg;
      fail_cause <= data.cause;
      if (fail_queued && !fail_send) begin
        fail_drops <= (fail_drops == 8'd255) ? 8'd255 : fail_drops + 8'd1;
      end else begin
        fail_drops <= 8'd0;
      end
    end
  end

  // Peak stream
  always_ff @(posedge clk) begin
    if (reset) begin
      pk_valid <= 1'b0;
      pk_fail <= 1'b0;
    end else begin
      pk_valid <= peak_step_q && (peak_pair_q == 5'd31);
      pk_fail <= fail_send;
    end
  end

  always_ff @(posedge clk) begin
    pk_t <= peak_t_q;
    pk_cand <= despread_cand;
    pk_last <= despread_last;
    pk_cause <= fail_cause;
    pk_drops <= fail_drops;
    pk_seq <= fail_send ? fail_seq : despread_seq;
    pk_cfg <= fail_send ? fail_cfg : despread_cfg;
  end

  // Chain strobes
  assign strobe.win_wen = win_wen_q;
  assign strobe.win_waddr = win_waddr_q;
  assign strobe.win_sel_b = win_sel_b_q;
  assign strobe.win_ren = win_ren_q;
  assign strobe.win_raddr = win_raddr_q;
  assign strobe.desp_valid = desp_valid_q;
  assign strobe.desp_unit = desp_unit_q;
  assign strobe.peak_step = peak_step_q;
  assign strobe.peak_first = peak_first_q;
  assign strobe.peak_pair = peak_pair_q;

endmodule
