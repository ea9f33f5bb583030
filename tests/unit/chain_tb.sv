// Unit testbench of the shared window control and the chain datapath
`timescale 1ns/1ps

// Model integers are wider than the values they hold, and the monitors
// work on locals with blocking assignments. The clock, the reset and the
// driver's flags start from declared values, so that no process sees them
// unset at time zero.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module chain_tb;

  parameter int CORR_WIDTH = 10;

  localparam int W           = CORR_WIDTH;
  localparam int CHAINS      = 2;
  localparam int MAX_SAMPLES = 16384;
  localparam int WATCHDOG_NS = 200000;

  // Cause bits of the control stream
  localparam logic [4:0] CAUSE_TIMEOUT  = 5'b00001;
  localparam logic [4:0] CAUSE_MISMATCH = 5'b00010;
  localparam logic [4:0] CAUSE_LOST     = 5'b00100;
  localparam logic [4:0] CAUSE_RESET    = 5'b01000;
  localparam logic [4:0] CAUSE_NEW      = 5'b10000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // Device under test
  logic [CHAINS-1:0] corr_valid;
  logic [23:0]       corr_word [CHAINS];
  logic              ctl_fail;
  logic [4:0]        ctl_cause;
  logic              ctl_open;
  logic [43:0]       ctl_cfg;
  logic              ctl_pop;
  logic [13:0]       ctl_word;
  logic              ctl_last;

  brp_pkg::chain_strobe_t strobe;

  logic        pk_valid;
  logic [1:0]  pk_t;
  logic [5:0]  pk_cand;
  logic        pk_last;
  logic        pk_fail;
  logic [4:0]  pk_cause;
  logic [7:0]  pk_drops;
  logic [15:0] pk_seq;
  logic [43:0] pk_cfg;
  logic [63:0] pk_word [CHAINS];

  brp_window_ctrl u_ctrl (
    .clk       (clk),
    .reset     (reset),
    .ctl_fail  (ctl_fail),
    .ctl_cause (ctl_cause),
    .ctl_open  (ctl_open),
    .ctl_cfg   (ctl_cfg),
    .ctl_pop   (ctl_pop),
    .ctl_word  (ctl_word),
    .ctl_last  (ctl_last),
    .strobe    (strobe),
    .pk_valid  (pk_valid),
    .pk_t      (pk_t),
    .pk_cand   (pk_cand),
    .pk_last   (pk_last),
    .pk_fail   (pk_fail),
    .pk_cause  (pk_cause),
    .pk_drops  (pk_drops),
    .pk_seq    (pk_seq),
    .pk_cfg    (pk_cfg)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    brp_chain_datapath #(
      .CORR_WIDTH (CORR_WIDTH)
    ) u_chain (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .corr_valid (corr_valid[chain]),
      .corr_word  (corr_word[chain]),
      .strobe     (strobe),
      .pk_word    (pk_word[chain])
    );
  end

  // Error reporting
  int errors = 0;
  int correlator_checks = 0;
  int event_checks = 0;
  int saturated_taps = 0;

  function automatic void report_error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Correlator model, one sample at a time
  int ref_a [CHAINS][2][8][MAX_SAMPLES];
  int ref_b [CHAINS][2][8][MAX_SAMPLES];
  int sample_count [CHAINS];

  function automatic int stage_delay(input int stage);
    case (stage)
      1: return 1;
      2: return 8;
      3: return 2;
      4: return 4;
      5: return 16;
      6: return 32;
      default: return 64;
    endcase
  endfunction

  function automatic int stage_weight(input int stage);
    return (stage == 5) ? 1 : -1;
  endfunction

  function automatic void push_sample(input int chain, input int value_i, input int value_q);
    int n;
    int value;
    int delayed;
    int term;
    int sum;
    int difference;
    n = sample_count[chain];
    if (n >= MAX_SAMPLES) begin
      $fatal(1, "FAIL: sample store full");
    end
    for (int part = 0; part < 2; part++) begin
      value = (part == 0) ? value_i : value_q;
      ref_a[chain][part][0][n] = value;
      ref_b[chain][part][0][n] = value;
      for (int stage = 1; stage <= 7; stage++) begin
        delayed = (n >= stage_delay(stage)) ? ref_a[chain][part][stage-1][n-stage_delay(stage)] : 0;
        term = stage_weight(stage) * delayed;
        sum = term + ref_b[chain][part][stage-1][n];
        difference = term - ref_b[chain][part][stage-1][n];
        if (6 + stage > W) begin
          sum = sum >>> 1;
          difference = difference >>> 1;
        end
        ref_a[chain][part][stage][n] = sum;
        ref_b[chain][part][stage][n] = difference;
      end
    end
    sample_count[chain] = n + 1;
  endfunction

  // Golay chips from the impulse response of the same recursion, unscaled
  int golay_a [128];
  int golay_b [128];

  function automatic void build_golay();
    int impulse_a [8][256];
    int impulse_b [8][256];
    int delayed;
    for (int n = 0; n < 256; n++) begin
      impulse_a[0][n] = (n == 0) ? 1 : 0;
      impulse_b[0][n] = (n == 0) ? 1 : 0;
      for (int stage = 1; stage <= 7; stage++) begin
        delayed = (n >= stage_delay(stage)) ? impulse_a[stage-1][n-stage_delay(stage)] : 0;
        impulse_a[stage][n] = stage_weight(stage) * delayed + impulse_b[stage-1][n];
        impulse_b[stage][n] = stage_weight(stage) * delayed - impulse_b[stage-1][n];
      end
    end
    for (int chip = 0; chip < 128; chip++) begin
      golay_a[chip] = impulse_a[7][chip];
      golay_b[chip] = impulse_b[7][chip];
      if ((golay_a[chip] * golay_a[chip] != 1) || (golay_b[chip] * golay_b[chip] != 1)) begin
        report_error($sformatf("impulse response is not a chip sequence at %0d", chip));
      end
    end
  endfunction

  function automatic int cover_sign(input int tx, input int unit);
    return ($countones(tx & unit) % 2 == 1) ? -1 : 1;
  endfunction

  // Sample generator
  typedef enum int {GEN_RANDOM, GEN_ZERO, GEN_GOLAY} gen_mode_t;

  gen_mode_t gen_mode = GEN_RANDOM;
  int gen_origin [CHAINS];
  int gen_tap [CHAINS];
  int gen_tx [CHAINS];
  int gen_amp_i = 20;
  int gen_amp_q = 10;
  int gen_noise = 3;

  function automatic int clamp6(input int value);
    if (value > 31) begin
      return 31;
    end
    if (value < -32) begin
      return -32;
    end
    return value;
  endfunction

  function automatic int gen_component(input int chain, input int part, input int n);
    int pick;
    int position;
    int offset;
    int unit;
    int chip;
    int value;
    case (gen_mode)
      GEN_ZERO: begin
        return 0;
      end
      GEN_GOLAY: begin
        // A path at tap k arrives 63 - k samples ahead of the marker path
        position = n - gen_origin[chain] + 63 - gen_tap[chain];
        if (position < 0) begin
          value = 0;
        end else begin
          offset = position % 512;
          unit = offset / 128;
          chip = (unit < 2) ? golay_a[127 - offset % 128] : golay_b[127 - offset % 128];
          value = ((part == 0) ? gen_amp_i : gen_amp_q) * cover_sign(gen_tx[chain], unit) * chip;
        end
        if (gen_noise > 0) begin
          value = value + $urandom_range(2 * gen_noise) - gen_noise;
        end
        return clamp6(value);
      end
      default: begin
        // Full-scale samples are common, so that stage 1 sees b1 = +64
        pick = $urandom_range(99);
        if (pick < 6) begin
          return -32;
        end
        if (pick < 9) begin
          return 31;
        end
        return $urandom_range(63) - 32;
      end
    endcase
  endfunction

  // Expected peak events, in output order
  typedef struct packed {
    logic                         fail;
    logic [1:0]                   t;
    logic [5:0]                   cand;
    logic                         last;
    logic [15:0]                  seq;
    logic [43:0]                  cfg;
    logic [4:0]                   cause;
    logic [7:0]                   drops;
    logic [CHAINS-1:0][63:0]      words;
  } peak_event_t;

  peak_event_t expected [$];

  function automatic logic [12:0] saturate13(input int value);
    if (value > 4095) begin
      return 13'd4095;
    end
    if (value < -4096) begin
      return 13'h1000;
    end
    return 13'(value);
  endfunction

  function automatic int sext13(input logic [12:0] value);
    return int'(signed'(value));
  endfunction

  function automatic logic [63:0] expected_word(input int chain, input int origin, input int subfield, input int tx);
    int sum_i;
    int sum_q;
    int n;
    int value_i [64];
    int value_q [64];
    longint power [64];
    int best;
    int second;
    for (int tap = 0; tap < 64; tap++) begin
      sum_i = 0;
      sum_q = 0;
      for (int unit = 0; unit < 4; unit++) begin
        n = origin + 512 * subfield + 128 * unit + 64 + tap;
        if (unit < 2) begin
          sum_i += cover_sign(tx, unit) * ref_a[chain][0][7][n];
          sum_q += cover_sign(tx, unit) * ref_a[chain][1][7][n];
        end else begin
          sum_i += cover_sign(tx, unit) * ref_b[chain][0][7][n];
          sum_q += cover_sign(tx, unit) * ref_b[chain][1][7][n];
        end
      end
      if ((sum_i > 4095) || (sum_i < -4096) || (sum_q > 4095) || (sum_q < -4096)) begin
        saturated_taps++;
      end
      value_i[tap] = sext13(saturate13(sum_i));
      value_q[tap] = sext13(saturate13(sum_q));
      power[tap] = longint'(value_i[tap]) * value_i[tap] + longint'(value_q[tap]) * value_q[tap];
    end
    best = 0;
    for (int tap = 1; tap < 64; tap++) begin
      if (power[tap] > power[best]) begin
        best = tap;
      end
    end
    second = (best == 0) ? 1 : 0;
    for (int tap = 0; tap < 64; tap++) begin
      if ((tap != best) && (power[tap] > power[second])) begin
        second = tap;
      end
    end
    return {6'(second), saturate13(value_i[second]), saturate13(value_q[second]),
            6'(best), saturate13(value_i[best]), saturate13(value_q[best])};
  endfunction

  // Sequence bookkeeping of the bench
  int          opens = 0;
  int          seq_number;
  logic [43:0] seq_cfg;
  int          seq_subfields;
  int          seq_origin [CHAINS];
  int          last_pop_cycle;
  int          cycle = 0;
  int          worst_latency = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void add_candidate(input int subfield);
    peak_event_t item;
    for (int tx = 0; tx < 4; tx++) begin
      item = '0;
      item.t = 2'(tx);
      item.cand = 6'(subfield);
      item.last = (subfield == seq_subfields - 1);
      item.seq = 16'(seq_number);
      item.cfg = seq_cfg;
      for (int chain = 0; chain < CHAINS; chain++) begin
        item.words[chain] = expected_word(chain, seq_origin[chain], subfield, tx);
      end
      expected.push_back(item);
    end
  endfunction

  function automatic void add_failure(input logic [4:0] cause, input bit merge);
    peak_event_t item;
    if (merge) begin
      if ((expected.size() == 0) || !expected[$].fail) begin
        report_error("bench: no queued failure to merge with");
        return;
      end
      item = expected.pop_back();
      item.drops = item.drops + 8'd1;
    end else begin
      item = '0;
      item.fail = 1'b1;
    end
    item.seq = 16'(seq_number);
    item.cfg = seq_cfg;
    item.cause = cause;
    expected.push_back(item);
  endfunction

  // One core cycle of stimulus, driven on the falling edge
  logic        pend_fail = 1'b0;
  logic [4:0]  pend_cause;
  logic        pend_merge;
  logic        pend_open = 1'b0;

  function automatic void apply_cycle(input logic [CHAINS-1:0] valid, input logic pop, input int word_index,
                                      input int subfields);
    int sample [4];
    logic [43:0] cfg;
    ctl_fail = pend_fail;
    ctl_cause = pend_fail ? pend_cause : 5'($urandom);
    ctl_open = pend_open;
    cfg = {$urandom, 12'($urandom)};
    ctl_cfg = cfg;
    if (pend_fail) begin
      add_failure(pend_cause, pend_merge);
      pend_fail = 1'b0;
    end
    if (pend_open) begin
      seq_number = opens;
      opens++;
      seq_cfg = cfg;
      seq_subfields = subfields;
      pend_open = 1'b0;
    end
    ctl_pop = pop;
    ctl_word = pop ? 14'(word_index) : 14'($urandom);
    ctl_last = pop && (word_index == 256 * subfields - 1);
    corr_valid = valid;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (valid[chain]) begin
        if (pop && (word_index == 0)) begin
          seq_origin[chain] = sample_count[chain];
        end
        for (int part = 0; part < 4; part++) begin
          sample[part] = gen_component(chain, part % 2, sample_count[chain] + part / 2);
        end
        corr_word[chain] = {6'(sample[3]), 6'(sample[2]), 6'(sample[1]), 6'(sample[0])};
        push_sample(chain, sample[0], sample[1]);
        push_sample(chain, sample[2], sample[3]);
      end else begin
        corr_word[chain] = 24'($urandom);
      end
    end
    if (pop && (word_index % 256 == 255)) begin
      add_candidate(word_index / 256);
      last_pop_cycle = cycle;
    end
  endfunction

  // The scenario hands one cycle at a time to a single driver process, so
  // that the simulator does not copy the model into every scenario step.
  logic [CHAINS-1:0] next_valid_bits;
  logic              next_pop;
  int                next_word_index;
  int                next_subfields;
  logic              next_ready = 1'b0;

  task automatic drive(input logic [CHAINS-1:0] valid, input logic pop, input int word_index, input int subfields);
    next_valid_bits = valid;
    next_pop = pop;
    next_word_index = word_index;
    next_subfields = subfields;
    next_ready = 1'b1;
    @(posedge clk);
  endtask

  always @(negedge clk) begin
    if (next_ready) begin
      apply_cycle(next_valid_bits, next_pop, next_word_index, next_subfields);
      next_ready = 1'b0;
    pend_fail = 1'b0;
    pend_open = 1'b0;
    end else if (!reset) begin
      apply_cycle('0, 1'b0, 0, seq_subfields);
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive('0, 1'b0, 0, seq_subfields);
    end
  endtask

  // Valid patterns: percent below 100 is random, 88 is the line rate
  int line_phase = 0;

  function automatic logic next_valid(input int percent);
    if (percent == 88) begin
      line_phase = line_phase + 88;
      if (line_phase >= 100) begin
        line_phase = line_phase - 100;
        return 1'b1;
      end
      return 1'b0;
    end
    return ($urandom_range(99) < percent);
  endfunction

  // Search: each chain pops its own history, and the sequence opens when
  // the first chain has popped all of its words
  task automatic search(input int words [CHAINS], input int percent, input bit open_after, input int subfields);
    int left [CHAINS];
    logic [CHAINS-1:0] valid;
    logic any_left;
    logic opened;
    left = words;
    opened = !open_after;
    for (int chain = 0; chain < CHAINS; chain++) begin
      gen_origin[chain] = sample_count[chain] + 2 * words[chain];
    end
    any_left = 1'b1;
    while (any_left) begin
      any_left = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        valid[chain] = (left[chain] > 0) && ($urandom_range(99) < percent);
        if (valid[chain]) begin
          left[chain]--;
        end
        if (left[chain] > 0) begin
          any_left = 1'b1;
        end else if (!opened) begin
          pend_open = 1'b1;
          opened = 1'b1;
        end
      end
      drive(valid, 1'b0, 0, subfields);
    end
  endtask

  // Lockstep words first_word to end_word - 1, with one optional stall
  task automatic lockstep(input int first_word, input int end_word, input int subfields, input int percent,
                          input int stall_word, input int stall_cycles);
    int word;
    word = first_word;
    while (word < end_word) begin
      if (word == stall_word) begin
        idle(stall_cycles);
        stall_word = -1;
      end
      if (next_valid(percent) || (word == first_word && (pend_open || pend_fail))) begin
        drive('1, 1'b1, word, subfields);
        word++;
      end else begin
        drive('0, 1'b0, 0, subfields);
      end
    end
  endtask

  task automatic fail_now(input logic [4:0] cause, input bit merge);
    pend_fail = 1'b1;
    pend_cause = cause;
    pend_merge = merge;
  endtask

  function automatic int random_words(input int low, input int high);
    return $urandom_range(high, low);
  endfunction

  // Correlator outputs, tap by tap
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_check
    int out_words = 0;

    always @(negedge clk) begin
      int n;
      int got;
      if (!reset && g_chain[chain].u_chain.u_correlator.out_valid) begin
        for (int slot = 0; slot < 2; slot++) begin
          n = 2 * out_words + slot;
          // Outputs before sample 127 still see the unreset delay lines
          if (n >= 127) begin
            for (int part = 0; part < 2; part++) begin
              got = int'(signed'(g_chain[chain].u_chain.u_correlator.out_ya[(2*slot+part)*W +: W]));
              if (got != ref_a[chain][part][7][n]) begin
                report_error($sformatf("chain %0d ya sample %0d part %0d: got %0d, expected %0d",
                                       chain, n, part, got, ref_a[chain][part][7][n]));
              end
              got = int'(signed'(g_chain[chain].u_chain.u_correlator.out_yb[(2*slot+part)*W +: W]));
              if (got != ref_b[chain][part][7][n]) begin
                report_error($sformatf("chain %0d yb sample %0d part %0d: got %0d, expected %0d",
                                       chain, n, part, got, ref_b[chain][part][7][n]));
              end
              correlator_checks++;
            end
          end
        end
        out_words++;
      end
      if (!reset && strobe.win_wen && !g_chain[chain].u_chain.u_correlator.out_valid) begin
        report_error($sformatf("chain %0d: window write without a correlator output", chain));
      end
    end
  end

  // Peak stream against the expected events
  always @(negedge clk) begin
    peak_event_t item;
    if (!reset && (pk_valid || pk_fail)) begin
      if (pk_valid && pk_fail) begin
        report_error("pk_valid and pk_fail in one cycle");
      end
      if (expected.size() == 0) begin
        report_error($sformatf("unexpected peak event, valid %0b fail %0b seq %0d", pk_valid, pk_fail, pk_seq));
      end else begin
        item = expected.pop_front();
        event_checks++;
        if (item.fail) begin
          if (!pk_fail || (pk_seq != item.seq) || (pk_cause != item.cause) || (pk_drops != item.drops)
              || (pk_cfg != item.cfg)) begin
            report_error($sformatf("failure event: got fail %0b seq %0d cause %b drops %0d, expected seq %0d cause %b drops %0d",
                                   pk_fail, pk_seq, pk_cause, pk_drops, item.seq, item.cause, item.drops));
          end
        end else begin
          if (!pk_valid || (pk_t != item.t) || (pk_cand != item.cand) || (pk_last != item.last)
              || (pk_seq != item.seq) || (pk_cfg != item.cfg)) begin
            report_error($sformatf("candidate event: got valid %0b t %0d cand %0d last %0b seq %0d, expected t %0d cand %0d last %0b seq %0d",
                                   pk_valid, pk_t, pk_cand, pk_last, pk_seq, item.t, item.cand, item.last, item.seq));
          end
          for (int chain = 0; chain < CHAINS; chain++) begin
            if (pk_word[chain] != item.words[chain]) begin
              report_error($sformatf("seq %0d cand %0d t %0d chain %0d: bank word %h, expected %h",
                                     item.seq, item.cand, item.t, chain, pk_word[chain], item.words[chain]));
            end
          end
          if (pk_valid && pk_last && (pk_t == 2'd3) && (cycle - last_pop_cycle > worst_latency)) begin
            worst_latency = cycle - last_pop_cycle;
          end
        end
      end
    end
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("FAIL: watchdog expired after %0d ns", WATCHDOG_NS);
    $fatal(1, "chain_tb watchdog");
  end

  // Scenario
  int history [CHAINS];
  int seed;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    corr_valid = '0;
    ctl_fail = 1'b0;
    ctl_open = 1'b0;
    ctl_pop = 1'b0;
    seq_subfields = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sample_count[chain] = 0;
      corr_word[chain] = '0;
    end
    build_golay();
    repeat (4) @(posedge clk);
    reset = 1'b0;

    // Random samples, random bubbles, a long stall inside unit 3 of
    // subfield 0 and another inside unit 1 of subfield 1
    gen_mode = GEN_RANDOM;
    foreach (history[chain]) history[chain] = random_words(40, 70);
    search(history, 70, 1'b1, 2);
    lockstep(0, 512, 2, 65, 240, 45);
    $display("sequence 0: random samples, two subfields, done at cycle %0d", cycle);

    // Three subfields back to back at the line rate, opened right after the
    // previous sequence, a path per chain
    gen_mode = GEN_GOLAY;
    for (int chain = 0; chain < CHAINS; chain++) begin
      gen_origin[chain] = sample_count[chain];
      gen_tap[chain] = random_words(0, 63);
      gen_tx[chain] = random_words(0, 3);
    end
    pend_open = 1'b1;
    lockstep(0, 768, 3, 88, -1, 0);
    $display("sequence 1: line rate, three subfields, done at cycle %0d", cycle);

    // A new sequence right away, cut after three words by a new-sequence
    // marker, while the last despread of sequence 1 is still running
    gen_mode = GEN_RANDOM;
    pend_open = 1'b1;
    lockstep(0, 3, 2, 88, -1, 0);
    fail_now(CAUSE_NEW, 1'b0);
    pend_open = 1'b1;
    lockstep(0, 256 + 234, 2, 88, -1, 0);
    fail_now(CAUSE_LOST, 1'b0);
    idle(2);
    $display("sequences 2 and 3: new-sequence failure, then a failure inside unit 3, at cycle %0d", cycle);

    // All-zero samples, so every tap ties
    gen_mode = GEN_ZERO;
    foreach (history[chain]) history[chain] = random_words(34, 50);
    search(history, 80, 1'b1, 1);
    lockstep(0, 256, 1, 75, -1, 0);

    // Two failures while the last despread runs: the second replaces the first
    gen_mode = GEN_RANDOM;
    pend_open = 1'b1;
    idle(5);
    fail_now(CAUSE_TIMEOUT, 1'b0);
    idle(3);
    pend_open = 1'b1;
    idle(4);
    fail_now(CAUSE_RESET, 1'b1);
    idle(2);
    $display("sequences 4 to 6: ties, then a replaced failure, at cycle %0d", cycle);

    // Full-scale path on the all-plus cover, which saturates at CORR_WIDTH 12
    gen_mode = GEN_GOLAY;
    gen_amp_i = 31;
    gen_amp_q = -32;
    gen_noise = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      gen_tap[chain] = 10 + 40 * chain;
      gen_tx[chain] = 0;
    end
    foreach (history[chain]) history[chain] = random_words(33, 45);
    search(history, 90, 1'b1, 2);
    lockstep(0, 512, 2, 88, -1, 0);
    $display("sequence 7: full-scale path, two subfields, done at cycle %0d", cycle);

    // A sequence cut after five words by a marker mismatch while the last
    // despread of the sequence before it runs, and a new one three words later
    gen_mode = GEN_RANDOM;
    pend_open = 1'b1;
    lockstep(0, 5, 1, 88, -1, 0);
    fail_now(CAUSE_MISMATCH, 1'b0);
    history = '{3, 2};
    search(history, 100, 1'b1, 1);
    lockstep(0, 256, 1, 88, -1, 0);
    $display("sequences 8 and 9: mismatch, then a new sequence at once, done at cycle %0d", cycle);

    // Drain
    idle(300);

    if (expected.size() != 0) begin
      report_error($sformatf("%0d peak events never came", expected.size()));
    end
    if (opens != 10) begin
      report_error($sformatf("bench opened %0d sequences, expected 10", opens));
    end
    $display("chain_tb CORR_WIDTH=%0d: %0d correlator samples and %0d peak events checked, %0d saturated taps, last pop to last peak event %0d cycles",
             W, correlator_checks, event_checks, saturated_taps, worst_latency);
    if (errors == 0 && correlator_checks > 0 && event_checks > 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "chain_tb failed");
    end
  end

endmodule
