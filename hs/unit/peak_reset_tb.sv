// Unit testbench of the chain's peak ring under reset
`timescale 1ns/1ps

module peak_reset_tb;

  localparam int CORR_WIDTH = 8;
  localparam int OFFSETS = 12;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 12;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  brp_pkg::chain_strobe_t strobe = '0;
  logic [63:0]            pk_word;

  brp_chain_datapath #(
    .CORR_WIDTH (CORR_WIDTH)
  ) u_dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (1'b0),
    .corr_valid (1'b0),
    .corr_word  ('0),
    .strobe     (strobe),
    .pk_word    (pk_word)
  );

  // Peak step copy of the window control
  logic       pair_end_q;
  logic [5:0] stage_q;
  logic       sort_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_end_q <= 1'b0;
      stage_q <= '0;
      sort_q <= 1'b0;
      strobe.peak_step <= 1'b0;
    end else begin
      pair_end_q <= strobe.desp_valid && (strobe.desp_unit == 2'd3);
      stage_q <= {stage_q[4:0], pair_end_q};
      sort_q <= |stage_q[5:2];
      strobe.peak_step <= sort_q;
    end
  end

  int unsigned seed = 1;
  int          errors = 0;
  int          stepped = 0;

  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  // One tap pair: the four units are read from window addresses base to
  // base + 3, each despread a cycle after its read. Every peak step starts
  // a new list, so four steps fill the ring from this pair alone.
  task automatic send_pair(input int base, input logic [4:0] pair);
    strobe.peak_first = 1'b1;
    strobe.peak_pair = pair;
    for (int unit = 0; unit <= 4; unit++) begin
      strobe.win_ren = unit < 4;
      strobe.win_raddr = 7'(base + unit);
      strobe.desp_valid = unit > 0;
      strobe.desp_unit = 2'(unit - 1);
      next_cycle();
    end
    strobe.win_ren = 1'b0;
    strobe.desp_valid = 1'b0;
  endtask

  // Random window words, so that neighbouring ring entries differ
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int address = 0; address < 128; address++) begin
      u_dut.u_window.u_mem.mem[address] = {$urandom(), $urandom()};
    end
  end

  // The ring steps on the peak step alone, which reset clears at its first
  // edge. From the second edge of a reset on, the ring and so pk_word must
  // hold, whichever stage the pair behind it had reached.
  initial begin
    logic [63:0] held;

    repeat (RESET_CYCLES) next_cycle();
    reset = 1'b0;
    repeat (2) next_cycle();

    for (int offset = 0; offset < OFFSETS; offset++) begin
      send_pair(8 * offset, 5'(2 * offset));
      repeat (SETTLE_CYCLES) next_cycle();
      if ($isunknown(pk_word)) begin
        errors++;
        $display("PEAK FAIL offset %0d: pk_word %h unknown after a pair", offset, pk_word);
      end

      send_pair(8 * offset + 4, 5'(2 * offset + 1));
      repeat (offset) next_cycle();
      if (u_dut.sort_load === 1'b1) begin
        stepped++;
      end
      reset = 1'b1;
      next_cycle();
      held = pk_word;
      for (int cycle = 1; cycle < RESET_CYCLES; cycle++) begin
        next_cycle();
        if (pk_word !== held) begin
          errors++;
          $display("PEAK FAIL offset %0d: pk_word %h at reset edge %0d, %h after the first", offset, pk_word,
                   cycle + 1, held);
        end
      end
      reset = 1'b0;
      repeat (2) next_cycle();
    end

    // A reset that meets no sort stage would test nothing
    if (stepped == 0) begin
      errors++;
      $display("PEAK FAIL no reset met a sort stage");
    end
    if (errors == 0) begin
      $display("PEAK PASS %0d resets, %0d during a sort stage, seed %0d", OFFSETS, stepped, seed);
    end else begin
      $display("PEAK FAIL %0d errors, seed %0d", errors, seed);
    end
    $finish;
  end

endmodule
