// Unit testbench for brp_lane_ingress
`timescale 1ns / 100fs

module ingress_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real LANE_PERIOD_NS = 1.1364;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam real RESET_MIN_NS = 14.0;
  localparam real TIME_LIMIT_NS = 3.0e6;
  localparam int TAG_DEPTH = 1 << 20;
  // After a write-side reset alone: up to 63 words before the read pointer
  // wraps to zero, two staged words, and a few popped before the write
  // pointer crosses.
  localparam int STALE_LIMIT = 70;

  // reset kinds, as seen by the checker
  localparam int KIND_NONE = 0;
  localparam int KIND_BOTH = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_WRITE = 3;

  int errors = 0;
  int seed = 1;

  // Clocks

  // Each run takes its own small offsets to the nominal periods and its own
  // phase, so the crossings are sampled at every relative position.
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  real core_half;
  real lane_half;
  real lane_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    core_half = (CORE_PERIOD_NS + 0.001 * $urandom_range(0, 20)) / 2.0;
    lane_half = (LANE_PERIOD_NS - 0.0001 * $urandom_range(0, 200)) / 2.0;
    lane_phase = 0.001 * $urandom_range(0, 1100);
    $display("ingress_tb: seed %0d, core period %0.4f ns, lane period %0.4f ns, phase %0.3f ns",
             seed, 2.0 * core_half, 2.0 * lane_half, lane_phase);
  end

  initial begin
    #0.01;
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.01;
    #(lane_phase);
    forever begin
      #(lane_half);
      lane_clk = ~lane_clk;
    end
  end

  // Resets

  // rst_n models a reset pin that reaches both sides through their own
  // synchronizers, as in the top level. The force signals reset one side
  // alone, which the top level never does.
  logic rst_n = 1'b0;
  logic wr_force = 1'b0;
  logic rd_force = 1'b0;
  logic wr_sync_reset;
  logic rd_sync_reset;
  logic wr_reset;
  logic rd_reset;

  brp_reset_sync u_wr_reset_sync (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .reset_early (),
    .reset       (wr_sync_reset)
  );

  brp_reset_sync u_rd_reset_sync (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .reset_early (),
    .reset       (rd_sync_reset)
  );

  assign wr_reset = wr_sync_reset | wr_force;
  assign rd_reset = rd_sync_reset | rd_force;

  // Design under test

  logic        lane_valid = 1'b0;
  logic        lane_marker = 1'b0;
  logic [23:0] lane_data = '0;
  logic        head_valid;
  logic [25:0] head_word;
  logic        pop;
  logic        rd_up;

  brp_lane_ingress dut (
    .lane_clk    (lane_clk),
    .wr_reset    (wr_reset),
    .lane_valid  (lane_valid),
    .lane_marker (lane_marker),
    .lane_data   (lane_data),
    .core_clk    (core_clk),
    .rd_reset    (rd_reset),
    .head_valid  (head_valid),
    .head_word   (head_word),
    .pop         (pop),
    .rd_up       (rd_up)
  );

  // Lane driver

  // Every valid word carries its own tag in the data bits. The table keeps
  // its marker and whether the write side took it (valid sampled out of
  // reset, and the write not cut by a reset at the next edge).
  int  valid_percent = 70;
  bit  drive_on = 1'b0;
  int  next_tag = 0;
  bit  tag_marker [TAG_DEPTH];
  bit  tag_taken [TAG_DEPTH];
  bit  held_valid = 1'b0;
  int  held_tag = 0;
  int  fresh_tag = -1;
  bit  fresh_wanted = 1'b0;
  int  taken_words = 0;

  always @(posedge lane_clk) begin
    if (held_valid && !wr_reset) begin
      tag_taken[held_tag] = 1'b1;
      taken_words++;
      if (fresh_wanted) begin
        fresh_tag = held_tag;
        fresh_wanted = 1'b0;
      end
    end
    held_valid = lane_valid && !wr_reset;
    held_tag = int'(lane_data);

    if (drive_on && ($urandom_range(0, 99) < valid_percent) && (next_tag < TAG_DEPTH - 1)) begin
      tag_marker[next_tag] = ($urandom_range(0, 15) == 0);
      lane_valid <= 1'b1;
      lane_marker <= tag_marker[next_tag];
      lane_data <= 24'(next_tag);
      next_tag++;
    end else begin
      lane_valid <= 1'b0;
      lane_marker <= 1'($urandom_range(0, 1));
      lane_data <= 24'($urandom);
    end
  end

  // The first word taken after a write-side reset ends is the first one that
  // the read side may deliver after that reset.
  always @(posedge lane_clk) begin
    if (wr_reset) begin
      fresh_wanted = 1'b1;
      fresh_tag = -1;
    end
  end

  // Pointer-zero bookkeeping

  // A side may come up only if the other pointer, seen through its
  // synchronizer, read zero at some point since its own reset began.
  bit wr_zero_since_rd_reset = 1'b1;
  bit rd_zero_since_wr_reset = 1'b1;
  bit rd_reset_d = 1'b0;
  bit wr_reset_d = 1'b0;
  bit rd_up_d = 1'b0;
  bit wr_up_d = 1'b0;

  always @(posedge core_clk) begin
    if (rd_reset && !rd_reset_d) begin
      wr_zero_since_rd_reset = 1'b0;
    end
    if (rd_up && !rd_up_d && !wr_zero_since_rd_reset && rst_n) begin
      $display("FAIL: %0t read side up without a zero write pointer since its reset", $time);
      errors++;
    end
    rd_reset_d = rd_reset;
    rd_up_d = rd_up;
    if (dut.rd_wr_gray == 6'd0) begin
      wr_zero_since_rd_reset = 1'b1;
    end
  end

  always @(posedge lane_clk) begin
    if (wr_reset && !wr_reset_d) begin
      rd_zero_since_wr_reset = 1'b0;
    end
    if (dut.wr_up && !wr_up_d && !rd_zero_since_wr_reset && rst_n) begin
      $display("FAIL: %0t write side up without a zero read pointer since its reset", $time);
      errors++;
    end
    wr_reset_d = wr_reset;
    wr_up_d = dut.wr_up;
    if (dut.wr_rd_gray == 6'd0) begin
      rd_zero_since_wr_reset = 1'b1;
    end
  end

  // Reader and checker

  int  pop_percent = 70;
  bit  pop_hold = 1'b0;
  int  last_tag = -1;
  int  restart_kind = KIND_NONE;
  int  stale_words = 0;
  bit  stale_open = 1'b0;
  int  delivered = 0;
  int  lost_seen = 0;
  int  gap_words = 0;
  int  pop_run = 0;
  int  pop_run_max = 0;
  bit  lost_allowed = 1'b1;
  bit  checking = 1'b0;

  logic pop_enable = 1'b0;

  assign pop = head_valid & pop_enable;

  always @(posedge core_clk) begin
    pop_enable <= !pop_hold && ($urandom_range(0, 99) < pop_percent);
  end

  always @(posedge core_clk) begin
    if (rd_reset && head_valid) begin
      $display("FAIL: %0t head valid while the read side is in reset", $time);
      errors++;
    end
    if (rd_sync_reset && (restart_kind != KIND_WRITE)) begin
      restart_kind = KIND_BOTH;
    end else if (rd_force && (restart_kind == KIND_NONE)) begin
      restart_kind = KIND_READ;
    end

    // Before the power-up reset has reached the read side its state is
    // whatever the flops held, so checking starts with that reset.
    if (rd_reset) begin
      checking = 1'b1;
    end

    if (pop && checking) begin
      check_word(head_word);
      pop_run++;
      if (pop_run > pop_run_max) begin
        pop_run_max = pop_run;
      end
    end else begin
      pop_run = 0;
    end
  end

  task automatic check_word(logic [25:0] word);
    int  tag;
    bit  lost;
    bit  marker;
    tag = int'(word[23:0]);
    marker = word[24];
    lost = word[25];
    delivered++;
    if (lost) begin
      lost_seen++;
    end

    if (!tag_taken[tag]) begin
      $display("FAIL: %0t word %0d delivered but never taken by the write side", $time, tag);
      errors++;
      return;
    end
    if (marker != tag_marker[tag]) begin
      $display("FAIL: %0t word %0d marker %0b, expected %0b", $time, tag, marker, tag_marker[tag]);
      errors++;
    end

    // After a write side reset alone the read side may still hand out old
    // buffer words until its pointer comes round to zero.
    if (stale_open) begin
      if ((fresh_tag < 0) || (tag < fresh_tag)) begin
        stale_words++;
        if (stale_words > STALE_LIMIT) begin
          $display("FAIL: %0t %0d old words after a write-side reset", $time, stale_words);
          errors++;
        end
        return;
      end
      stale_open = 1'b0;
      last_tag = tag;
      return;
    end

    case (restart_kind)
      KIND_BOTH: begin
        if (tag != fresh_tag) begin
          $display("FAIL: %0t first word after reset %0d, expected %0d", $time, tag, fresh_tag);
          errors++;
        end
        if (lost) begin
          $display("FAIL: %0t first word after reset carries the lost flag", $time);
          errors++;
        end
      end
      KIND_READ: begin
        if (tag <= last_tag) begin
          $display("FAIL: %0t word %0d after a read-side reset, last was %0d", $time, tag, last_tag);
          errors++;
        end
      end
      default: begin
        if (tag <= last_tag) begin
          $display("FAIL: %0t word %0d out of order, last was %0d", $time, tag, last_tag);
          errors++;
        end else if ((tag == last_tag + 1) && lost) begin
          $display("FAIL: %0t word %0d carries the lost flag with no gap", $time, tag);
          errors++;
        end else if ((tag > last_tag + 1) && !lost && (last_tag >= 0)) begin
          $display("FAIL: %0t gap %0d..%0d without the lost flag", $time, last_tag + 1, tag - 1);
          errors++;
        end else if (lost && !lost_allowed) begin
          $display("FAIL: %0t lost flag at line rate", $time);
          errors++;
        end
        if (tag > last_tag + 1) begin
          gap_words += tag - last_tag - 1;
        end
      end
    endcase
    restart_kind = KIND_NONE;
    last_tag = tag;
  endtask

  // Test sequence

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic lane_cycles(int count);
    repeat (count) @(posedge lane_clk);
    #(DRIVE_DELAY_NS);
  endtask

  // Pin reset, both sides through their synchronizers
  task automatic pin_reset(real length_ns);
    #(0.001 * $urandom_range(0, 2000));
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // Pin reset of minimum length, with one side held in reset for longer
  task automatic pin_reset_extended(bit write_side, int cycles);
    #(0.001 * $urandom_range(0, 2000));
    rst_n = 1'b0;
    #(RESET_MIN_NS / 2.0);
    if (write_side) begin
      wr_force = 1'b1;
    end else begin
      rd_force = 1'b1;
    end
    #(RESET_MIN_NS / 2.0);
    rst_n = 1'b1;
    if (write_side) begin
      lane_cycles(cycles);
      wr_force = 1'b0;
    end else begin
      core_cycles(cycles);
      rd_force = 1'b0;
    end
  endtask

  task automatic expect_up(int limit, string what);
    int waited;
    waited = 0;
    while (!rd_up && (waited < limit)) begin
      core_cycles(1);
      waited++;
    end
    if (!rd_up) begin
      $display("FAIL: %0t read side not up %0d cycles after %s", $time, limit, what);
      errors++;
    end
  endtask

  task automatic expect_write_up(int limit, string what);
    int waited;
    waited = 0;
    while (!dut.wr_up && (waited < limit)) begin
      lane_cycles(1);
      waited++;
    end
    if (!dut.wr_up) begin
      $display("FAIL: %0t write side not up %0d cycles after %s", $time, limit, what);
      errors++;
    end
  endtask

  int burst_run;

  initial begin
    // power-up reset at the minimum length from whatever state the flops hold
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    expect_up(10, "power-up reset");
    drive_on = 1'b1;

    // random traffic
    $display("ingress_tb: %0t random traffic", $realtime);
    core_cycles(20000);

    // line rate, no word may be lost
    $display("ingress_tb: %0t line rate", $realtime);
    valid_percent = 100;
    pop_percent = 100;
    core_cycles(200);
    lost_allowed = 1'b0;
    core_cycles(20000);
    lost_allowed = 1'b1;

    // back-to-back pops from a filled buffer
    $display("ingress_tb: %0t back-to-back pops", $realtime);
    pop_run_max = 0;
    pop_hold = 1'b1;
    core_cycles(24);
    pop_hold = 1'b0;
    core_cycles(60);
    burst_run = pop_run_max;
    if (pop_run_max < 40) begin
      $display("FAIL: longest run of back-to-back pops %0d, expected at least 40", pop_run_max);
      errors++;
    end

    // overflow, the read side stalls while the lane runs at line rate
    $display("ingress_tb: %0t overflow", $realtime);
    for (int i = 0; i < 40; i++) begin
      pop_hold = 1'b1;
      core_cycles($urandom_range(30, 120));
      pop_hold = 1'b0;
      pop_percent = $urandom_range(50, 100);
      core_cycles($urandom_range(50, 300));
    end
    if (gap_words == 0) begin
      $display("FAIL: overflow phase lost no words");
      errors++;
    end

    // pin resets of minimum and random length in mid-traffic
    $display("ingress_tb: %0t pin resets", $realtime);
    for (int i = 0; i < 200; i++) begin
      valid_percent = (i % 2 == 0) ? 100 : $urandom_range(30, 100);
      pop_percent = $urandom_range(60, 100);
      pop_hold = (i % 5 == 4);
      core_cycles($urandom_range(0, 200));
      pin_reset((i < 120) ? RESET_MIN_NS : RESET_MIN_NS + 0.1 * $urandom_range(0, 500));
      pop_hold = 1'b0;
      expect_up(10, "a pin reset");
      core_cycles($urandom_range(20, 300));
    end

    // write side released long before the read side: its early words must
    // still be delivered
    $display("ingress_tb: %0t late read-side release", $realtime);
    for (int i = 0; i < 20; i++) begin
      valid_percent = 100;
      pop_percent = 100;
      core_cycles($urandom_range(0, 100));
      pin_reset_extended(1'b0, $urandom_range(5, 30));
      expect_up(10, "a late read-side release");
      core_cycles(100);
    end

    // read side released long before the write side
    $display("ingress_tb: %0t late write-side release", $realtime);
    for (int i = 0; i < 20; i++) begin
      valid_percent = $urandom_range(50, 100);
      pop_percent = 100;
      core_cycles($urandom_range(0, 100));
      pin_reset_extended(1'b1, $urandom_range(5, 30));
      expect_write_up(10, "a late write-side release");
      core_cycles(100);
    end

    // read side alone in mid-traffic
    $display("ingress_tb: %0t read side alone", $realtime);
    for (int i = 0; i < 20; i++) begin
      valid_percent = $urandom_range(50, 100);
      pop_percent = $urandom_range(60, 100);
      core_cycles($urandom_range(0, 300));
      rd_force = 1'b1;
      core_cycles($urandom_range(3, 40));
      rd_force = 1'b0;
      expect_up(400, "a read-side reset alone");
      core_cycles(200);
    end

    // write side alone in mid-traffic
    $display("ingress_tb: %0t write side alone", $realtime);
    for (int i = 0; i < 20; i++) begin
      valid_percent = $urandom_range(50, 100);
      pop_percent = $urandom_range(60, 100);
      core_cycles($urandom_range(0, 300));
      restart_kind = KIND_WRITE;
      wr_force = 1'b1;
      lane_cycles(1);
      stale_words = 0;
      stale_open = 1'b1;
      lane_cycles($urandom_range(2, 40));
      wr_force = 1'b0;
      expect_write_up(200, "a write-side reset alone");
      core_cycles(300);
      if (stale_open) begin
        $display("FAIL: %0t no new word after a write-side reset alone", $time);
        errors++;
      end
      restart_kind = KIND_NONE;
    end

    // drain and finish
    drive_on = 1'b0;
    pop_percent = 100;
    core_cycles(200);
    if (head_valid) begin
      $display("FAIL: words left in the buffer after the drain");
      errors++;
    end

    $display("ingress_tb: %0d words driven, %0d taken, %0d delivered, %0d lost flags, longest pop run %0d",
             next_tag, taken_words, delivered, lost_seen, burst_run);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(TIME_LIMIT_NS);
    $display("FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
