// Unit testbench for brp_deskew
`timescale 1ns / 1ps

module deskew_tb;

  localparam real LANE_RATIO = 1.1364;
  localparam int QUEUE_DEPTH = 1 << 16;
  localparam int STREAM_DEPTH = 1 << 14;
  localparam int WATCHDOG_CYCLES = 2000000;

  int errors = 0;
  int seed = 1;

  logic clk = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design under test

  logic [3:0]       head_valid;
  logic [3:0]       head_ready = '0;
  logic [3:0][25:0] head_word = '0;
  logic [3:0]       pop;
  logic [3:0]       rd_up = '0;
  logic [3:0]       rd_reset;
  logic [3:0]       lane_reset = '0;
  logic [1:0]       cfg_tx_m1 = 2'd3;
  logic [5:0]       cfg_cand_m1 = 6'd0;
  logic [23:0]      cfg_noise = 24'd0;
  logic [11:0]      cfg_thresh = 12'h800;
  logic [3:0]       corr_valid;
  logic [3:0][23:0] corr_word;
  logic             ctl_fail;
  logic [4:0]       ctl_cause;
  logic             ctl_open;
  logic [43:0]      ctl_cfg;
  logic             ctl_pop;
  logic [13:0]      ctl_word;
  logic             ctl_last;
  logic [3:0]       lane_up;
  logic             seq_open;
  logic [15:0]      seq_started;
  logic             seq_failed;

  // As in the top level, the core reset also resets every read side, and
  // a lane in reset shows no head.
  assign rd_reset = lane_reset | {4{reset}};
  assign head_valid = head_ready & ~rd_reset;

  brp_deskew dut (
    .clk         (clk),
    .reset       (reset),
    .head_valid  (head_valid),
    .head_word   (head_word),
    .pop         (pop),
    .rd_up       (rd_up),
    .rd_reset    (rd_reset),
    .cfg_tx_m1   (cfg_tx_m1),
    .cfg_cand_m1 (cfg_cand_m1),
    .cfg_noise   (cfg_noise),
    .cfg_thresh  (cfg_thresh),
    .corr_valid  (corr_valid),
    .corr_word   (corr_word),
    .ctl_fail    (ctl_fail),
    .ctl_cause   (ctl_cause),
    .ctl_open    (ctl_open),
    .ctl_cfg     (ctl_cfg),
    .ctl_pop     (ctl_pop),
    .ctl_word    (ctl_word),
    .ctl_last    (ctl_last),
    .lane_up     (lane_up),
    .seq_open    (seq_open),
    .seq_started (seq_started),
    .seq_failed  (seq_failed)
  );

  // Lane models

  // Each lane is a queue of words with the core cycle at which each one
  // reaches the head register, standing in for the read side of the lane
  // ingress. Data bits hold the lane number and a running count, so every
  // word is unique. A read-side reset empties the queue of words that have
  // arrived, and the side comes up two cycles after its reset ends.
  logic [25:0] queue_word [4][QUEUE_DEPTH];
  bit          count_marker [4][QUEUE_DEPTH];
  int          queue_time [4][QUEUE_DEPTH];
  int          queue_head [4];
  int          queue_tail [4];
  int          lane_count [4];
  int          up_delay [4];

  // words popped, waiting for their corr_word a cycle later
  logic [3:0]       popped_valid = '0;
  logic [3:0][23:0] popped_data;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      queue_head[lane] = 0;
      queue_tail[lane] = 0;
      lane_count[lane] = 0;
      up_delay[lane] = 0;
    end
  end

  function automatic bit word_ready(int lane, int now);
    return (queue_head[lane] < queue_tail[lane]) && (queue_time[lane][queue_head[lane]] <= now);
  endfunction

  always @(posedge clk) begin
    // corr stream: every popped word, in order, one cycle later
    for (int lane = 0; lane < 4; lane++) begin
      if (cycle < 2) begin
        break;
      end
      if (corr_valid[lane] != popped_valid[lane]) begin
        $display("FAIL: cycle %0d lane %0d corr_valid %0b, expected %0b", cycle, lane, corr_valid[lane], popped_valid[lane]);
        errors++;
      end else if (corr_valid[lane] && (corr_word[lane] != popped_data[lane])) begin
        $display("FAIL: cycle %0d lane %0d corr_word %h, expected %h", cycle, lane, corr_word[lane], popped_data[lane]);
        errors++;
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      popped_valid[lane] = 1'b0;
      if (pop[lane]) begin
        if (!head_valid[lane]) begin
          $display("FAIL: cycle %0d pop of lane %0d with no head", cycle, lane);
          errors++;
        end else begin
          popped_valid[lane] = 1'b1;
          popped_data[lane] = head_word[lane][23:0];
          queue_head[lane]++;
        end
      end

      if (rd_reset[lane]) begin
        while (word_ready(lane, cycle + 1)) begin
          queue_head[lane]++;
        end
        up_delay[lane] = 2;
      end else if (up_delay[lane] > 0) begin
        up_delay[lane]--;
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      rd_up[lane] <= !rd_reset[lane] && (up_delay[lane] == 0);
      head_ready[lane] <= word_ready(lane, cycle + 1);
      head_word[lane] <= queue_word[lane][queue_head[lane]];
    end
  end

  // Streams

  // A stream is the same word layout on all four lanes, with markers and
  // lost flags per word and lane. Lane N receives it delay[N] cycles late,
  // one word every LANE_RATIO cycles.
  bit [3:0] stream_marker [STREAM_DEPTH];
  bit [3:0] stream_lost [STREAM_DEPTH];
  int       stream_length;
  int       stream_delay [4];
  int       stream_bubble_from;
  int       stream_bubble_percent;

  task automatic stream_clear(int length);
    stream_length = length;
    for (int position = 0; position < length; position++) begin
      stream_marker[position] = 4'b0000;
      stream_lost[position] = 4'b0000;
    end
    for (int lane = 0; lane < 4; lane++) begin
      stream_delay[lane] = 0;
    end
    stream_bubble_from = length;
    stream_bubble_percent = 0;
  endtask

  // Word-skewed lanes: delay[N] in whole lane words
  task automatic stream_skew(int lane, int words);
    stream_delay[lane] = int'($floor(words * LANE_RATIO));
  endtask

  // From stream_bubble_from on, each lane also stalls on its own now and
  // then, as a lane whose valid drops for a few clocks.
  task automatic stream_send(int start);
    for (int lane = 0; lane < 4; lane++) begin
      int bubbles;
      bubbles = 0;
      for (int position = 0; position < stream_length; position++) begin
        int slot;
        if ((position >= stream_bubble_from) && ($urandom_range(0, 99) < stream_bubble_percent)) begin
          bubbles += $urandom_range(1, 3);
        end
        slot = queue_tail[lane];
        queue_word[lane][slot] = {stream_lost[position][lane], stream_marker[position][lane], 2'(lane), 22'(lane_count[lane])};
        queue_time[lane][slot] = start + stream_delay[lane] + int'($floor(position * LANE_RATIO)) + bubbles;
        count_marker[lane][lane_count[lane]] = stream_marker[position][lane];
        queue_tail[lane]++;
        lane_count[lane]++;
      end
    end
  endtask

  // Event log

  // Each scenario is checked as a line of events: On (a sequence of N
  // candidates opens), Pk (k lockstep words), L (the last of them), and
  // F:cause. Lockstep words are also checked for alignment as they pop.
  string observed = "";
  int    pop_count = 0;
  int    marker_index [4];
  int    opens = 0;
  int    opens_since_reset = 0;
  int    fails = 0;
  int    fail_pulses = 0;

  function automatic string cause_name(logic [4:0] cause);
    string names [5] = '{"timeout", "mismatch", "lost", "reset", "new"};
    string text;
    text = "";
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (cause[bit_index]) begin
        text = (text == "") ? names[bit_index] : {text, "+", names[bit_index]};
      end
    end
    return text;
  endfunction

  always @(posedge clk) begin
    if (!reset) begin
      if (seq_failed) begin
        fail_pulses++;
      end
      if (ctl_fail) begin
        fails++;
        if (pop_count > 0) begin
          observed = {observed, $sformatf(" P%0d", pop_count)};
        end
        pop_count = 0;
        observed = {observed, " F:", cause_name(ctl_cause)};
      end
      if (ctl_open) begin
        opens++;
        opens_since_reset++;
        observed = {observed, $sformatf(" O%0d", int'(ctl_cfg[7:2]) + 1)};
      end
      if (ctl_pop) begin
        check_lockstep();
        pop_count++;
        if (ctl_last) begin
          observed = {observed, $sformatf(" P%0d L", pop_count)};
          pop_count = 0;
        end
      end else if (ctl_last) begin
        $display("FAIL: cycle %0d ctl_last without ctl_pop", cycle);
        errors++;
      end
    end
  end

  task automatic check_lockstep();
    if (corr_valid != 4'b1111) begin
      $display("FAIL: cycle %0d lockstep word not popped on every lane", cycle);
      errors++;
    end
    if (ctl_word != 14'(pop_count)) begin
      $display("FAIL: cycle %0d ctl_word %0d, expected %0d", cycle, ctl_word, pop_count);
      errors++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (pop_count == 0) begin
        marker_index[lane] = int'(corr_word[lane][21:0]);
        if (!count_marker[lane][marker_index[lane]]) begin
          $display("FAIL: cycle %0d word 0 of lane %0d is not a marker", cycle, lane);
          errors++;
        end
      end else if (int'(corr_word[lane][21:0]) != marker_index[lane] + pop_count) begin
        $display("FAIL: cycle %0d word %0d of lane %0d is %0d words after its marker",
                 cycle, pop_count, lane, int'(corr_word[lane][21:0]) - marker_index[lane]);
        errors++;
      end
    end
  endtask

  // Search pops every word that is not an accepted marker
  always @(posedge clk) begin
    if (!reset && (dut.state_q != 2'd2)) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (head_valid[lane] && !head_word[lane][24] && !pop[lane]) begin
          $display("FAIL: cycle %0d lane %0d holds a word that is not a marker", cycle, lane);
          errors++;
        end
      end
    end
  end

  // Scenario helpers

  // P* in the expected line matches any number of lockstep words
  function automatic bit events_match(string seen, string expected);
    int seen_index;
    int expected_index;
    seen_index = 0;
    expected_index = 0;
    while ((seen_index < seen.len()) && (expected_index < expected.len())) begin
      if ((expected.getc(expected_index) == "*") && (expected_index > 0) && (expected.getc(expected_index - 1) == "P")) begin
        while ((seen_index < seen.len()) && (seen.getc(seen_index) >= "0") && (seen.getc(seen_index) <= "9")) begin
          seen_index++;
        end
        expected_index++;
      end else if (seen.getc(seen_index) == expected.getc(expected_index)) begin
        seen_index++;
        expected_index++;
      end else begin
        return 1'b0;
      end
    end
    return (seen_index == seen.len()) && (expected_index == expected.len());
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  // Runs until every queued word has been popped and the deskew is back in
  // search, then compares the event line.
  task automatic finish_scenario(string name, string expected);
    int idle;
    idle = 0;
    while (idle < 40) begin
      cycles(1);
      idle++;
      for (int lane = 0; lane < 4; lane++) begin
        if (queue_head[lane] < queue_tail[lane]) begin
          idle = 0;
        end
      end
      if (cycle > WATCHDOG_CYCLES) begin
        break;
      end
    end
    if (pop_count > 0) begin
      observed = {observed, $sformatf(" P%0d", pop_count)};
      pop_count = 0;
    end
    if (!events_match(observed, {" ", expected})) begin
      $display("FAIL: %s: events%s, expected %s", name, observed, expected);
      errors++;
    end else begin
      $display("deskew_tb: %-28s %s", name, expected);
    end
    observed = "";
  endtask

  task automatic core_reset();
    reset = 1'b1;
    cycles(6);
    for (int lane = 0; lane < 4; lane++) begin
      queue_head[lane] = queue_tail[lane];
    end
    reset = 1'b0;
    opens_since_reset = 0;
    cycles(4);
  endtask

  // History words before a marker, the marker, and 256 N - 1 more words
  localparam int HISTORY = 40;


  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("deskew_tb: seed %0d", seed);

    reset = 1'b1;
    cycles(8);
    reset = 1'b0;
    cycles(4);
    if (lane_up != 4'b1111) begin
      $display("FAIL: lane_up %b after reset", lane_up);
      errors++;
    end

    // Aligned sequences, lane skew of 0 to 12 words
    for (int trial = 0; trial < 24; trial++) begin
      int count;
      count = (trial < 20) ? 1 : 2;
      cfg_cand_m1 = 6'(count - 1);
      stream_clear(HISTORY + 256 * count + 8);
      stream_marker[HISTORY] = 4'b1111;
      for (int lane = 0; lane < 4; lane++) begin
        if (trial < 4) begin
          stream_skew(lane, (lane == trial) ? 12 : 0);
        end else if (trial < 8) begin
          stream_skew(lane, (lane == trial - 4) ? 0 : 12);
        end else begin
          stream_skew(lane, $urandom_range(0, 12));
        end
      end
      stream_send(cycle + 2);
      finish_scenario($sformatf("skew, trial %0d", trial), $sformatf("O%0d P%0d L", count, 256 * count));
    end

    // Random skew, length and gaps, with stalls inside the sequence
    for (int trial = 0; trial < 12; trial++) begin
      int count;
      int history;
      count = $urandom_range(1, 3);
      history = $urandom_range(32, 140);
      cfg_cand_m1 = 6'(count - 1);
      stream_clear(history + 256 * count + $urandom_range(0, 30));
      stream_marker[history] = 4'b1111;
      stream_bubble_from = history + 1;
      stream_bubble_percent = $urandom_range(1, 10);
      for (int lane = 0; lane < 4; lane++) begin
        stream_skew(lane, $urandom_range(0, 12));
      end
      stream_send(cycle + $urandom_range(2, 40));
      finish_scenario($sformatf("stalls, trial %0d", trial), $sformatf("O%0d P%0d L", count, 256 * count));
    end

    // Back-to-back sequences with no words between them
    cfg_cand_m1 = 6'd1;
    stream_clear(HISTORY + 3 * 512 + 4);
    stream_marker[HISTORY] = 4'b1111;
    stream_marker[HISTORY + 512] = 4'b1111;
    stream_marker[HISTORY + 1024] = 4'b1111;
    stream_skew(1, 7);
    stream_skew(3, 12);
    stream_send(cycle + 2);
    finish_scenario("back to back", "O2 P512 L O2 P512 L O2 P512 L");

    // Alignment timeout: lane 3 lacks its marker, then a clean sequence
    cfg_cand_m1 = 6'd0;
    stream_clear(HISTORY + 2 * 256 + 8);
    stream_marker[HISTORY] = 4'b0111;
    stream_marker[HISTORY + 256] = 4'b1111;
    stream_send(cycle + 2);
    finish_scenario("missing marker", "O1 F:timeout O1 P256 L");

    // The last lane stops 20 cycles after the first (in time) or 21 (late)
    for (int late = 20; late <= 21; late++) begin
      stream_clear(HISTORY + 256 + 8);
      stream_marker[HISTORY] = 4'b1111;
      stream_delay[2] = late;
      stream_send(cycle + 2);
      finish_scenario($sformatf("last lane %0d cycles late", late), (late == 20) ? "O1 P256 L" : "O1 F:timeout O1 F:timeout");
    end

    // Marker 13 and 20 words late on one lane
    stream_clear(HISTORY + 2 * 256 + 30);
    stream_marker[HISTORY] = 4'b1111;
    stream_marker[HISTORY + 256 + 20] = 4'b1111;
    stream_skew(0, 13);
    stream_send(cycle + 2);
    finish_scenario("marker 13 words late", "O1 P256 L O1 P256 L");
    // The late marker opens a sequence of its own, which times out too.
    stream_clear(HISTORY + 256 + 30);
    stream_marker[HISTORY] = 4'b1111;
    stream_skew(1, 20);
    stream_send(cycle + 2);
    finish_scenario("marker 20 words late", "O1 F:timeout O1 F:timeout");
    stream_clear(HISTORY + 256 + 8);
    stream_marker[HISTORY] = 4'b1111;
    stream_send(cycle + 2);
    finish_scenario("clean after late marker", "O1 P256 L");

    // Marker mismatch inside the sequence, then a clean sequence
    cfg_cand_m1 = 6'd1;
    stream_clear(HISTORY + 2 * 512 + 8);
    stream_marker[HISTORY] = 4'b1111;
    stream_marker[HISTORY + 300] = 4'b0010;
    stream_marker[HISTORY + 512] = 4'b1111;
    stream_skew(2, 5);
    stream_send(cycle + 2);
    finish_scenario("marker mismatch", "O2 P300 F:mismatch O2 P512 L");

    // A marker slipped by one word on one lane in subfield 1
    stream_clear(HISTORY + 2 * 512 + 8);
    stream_marker[HISTORY] = 4'b1111;
    stream_marker[HISTORY + 256] = 4'b1011;
    stream_marker[HISTORY + 257] = 4'b0100;
    stream_marker[HISTORY + 512] = 4'b1111;
    stream_send(cycle + 2);
    finish_scenario("marker slip", "O2 P256 F:mismatch O2 F:timeout O2 P512 L");

    // Lost flag in lockstep, on one lane and on a marker word
    stream_clear(HISTORY + 2 * 512 + 8);
    stream_marker[HISTORY] = 4'b1111;
    stream_lost[HISTORY + 77] = 4'b0100;
    stream_marker[HISTORY + 512] = 4'b1111;
    stream_send(cycle + 2);
    finish_scenario("lost word", "O2 P77 F:lost O2 P512 L");

    stream_clear(HISTORY + 2 * 512 + 8);
    stream_marker[HISTORY] = 4'b1111;
    stream_marker[HISTORY + 200] = 4'b0011;
    stream_lost[HISTORY + 200] = 4'b1000;
    stream_marker[HISTORY + 512] = 4'b1111;
    stream_send(cycle + 2);
    finish_scenario("lost word and mismatch", "O2 P200 F:mismatch+lost O2 P512 L");

    // New-sequence marker before the count completes; the new sequence
    // takes the configuration present when it opens
    cfg_cand_m1 = 6'd3;
    stream_clear(HISTORY + 600 + 512 + 8);
    stream_marker[HISTORY] = 4'b1111;
    stream_marker[HISTORY + 600] = 4'b1111;
    stream_skew(0, 3);
    stream_send(cycle + 2);
    cycles(HISTORY + 100);
    cfg_cand_m1 = 6'd1;
    finish_scenario("new sequence marker", "O4 P600 F:new O2 P512 L");

    // History: markers need 32 words since reset or a lost word
    core_reset();
    cfg_cand_m1 = 6'd0;
    stream_clear(31 + 256 + 256 + 8);
    stream_marker[31] = 4'b1111;
    stream_marker[31 + 256] = 4'b1111;
    stream_send(cycle + 2);
    finish_scenario("31 words after reset", "O1 P256 L");

    core_reset();
    stream_clear(32 + 256 + 8);
    stream_marker[32] = 4'b1111;
    stream_send(cycle + 2);
    finish_scenario("32 words after reset", "O1 P256 L");

    stream_clear(HISTORY + 256 + 8);
    stream_lost[HISTORY - 31] = 4'b0100;
    stream_marker[HISTORY] = 4'b1111;
    stream_send(cycle + 2);
    finish_scenario("31 words after a lost word", "O1 F:timeout");

    stream_clear(HISTORY + 256 + 8);
    stream_lost[HISTORY - 32] = 4'b0100;
    stream_marker[HISTORY] = 4'b1111;
    stream_send(cycle + 2);
    finish_scenario("32 words after a lost word", "O1 P256 L");

    // Lane reset in lockstep, in alignment and in search
    cfg_cand_m1 = 6'd1;
    stream_clear(HISTORY + 2 * 512 + 8);
    stream_marker[HISTORY] = 4'b1111;
    stream_marker[HISTORY + 512] = 4'b1111;
    stream_send(cycle + 2);
    cycles(int'((HISTORY + 100) * LANE_RATIO));
    lane_reset[2] = 1'b1;
    cycles(14);
    lane_reset[2] = 1'b0;
    finish_scenario("lane reset in lockstep", "O2 P* F:reset O2 P512 L");

    stream_clear(HISTORY + 256 + 8);
    stream_marker[HISTORY] = 4'b1111;
    stream_delay[3] = 15;
    stream_send(cycle + 2);
    cycles(int'(HISTORY * LANE_RATIO) + 8);
    lane_reset[3] = 1'b1;
    cycles(14);
    lane_reset[3] = 1'b0;
    finish_scenario("lane reset in alignment", "O2 F:reset");

    stream_clear(HISTORY + 512 + 8);
    stream_marker[HISTORY] = 4'b1111;
    stream_send(cycle + 2);
    cycles(10);
    lane_reset[0] = 1'b1;
    cycles(14);
    lane_reset[0] = 1'b0;
    finish_scenario("lane reset in search", "O2 F:timeout");

    // Configuration that changes at the edge that captures it belongs to
    // the next sequence
    cfg_cand_m1 = 6'd0;
    stream_clear(HISTORY + 256 + 768 + 8);
    stream_marker[HISTORY] = 4'b1111;
    stream_marker[HISTORY + 256] = 4'b1111;
    stream_send(cycle + 2);
    wait (dut.open);
    @(posedge clk);
    #0.1;
    cfg_cand_m1 = 6'd2;
    cfg_noise = 24'h123456;
    finish_scenario("configuration at open", "O1 P256 L O3 P768 L");

    // Status outputs
    if (seq_started != 16'(opens_since_reset)) begin
      $display("FAIL: seq_started %0d, %0d sequences opened", seq_started, opens_since_reset);
      errors++;
    end
    if (fail_pulses != fails) begin
      $display("FAIL: %0d seq_failed pulses, %0d failures", fail_pulses, fails);
      errors++;
    end
    if (seq_open) begin
      $display("FAIL: seq_open set with no sequence open");
      errors++;
    end

    $display("deskew_tb: %0d sequences opened, %0d failed", opens, fails);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

endmodule
