// Lockstep comparison of the bench's design with the 1.2 reference
//
// A second top beside the bench. The reference copy (names prefixed ref_)
// takes the bench's inputs to the design under test by hierarchical
// reference. On the falling edge of each clock, every output port and every
// register of that clock's domain is compared. A bit that is X in the
// reference matches any value (==?), since 1.2 leaves it open, while an X in
// the design where the reference is 0 or 1 is a difference. Register arrays
// and memory contents are compared bit for bit as streams. A register of an idle group
// is compared only while its stage's valid is 1 in the reference. The
// includes are written by make_lockstep.py.
module lp_lockstep;

  localparam int REPORT_LIMIT = 20;
  localparam int STOP_LIMIT = 1000;

  longint mismatches = 0;
  string first_mismatch = "";

  task automatic differ(input string name, input string clock, input string candidate_value,
                        input string reference_value);
    mismatches++;
    if (mismatches == 1) begin
      first_mismatch = $sformatf("%s at %0.3f ns", name, $realtime);
      $error("LOCKSTEP MISMATCH %s", first_mismatch);
    end
    if (mismatches <= REPORT_LIMIT) begin
      $display("LOCKSTEP MISMATCH t=%0.3f ns %s on %s: design %s, reference %s", $realtime, name, clock,
               candidate_value, reference_value);
    end
    if (mismatches == STOP_LIMIT) begin
      $display("LOCKSTEP stopped after %0d mismatches", mismatches);
      $finish;
    end
  endtask

  `include "lockstep_reference.svh"

  `include "lockstep_compare.svh"

  // Summary
  // A run in which some clock never fell compared nothing on it, so it fails.
  final begin
    summary();
  end

  function automatic void summary();
    string cycles = "";
    bit idle_clock = 1'b0;
    for (int index = 0; index < CLOCKS; index++) begin
      cycles = {cycles, $sformatf(" %s %0d", clock_name[index], clock_cycles[index])};
      if (clock_cycles[index] == 0) begin
        idle_clock = 1'b1;
      end
    end
    $display("LOCKSTEP compared %s", COMPARED);
    $display("LOCKSTEP cycles:%s", cycles);
    for (int group = 0; group < IDLE_GROUPS; group++) begin
      if (idle_group_name[group] != "") begin
        $display("LOCKSTEP idle group %s: compared in %0d cycles, skipped in %0d", idle_group_name[group],
                 idle_group_compared[group], idle_group_skipped[group]);
      end
    end
    if (mismatches != 0) begin
      $display("LOCKSTEP FAIL %0d mismatches, first %s", mismatches, first_mismatch);
    end else if (idle_clock) begin
      $error("LOCKSTEP FAIL a clock had no cycle");
    end else begin
      $display("LOCKSTEP PASS");
    end
  endfunction

endmodule
