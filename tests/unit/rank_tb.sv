// Unit testbench for brp_bank_ctrl and brp_ranking
`timescale 1ns / 1ps

module rank_tb;

  localparam int WATCHDOG_CYCLES = 400000;

  logic clk = 1'b0;
  logic reset = 1'b1;


  always #0.5 clk = ~clk;

  // peak stream
  logic             pk_valid = 1'b0;
  logic [1:0]       pk_t = '0;
  logic [3:0][63:0] pk_word = '0;
  logic [5:0]       pk_cand = '0;
  logic             pk_last = 1'b0;
  logic             pk_fail = 1'b0;
  logic [4:0]       pk_cause = '0;
  logic [7:0]       pk_drops = '0;
  logic [15:0]      pk_seq = '0;
  logic [43:0]      pk_cfg = '0;

  logic             bk_valid;
  logic [1:0]       bk_t;
  logic [3:0][63:0] bk_word;
  logic [5:0]       bk_cand;
  logic             bk_last;
  logic             bk_fail;
  logic [4:0]       bk_cause;
  logic [7:0]       bk_drops;
  logic [15:0]      bk_seq;
  logic [43:0]      bk_cfg;

  logic             bank_rd_req = 1'b0;
  logic [1:0]       bank_rd_chain = '0;
  logic [7:0]       bank_rd_addr = '0;
  logic             bank_rd_ack;
  logic [63:0]      bank_rd_data;

  logic             list_valid;
  logic [15:0]      list_seq;
  logic [5:0]       list_status;
  logic [6:0]       list_ranked;
  logic [3:0]       list_count;
  logic [1:0]       list_tx_m1;
  logic [7:0]       list_drops;
  logic [7:0][20:0] list_entry;

  brp_bank_ctrl u_bank (
    .clk           (clk),
    .reset         (reset),
    .pk_valid      (pk_valid),
    .pk_t          (pk_t),
    .pk_word       (pk_word),
    .pk_cand       (pk_cand),
    .pk_last       (pk_last),
    .pk_fail       (pk_fail),
    .pk_cause      (pk_cause),
    .pk_drops      (pk_drops),
    .pk_seq        (pk_seq),
    .pk_cfg        (pk_cfg),
    .bk_valid      (bk_valid),
    .bk_t          (bk_t),
    .bk_word       (bk_word),
    .bk_cand       (bk_cand),
    .bk_last       (bk_last),
    .bk_fail       (bk_fail),
    .bk_cause      (bk_cause),
    .bk_drops      (bk_drops),
    .bk_seq        (bk_seq),
    .bk_cfg        (bk_cfg),
    .bank_rd_req   (bank_rd_req),
    .bank_rd_chain (bank_rd_chain),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rd_ack   (bank_rd_ack),
    .bank_rd_data  (bank_rd_data)
  );

  brp_ranking u_rank (
    .clk         (clk),
    .reset       (reset),
    .bk_valid    (bk_valid),
    .bk_t        (bk_t),
    .bk_word     (bk_word),
    .bk_cand     (bk_cand),
    .bk_last     (bk_last),
    .bk_fail     (bk_fail),
    .bk_cause    (bk_cause),
    .bk_drops    (bk_drops),
    .bk_seq      (bk_seq),
    .bk_cfg      (bk_cfg),
    .list_valid  (list_valid),
    .list_seq    (list_seq),
    .list_status (list_status),
    .list_ranked (list_ranked),
    .list_count  (list_count),
    .list_tx_m1  (list_tx_m1),
    .list_drops  (list_drops),
    .list_entry  (list_entry)
  );

  // Reference model
  typedef struct {
    int seq;
    int status;
    int ranked;
    int count;
    int tx_m1;
    int drops;
    int cand[8];
    int score[8];
    int stream[8];
  } list_t;

  list_t  expected[$];
  int     min_gap = 4;
  int     next_seq = 0;
  int     errors = 0;
  int     lists_checked = 0;
  int     reads_checked = 0;
  longint cycle = 0;
  longint last_word_cycle = 0;
  int     worst_latency = 0;
  int     ties = 0;
  int     below_threshold = 0;

  logic [63:0] shadow [4][256];
  bit          written [4][256];

  // Candidate under test: words[r][t]
  logic [63:0] words [4][4];
  logic [63:0] previous [4][4];
  bit          have_previous = 1'b0;

  function automatic longint tap_power(logic [31:0] tap);
    longint i_part;
    longint q_part;
    i_part = longint'($signed(tap[25:13]));
    q_part = longint'($signed(tap[12:0]));
    return i_part * i_part + q_part * q_part;
  endfunction

  function automatic int log_ref(longint x);
    int     e;
    longint f;
    if (x == 0) begin
      return 0;
    end
    e = 0;
    while ((x >> (e + 1)) != 0) begin
      e++;
    end
    if (e >= 6) begin
      f = (x >> (e - 6)) & 63;
    end else begin
      f = (x << (6 - e)) & 63;
    end
    return 64 * e + int'(f);
  endfunction

  // Score of the candidate in words[][], returned with its weakest stream
  function automatic void score_ref(int tx_m1, longint noise, output int score, output int stream);
    longint pair [4][4];
    longint num;
    longint den;
    int     stream_score;
    for (int r = 0; r < 4; r++) begin
      for (int t = 0; t < 4; t++) begin
        pair[r][t] = tap_power(words[r][t][31:0]) + tap_power(words[r][t][63:32]);
      end
    end
    score = 0;
    stream = 0;
    for (int s = 0; s <= tx_m1; s++) begin
      num = pair[s][s];
      den = noise;
      for (int t = 0; t <= tx_m1; t++) begin
        if (t != s) begin
          den += pair[s][t];
        end
      end
      stream_score = log_ref(num) - log_ref(den);
      if ((s == 0) || (stream_score < score)) begin
        score = stream_score;
        stream = s;
      end
    end
  endfunction

  function automatic logic [12:0] random_component(int level);
    int value;
    case (level)
      0: value = 0;
      1: value = $signed($urandom_range(0, 100)) - 50;
      2: value = $signed($urandom_range(0, 2000)) - 1000;
      3: value = $signed($urandom_range(0, 8191)) - 4096;
      default: value = ($urandom_range(0, 1) != 0) ? 4095 : -4096;
    endcase
    return 13'(value);
  endfunction

  // Random taps, strong on the diagonal so that scores spread around zero.
  // Mode 1 repeats the previous candidate, mode 2 drops the diagonal
  // weighting and mode 3 gives all-zero taps.
  task automatic make_candidate(int mode);
    int level;
    if ((mode == 1) && have_previous) begin
      words = previous;
      return;
    end
    if (mode == 3) begin
      for (int r = 0; r < 4; r++) begin
        for (int t = 0; t < 4; t++) begin
          words[r][t] = '0;
        end
      end
      return;
    end
    for (int r = 0; r < 4; r++) begin
      for (int t = 0; t < 4; t++) begin
        level = (r == t) ? $urandom_range(1, 4) : $urandom_range(0, 3);
        if (mode == 2) begin
          level = $urandom_range(0, 4);
        end
        for (int k = 0; k < 2; k++) begin
          words[r][t][32 * k +: 32] = {6'($urandom_range(0, 63)), random_component(level), random_component(level)};
        end
      end
    end
    previous = words;
    have_previous = 1'b1;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send_candidate(int seq_number, logic [43:0] cfg, int cand, bit last, int spread);
    for (int t = 0; t < 4; t++) begin
      pk_valid = 1'b1;
      pk_t = 2'(t);
      pk_cand = 6'(cand);
      pk_last = last;
      pk_seq = 16'(seq_number);
      pk_cfg = cfg;
      for (int r = 0; r < 4; r++) begin
        pk_word[r] = words[r][t];
        shadow[r][4 * cand + t] = words[r][t];
        written[r][4 * cand + t] = 1'b1;
      end
      @(negedge clk);
      pk_valid = 1'b0;
      pk_word = 'x;
      if (spread > 0) begin
        idle($urandom_range(0, spread));
      end
    end
    last_word_cycle = cycle;
  endtask

  task automatic send_fail(int seq_number, logic [43:0] cfg, int cause, int drops);
    pk_fail = 1'b1;
    pk_cause = 5'(cause);
    pk_drops = 8'(drops);
    pk_seq = 16'(seq_number);
    pk_cfg = cfg;
    @(negedge clk);
    pk_fail = 1'b0;
    last_word_cycle = cycle;
  endtask

  // One sequence: fail_after < 0 runs to the last candidate, otherwise the
  // sequence fails after that many candidates. Candidates are min_gap to gap
  // idle cycles apart. Below four cycles the read jobs queue up behind the
  // writes, which the bank controller holds for up to four jobs.
  task automatic run_sequence(int seq_number, int tx_m1, int count, int noise, int thresh, int fail_after, int gap, int mode);
    logic [43:0] cfg;
    list_t       list;
    int          score;
    int          stream;
    int          position;
    int          ranked;
    cfg = {12'(thresh), 24'(noise), 6'(count - 1), 2'(tx_m1)};
    list.seq = seq_number & 32'hFFFF;
    list.tx_m1 = tx_m1;
    list.count = 0;
    list.drops = 0;
    list.status = 0;
    for (int i = 0; i < 8; i++) begin
      list.cand[i] = 0;
      list.score[i] = 0;
      list.stream[i] = 0;
    end
    ranked = 0;
    for (int c = 0; c < count; c++) begin
      if (c == fail_after) begin
        break;
      end
      make_candidate(((mode != 3) && ($urandom_range(0, 4) == 0)) ? 1 : mode);
      score_ref(tx_m1, longint'(noise), score, stream);
      send_candidate(seq_number, cfg, c, (c == count - 1) && (fail_after < 0), ($urandom_range(0, 3) == 0) ? 2 : 0);
      ranked++;
      if (score < thresh) begin
        below_threshold++;
      end else begin
        for (int i = 0; i < list.count; i++) begin
          if (list.score[i] == score) begin
            ties++;
          end
        end
        position = 0;
        while ((position < list.count) && (list.score[position] >= score)) begin
          position++;
        end
        if (position < 8) begin
          for (int i = 7; i > position; i--) begin
            list.cand[i] = list.cand[i - 1];
            list.score[i] = list.score[i - 1];
            list.stream[i] = list.stream[i - 1];
          end
          list.cand[position] = c;
          list.score[position] = score;
          list.stream[position] = stream;
          if (list.count < 8) begin
            list.count++;
          end
        end
      end
      // A failure follows its last candidate at once, behind the read job.
      if ((c != count - 1) && (c + 1 != fail_after)) begin
        idle($urandom_range(min_gap, gap));
      end
    end
    if (fail_after >= 0) begin
      list.status = 1 + 2 * int'($urandom_range(1, 31));
      list.drops = $urandom_range(0, 255);
      list.count = 0;
      list.ranked = 0;
      for (int i = 0; i < 8; i++) begin
        list.cand[i] = 0;
        list.score[i] = 0;
        list.stream[i] = 0;
      end
      expected.push_back(list);
      send_fail(seq_number, cfg, list.status >> 1, list.drops);
    end else begin
      list.ranked = ranked;
      expected.push_back(list);
    end
    idle($urandom_range(min_gap, gap));
  endtask

  // One candidate, then failures of it and of the next sequences in
  // consecutive cycles, right behind its last write
  task automatic burst_after_candidate(int extra);
    logic [43:0] cfg;
    list_t       list;
    cfg = {12'd0, 24'd7, 6'd63, 2'd3};
    make_candidate(0);
    send_candidate(next_seq, cfg, 0, 1'b0, 0);
    for (int n = 0; n <= extra + 1; n++) begin
      list.seq = next_seq & 32'hFFFF;
      list.tx_m1 = 3;
      list.status = 1 + 2 * int'($urandom_range(1, 31));
      list.drops = $urandom_range(0, 255);
      list.count = 0;
      list.ranked = 0;
      for (int i = 0; i < 8; i++) begin
        list.cand[i] = 0;
        list.score[i] = 0;
        list.stream[i] = 0;
      end
      expected.push_back(list);
      send_fail(next_seq, cfg, list.status >> 1, list.drops);
      next_seq++;
    end
    idle(30);
  endtask

  // List checker
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset && list_valid) begin
      if (expected.size() == 0) begin
        $display("FAIL: unexpected list, sequence %0d", list_seq);
        errors++;
      end else begin
        check_list(expected.pop_front());
      end
      if (int'(cycle - last_word_cycle) > worst_latency) begin
        worst_latency = int'(cycle - last_word_cycle);
      end
    end
  end

  task automatic check_list(list_t list);
    bit    bad;
    int    entry_valid;
    int    entry_cand;
    int    entry_score;
    int    entry_stream;
    bad = 1'b0;
    bad |= int'(list_seq) != list.seq;
    bad |= int'(list_status) != list.status;
    bad |= int'(list_ranked) != list.ranked;
    bad |= int'(list_count) != list.count;
    bad |= int'(list_tx_m1) != list.tx_m1;
    bad |= int'(list_drops) != list.drops;
    for (int i = 0; i < 8; i++) begin
      entry_valid = int'(list_entry[i][20]);
      entry_cand = int'(list_entry[i][19:14]);
      entry_score = int'($signed(list_entry[i][13:2]));
      entry_stream = int'(list_entry[i][1:0]);
      if (i < list.count) begin
        bad |= (entry_valid != 1) || (entry_cand != list.cand[i]) || (entry_score != list.score[i]) || (entry_stream != list.stream[i]);
      end else begin
        bad |= list_entry[i] != '0;
      end
    end
    lists_checked++;
    if (bad) begin
      errors++;
      $display("FAIL: list of sequence %0d", list.seq);
      $display("  got      seq %0d status %02x ranked %0d count %0d tx_m1 %0d drops %0d", list_seq, list_status, list_ranked, list_count, list_tx_m1, list_drops);
      $display("  expected seq %0d status %02x ranked %0d count %0d tx_m1 %0d drops %0d", list.seq, list.status, list.ranked, list.count, list.tx_m1, list.drops);
      for (int i = 0; i < 8; i++) begin
        $display("  entry %0d got v%0d c%0d s%0d st%0d expected c%0d s%0d st%0d", i, list_entry[i][20], list_entry[i][19:14], $signed(list_entry[i][13:2]), list_entry[i][1:0], list.cand[i], list.score[i], list.stream[i]);
      end
    end
  endtask

  // Host readback alongside the pipeline
  // The request is a flop that drops at the edge of the acknowledge, as in
  // the host.
  bit readback_on = 1'b0;
  bit read_start = 1'b0;

  always @(posedge clk) begin
    if (bank_rd_ack) begin
      bank_rd_req <= 1'b0;
    end else if (read_start) begin
      bank_rd_req <= 1'b1;
    end
  end

  initial begin
    logic [63:0] old_word;
    int          wait_cycles;
    int          chain;
    int          addr;
    @(negedge reset);
    forever begin
      idle($urandom_range(0, 40));
      if (readback_on) begin
        chain = $urandom_range(0, 3);
        addr = $urandom_range(0, 255);
        old_word = shadow[chain][addr];
        bank_rd_chain = 2'(chain);
        bank_rd_addr = 8'(addr);
        read_start = 1'b1;
        @(negedge clk);
        read_start = 1'b0;
        wait_cycles = 0;
        // The test streams put candidates as close as four cycles apart, which
        // leaves the host no idle cycle for a whole sequence, so the bound is
        // far looser than at line rate.
        while (!bank_rd_ack) begin
          wait_cycles++;
          if (wait_cycles > 2000) begin
            break;
          end
          @(negedge clk);
        end
        if (!bank_rd_ack) begin
          $display("FAIL: bank read of chain %0d word %0d not answered", chain, addr);
          errors++;
        end else if (written[chain][addr] && ($isunknown(bank_rd_data) || ((bank_rd_data != old_word) && (bank_rd_data != shadow[chain][addr])))) begin
          $display("FAIL: bank read of chain %0d word %0d returned %h", chain, addr, bank_rd_data);
          errors++;
        end
        reads_checked++;
        @(negedge clk);
      end
    end
  end

  // No control output is unknown after reset, nor a list field with list_valid
  always @(posedge clk) begin
    if (!reset && $isunknown({bk_valid, bk_fail, list_valid, bank_rd_ack})) begin
      $display("FAIL: unknown control output");
      errors++;
    end
    if (!reset && list_valid && $isunknown({list_seq, list_status, list_ranked, list_count, list_tx_m1, list_drops, list_entry})) begin
      $display("FAIL: unknown list field");
      errors++;
    end
  end

  // Read acknowledges only answer a request
  always @(posedge clk) begin
    if (!reset && bank_rd_ack && !bank_rd_req) begin
      $display("FAIL: bank_rd_ack without a request");
      errors++;
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // Tests

  task automatic drain();
    int cycles;
    cycles = 0;
    while ((expected.size() != 0) && (cycles < 2000)) begin
      @(negedge clk);
      cycles++;
    end
    if (expected.size() != 0) begin
      $display("FAIL: %0d lists missing", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  initial begin
    idle(5);
    reset = 1'b0;
    idle(5);

    // one candidate, every transmit count, listed and below the threshold
    for (int tx = 0; tx < 4; tx++) begin
      run_sequence(next_seq++, tx, 1, 1000, -2048, -1, 20, 0);
      run_sequence(next_seq++, tx, 1, 0, 2047, -1, 20, 0);
      drain();
    end

    // 64 candidates at every transmit count with random thresholds and noise
    readback_on = 1'b1;
    for (int tx = 0; tx < 4; tx++) begin
      run_sequence(next_seq++, tx, 64, $urandom_range(0, 1 << 20), $signed($urandom_range(0, 1200)) - 600, -1, 30, 0);
      drain();
    end

    // equal scores: repeated channels, zero noise, full range taps
    run_sequence(next_seq++, 0, 64, 0, -2048, -1, 12, 1);
    run_sequence(next_seq++, 3, 64, 0, -2048, -1, 12, 2);
    run_sequence(next_seq++, 1, 40, 32'hFFFFFF, -2048, -1, 12, 2);
    drain();

    // failures: mid-sequence, at once, after the last candidate, back to back
    run_sequence(next_seq++, 3, 20, 500, -300, 7, 12, 0);
    run_sequence(next_seq++, 2, 20, 500, -300, 0, 12, 0);
    run_sequence(next_seq++, 3, 10, 500, -300, -1, 4, 0);
    run_sequence(next_seq++, 1, 10, 500, -300, 0, 4, 0);
    run_sequence(next_seq++, 3, 5, 500, -300, 4, 4, 0);
    run_sequence(next_seq++, 0, 8, 500, -300, -1, 4, 0);
    drain();

    // score equal to the threshold: zero taps, no noise, one stream
    run_sequence(next_seq++, 0, 3, 0, 0, -1, 8, 3);
    run_sequence(next_seq++, 0, 2, 0, 1, -1, 8, 3);
    drain();

    // writes meeting queued reads, then a failure behind them
    min_gap = 1;
    run_sequence(next_seq++, 3, 3, 100, -2048, -1, 2, 0);
    idle(30);
    run_sequence(next_seq++, 2, 3, 100, -2048, 2, 2, 0);
    idle(30);
    run_sequence(next_seq++, 3, 2, 100, -2048, -1, 1, 0);
    drain();
    min_gap = 4;

    // a failure in every cycle behind a read job, the deepest job queue
    for (int n = 0; n < 3; n++) begin
      burst_after_candidate(n);
    end
    drain();

    // random sequences with short gaps
    for (int n = 0; n < 60; n++) begin
      run_sequence(next_seq++, $urandom_range(0, 3), $urandom_range(1, 64), $urandom_range(0, 1 << $urandom_range(0, 23)), $signed($urandom_range(0, 1600)) - 800, ($urandom_range(0, 5) == 0) ? $urandom_range(0, 10) : -1, $urandom_range(4, 16), $urandom_range(0, 2));
    end
    drain();
    readback_on = 1'b0;
    idle(50);

    $display("rank_tb: %0d lists, %0d bank reads, %0d ties, %0d candidates below the threshold", lists_checked, reads_checked, ties, below_threshold);
    $display("rank_tb: worst latency %0d cycles from the last peak event to list_valid", worst_latency);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
