// Value-change dump of the workload for the register gating report
module power_dump;

  `define POWER_STAGE(chain, stage) \
    $dumpvars(1, foxglove_brp_tb.dut.u_chain``chain``.u_correlator.u_stage``stage``.in_valid, \
                 foxglove_brp_tb.dut.u_chain``chain``.u_correlator.u_stage``stage``.out_valid, \
                 foxglove_brp_tb.dut.u_chain``chain``.u_correlator.u_stage``stage``.out_a, \
                 foxglove_brp_tb.dut.u_chain``chain``.u_correlator.u_stage``stage``.out_b)

  `define POWER_CHAIN(chain) \
    $dumpvars(1, foxglove_brp_tb.dut.u_chain``chain``); \
    $dumpvars(1, foxglove_brp_tb.dut.u_chain``chain``.u_window); \
    $dumpvars(1, foxglove_brp_tb.dut.u_chain``chain``.u_correlator.in_valid_q, \
                 foxglove_brp_tb.dut.u_chain``chain``.u_correlator.in_word_q); \
    `POWER_STAGE(chain, 1); \
    `POWER_STAGE(chain, 2); \
    `POWER_STAGE(chain, 3); \
    `POWER_STAGE(chain, 4); \
    `POWER_STAGE(chain, 5); \
    `POWER_STAGE(chain, 6); \
    `POWER_STAGE(chain, 7)

  // Only the core side of each lane
  `define POWER_LANE(lane) \
    $dumpvars(1, foxglove_brp_tb.dut.u_lane``lane``.mem_ren, \
                 foxglove_brp_tb.dut.u_lane``lane``.head_load, \
                 foxglove_brp_tb.dut.u_lane``lane``.head_valid_q, \
                 foxglove_brp_tb.dut.u_lane``lane``.head_word_q)

  string dump_file;

  initial begin
    if (!$value$plusargs("power_dump=%s", dump_file)) begin
      dump_file = "power.vcd";
    end
    $dumpfile(dump_file);
    $dumpvars(1, foxglove_brp_tb.dut.core_clk, foxglove_brp_tb.dut.core_reset);
    $dumpvars(1, foxglove_brp_tb.dut.u_ranking);
    $dumpvars(1, foxglove_brp_tb.dut.u_bank_ctrl);
    $dumpvars(1, foxglove_brp_tb.dut.u_window_ctrl);
    $dumpvars(1, foxglove_brp_tb.dut.u_host);
    $dumpvars(1, foxglove_brp_tb.dut.u_deskew);
    `POWER_CHAIN(0);
    `POWER_CHAIN(1);
    `POWER_CHAIN(2);
    `POWER_CHAIN(3);
    `POWER_LANE(0);
    `POWER_LANE(1);
    `POWER_LANE(2);
    `POWER_LANE(3);
  end

endmodule
