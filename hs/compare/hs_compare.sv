// Reference comparison of the speed grade with 1.3 at the grade's time constants
//
// A second top beside the bench. The reference (names prefixed ref_) takes
// the bench's inputs, except that it is offered the command words that the
// grade took, in order, as soon as it is ready for them. The harness prints
// an HSCMP line for every word, beat, list, bank write, ERRORS event and
// clear and core reset of both designs, which hs/compare/compare_streams.py
// judges, and compares the registers of the unchanged units itself.
module hs_compare;

  localparam int REPORT_LIMIT = 20;

  // Cycle count
  // Every sample is taken on the falling edge, between the bench's input
  // changes (0.1 ns after the rising edge) and the next rising edge, so a
  // line's cycle is the rising edge that takes it. A core reset is placed at
  // the fourth rising edge after the pin falls, the first at which no
  // transfer can complete, so beats and events of the three edges before it
  // stay with the packets and clears before the reset.
  longint cycle = 0;
  int     reset_edges = 0;
  int     reset_count = 0;
  int     since_reset = 0;

  always @(posedge foxglove_brp_tb.dut.core_clk) begin
    cycle = cycle + 1;
    if (foxglove_brp_tb.dut.core_rst_n === 1'b0) begin
      reset_edges++;
      if (reset_edges == 1) begin
        reset_count++;
      end
      since_reset = 0;
    end else begin
      reset_edges = 0;
      if (since_reset < 1000) begin
        since_reset++;
      end
    end
  end

  // Command replay
  logic [31:0] replay_cmd_data = '0;
  logic        replay_cmd_first = 1'b0;
  logic        replay_cmd_last = 1'b0;
  logic        replay_cmd_valid = 1'b0;

  `include "compare_reference.svh"

  logic [33:0] replay_queue [$];
  bit          reference_ahead = 1'b0;

  always @(negedge foxglove_brp_tb.dut.core_clk) begin
    logic [33:0] live;
    bit          from_queue;
    bit          reference_takes;
    bit          design_takes;

    live = {foxglove_brp_tb.dut.cmd_first, foxglove_brp_tb.dut.cmd_last, foxglove_brp_tb.dut.cmd_data};
    from_queue = replay_queue.size() != 0;
    if (from_queue) begin
      {replay_cmd_first, replay_cmd_last, replay_cmd_data} = replay_queue[0];
      replay_cmd_valid = 1'b1;
    end else if (!reference_ahead) begin
      {replay_cmd_first, replay_cmd_last, replay_cmd_data} = live;
      replay_cmd_valid = foxglove_brp_tb.dut.cmd_valid === 1'b1;
    end else begin
      replay_cmd_valid = 1'b0;
    end

    reference_takes = replay_cmd_valid && ref_cmd_ready === 1'b1;
    design_takes = foxglove_brp_tb.dut.cmd_valid === 1'b1 && foxglove_brp_tb.dut.cmd_ready === 1'b1;
    if (reference_takes) begin
      $display("HSCMP cmd ref %0d %b%b %08h", cycle, replay_cmd_first, replay_cmd_last, replay_cmd_data);
    end
    if (design_takes) begin
      $display("HSCMP cmd dut %0d %b%b %08h", cycle, live[33], live[32], live[31:0]);
    end

    if (reference_takes && from_queue) begin
      void'(replay_queue.pop_front());
    end else if (reference_takes && !design_takes) begin
      reference_ahead = 1'b1;
    end
    if (design_takes && !(reference_takes && !from_queue)) begin
      if (reference_ahead) begin
        reference_ahead = 1'b0;
      end else begin
        replay_queue.push_back(live);
      end
    end

    // A word that one design took and the other had not yet taken when the
    // core reset came is lost to that one only, so the streams part there.
    if (reset_edges == 3) begin
      $display("HSCMP reset %0d", cycle);
      if (replay_queue.size() != 0 || reference_ahead) begin
        $display("HSCMP cmd_lost %0d %0d", cycle, replay_queue.size() + reference_ahead);
        replay_queue.delete();
        reference_ahead = 1'b0;
      end
    end
  end

  // Result beats
  // A beat's presentation cycle is the first in which it is offered.
  longint design_offered = -1;
  longint reference_offered = -1;

  always @(negedge foxglove_brp_tb.dut.core_clk) begin
    if (reset_edges >= 3) begin
      design_offered = -1;
      reference_offered = -1;
    end
    if (foxglove_brp_tb.dut.res_valid === 1'b1 && design_offered < 0) begin
      design_offered = cycle;
    end
    if (ref_res_valid === 1'b1 && reference_offered < 0) begin
      reference_offered = cycle;
    end
    if (foxglove_brp_tb.dut.res_valid === 1'b1 && foxglove_brp_tb.dut.res_ready === 1'b1) begin
      $display("HSCMP res dut %0d %0d %b%b %016h", cycle, design_offered, foxglove_brp_tb.dut.res_first,
               foxglove_brp_tb.dut.res_last, foxglove_brp_tb.dut.res_data);
      design_offered = -1;
    end
    if (ref_res_valid === 1'b1 && foxglove_brp_tb.dut.res_ready === 1'b1) begin
      $display("HSCMP res ref %0d %0d %b%b %016h", cycle, reference_offered, ref_res_first, ref_res_last,
               ref_res_data);
      reference_offered = -1;
    end
  end

  // ERRORS events and clears
  // A dropped-list event may count more than one list: those that the list
  // brings with it and the waiting list that it replaces.
  always @(negedge foxglove_brp_tb.dut.core_clk) begin
    if (reset_edges < 3) begin
      report_errors("dut", foxglove_brp_tb.dut.u_host.seq_failed,
                    (foxglove_brp_tb.dut.u_host.list_valid === 1'b1 ? foxglove_brp_tb.dut.u_host.list_drops : 8'd0)
                    + foxglove_brp_tb.dut.u_host.replace,
                    foxglove_brp_tb.dut.u_host.bad_packet, foxglove_brp_tb.dut.u_host.errors_clear,
                    foxglove_brp_tb.dut.u_host.write_now);
      report_errors("ref", reference.u_host.seq_failed,
                    (reference.u_host.list_valid === 1'b1 ? reference.u_host.list_drops : 8'd0)
                    + reference.u_host.replace,
                    reference.u_host.bad_packet, reference.u_host.errors_clear, reference.u_host.write_now);
    end
  end

  // Lists as they reach the host, before any wait for the output
  always @(negedge foxglove_brp_tb.dut.core_clk) begin
    if (reset_edges < 3 && foxglove_brp_tb.dut.u_host.list_valid === 1'b1) begin
      $display("HSCMP list dut %0d %04h %02h", cycle, foxglove_brp_tb.dut.u_host.list_seq,
               foxglove_brp_tb.dut.u_host.list_status);
    end
    if (reset_edges < 3 && reference.u_host.list_valid === 1'b1) begin
      $display("HSCMP list ref %0d %04h %02h", cycle, reference.u_host.list_seq, reference.u_host.list_status);
    end
  end

  task automatic report_errors(input string who, input logic failed, input logic [9:0] dropped, input logic bad,
                               input logic clear, input logic write_now);
    if (failed === 1'b1) begin
      $display("HSCMP event %s failed %0d 1", who, cycle);
    end
    if (!$isunknown(dropped) && dropped != 10'd0) begin
      $display("HSCMP event %s dropped %0d %0d", who, cycle, dropped);
    end
    if (bad === 1'b1) begin
      $display("HSCMP event %s bad %0d 1", who, cycle);
    end
    if (clear === 1'b1) begin
      $display("HSCMP clear %s %0d %s", who, cycle, write_now === 1'b1 ? "write" : "read");
    end
  endtask

  // Bank writes
  // A bank read may return the word of the previous sequence or of the
  // running one, so the judge needs each design's bank contents over time.
  for (genvar chain = 0; chain < 4; chain++) begin : g_bank_trace
    always @(negedge foxglove_brp_tb.dut.core_clk) begin
      if (foxglove_brp_tb.dut.u_bank_ctrl.g_bank[chain].u_bank.enable === 1'b1 &&
          foxglove_brp_tb.dut.u_bank_ctrl.g_bank[chain].u_bank.write === 1'b1) begin
        $display("HSCMP bank dut %0d %0d %02h %016h", cycle, chain, foxglove_brp_tb.dut.u_bank_ctrl.g_bank[chain].u_bank.addr,
                 foxglove_brp_tb.dut.u_bank_ctrl.g_bank[chain].u_bank.wdata);
      end
      if (reference.u_bank_ctrl.g_bank[chain].u_bank.enable === 1'b1 &&
          reference.u_bank_ctrl.g_bank[chain].u_bank.write === 1'b1) begin
        $display("HSCMP bank ref %0d %0d %02h %016h", cycle, chain, reference.u_bank_ctrl.g_bank[chain].u_bank.addr,
                 reference.u_bank_ctrl.g_bank[chain].u_bank.wdata);
      end
    end
  end

  // Unchanged units
  // A unit whose inputs arrive some cycles later than in the reference
  // still meets the core reset in the same cycle, so its registers without
  // a reset keep what the last cycles before the reset left in them. Such a
  // unit is compared from its offset plus three cycles after the power-on
  // reset until the next core reset, and not after it.
  longint unit_mismatches = 0;

  function automatic bit unit_compared(input int offset);
    return offset == 0 || (reset_count == 1 && since_reset > offset + 3);
  endfunction
  string first_unit_mismatch = "";

  task automatic unit_differ(input string name, input string clock, input string candidate_value,
                             input string reference_value);
    unit_mismatches++;
    if (unit_mismatches == 1) begin
      first_unit_mismatch = $sformatf("%s at %0.3f ns", name, $realtime);
      $display("HSCMP UNIT MISMATCH %s", first_unit_mismatch);
    end
    if (unit_mismatches <= REPORT_LIMIT) begin
      $display("HSCMP UNIT MISMATCH t=%0.3f ns %s on %s: design %s, reference %s", $realtime, name, clock,
               candidate_value, reference_value);
    end
  endtask

  `include "compare_units.svh"

  // Summary
  final begin
    string cycles = "";
    for (int index = 0; index < UNIT_CLOCKS; index++) begin
      cycles = {cycles, $sformatf(" %s %0d", unit_clock_name[index], unit_clock_cycles[index])};
    end
    $display("HSCMP units compared: %s", UNITS_COMPARED);
    $display("HSCMP unit cycles:%s", cycles);
    if (unit_mismatches != 0) begin
      $display("HSCMP UNITS FAIL %0d mismatches, first %s", unit_mismatches, first_unit_mismatch);
    end else begin
      $display("HSCMP UNITS PASS");
    end
    $display("HSCMP end %0d", cycle);
  end

endmodule
