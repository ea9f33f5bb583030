// Foxglove-BRP beam-refinement training receiver, top level
module foxglove_brp #(
  parameter int CORR_WIDTH = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,

  input  logic        lane0_valid,
  input  logic        lane0_marker,
  input  logic [23:0] lane0_data,
  input  logic        lane1_valid,
  input  logic        lane1_marker,
  input  logic [23:0] lane1_data,
  input  logic        lane2_valid,
  input  logic        lane2_marker,
  input  logic [23:0] lane2_data,
  input  logic        lane3_valid,
  input  logic        lane3_marker,
  input  logic [23:0] lane3_data,

  input  logic [31:0] cmd_data,
  input  logic        cmd_first,
  input  logic        cmd_last,
  input  logic        cmd_valid,
  output logic        cmd_ready,

  output logic [63:0] res_data,
  output logic        res_first,
  output logic        res_last,
  output logic        res_valid,
  input  logic        res_ready,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Core reset

  logic core_reset_early;
  logic core_reset;

  logic core_rst_synced_n;

  brp_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .synced_n    (core_rst_synced_n),
    .reset_early (core_reset_early),
    .reset       (core_reset)
  );

  // Lanes

  // The write-side reset synchronizers carry their lane's name (u_laneN_wr_*)
  // for the lane regions of the floorplan. Only the core reset needs the
  // early output. A reset pin enters only its own clock's synchronizer; the
  // other domain resynchronizes that synchronizer's flop, so each crossing
  // runs flop to flop under the 700 ps bound, whatever the pin's budget.
  /* verilator lint_off PINCONNECTEMPTY */
  logic [3:0]       lane_wr_core_reset;
  logic [3:0]       lane_wr_lane_reset;
  logic [3:0]       lane_wr_reset;
  logic [3:0]       lane_rd_lane_reset;
  logic [3:0]       lane_rd_reset;
  logic [3:0]       lane_rst_synced_n;
  logic [3:0]       head_valid;
  logic [3:0][25:0] head_word;
  logic [3:0]       pop;
  logic [3:0]       rd_up;

  assign lane_wr_reset = lane_wr_core_reset | lane_wr_lane_reset;
  assign lane_rd_reset = {4{core_reset}} | lane_rd_lane_reset;

  brp_reset_sync u_lane0_wr_core_reset_sync (
    .clk         (lane_clk0),
    .rst_n       (core_rst_synced_n),
    .synced_n    (),
    .reset_early (),
    .reset       (lane_wr_core_reset[0])
  );

  brp_reset_sync u_lane0_wr_lane_reset_sync (
    .clk         (lane_clk0),
    .rst_n       (lane_rst_n0),
    .synced_n    (lane_rst_synced_n[0]),
    .reset_early (),
    .reset       (lane_wr_lane_reset[0])
  );

  brp_reset_sync u_lane0_rd_reset_sync (
    .clk         (core_clk),
    .rst_n       (lane_rst_synced_n[0]),
    .synced_n    (),
    .reset_early (),
    .reset       (lane_rd_lane_reset[0])
  );

  brp_lane_ingress u_lane0 (
    .lane_clk    (lane_clk0),
    .wr_reset    (lane_wr_reset[0]),
    .lane_valid  (lane0_valid),
    .lane_marker (lane0_marker),
    .lane_data   (lane0_data),
    .core_clk    (core_clk),
    .rd_reset    (lane_rd_reset[0]),
    .head_valid  (head_valid[0]),
    .head_word   (head_word[0]),
    .pop         (pop[0]),
    .rd_up       (rd_up[0])
  );

  brp_reset_sync u_lane1_wr_core_reset_sync (
    .clk         (lane_clk1),
    .rst_n       (core_rst_synced_n),
    .synced_n    (),
    .reset_early (),
    .reset       (lane_wr_core_reset[1])
  );

  brp_reset_sync u_lane1_wr_lane_reset_sync (
    .clk         (lane_clk1),
    .rst_n       (lane_rst_n1),
    .synced_n    (lane_rst_synced_n[1]),
    .reset_early (),
    .reset       (lane_wr_lane_reset[1])
  );

  brp_reset_sync u_lane1_rd_reset_sync (
    .clk         (core_clk),
    .rst_n       (lane_rst_synced_n[1]),
    .synced_n    (),
    .reset_early (),
    .reset       (lane_rd_lane_reset[1])
  );

  brp_lane_ingress u_lane1 (
    .lane_clk    (lane_clk1),
    .wr_reset    (lane_wr_reset[1]),
    .lane_valid  (lane1_valid),
    .lane_marker (lane1_marker),
    .lane_data   (lane1_data),
    .core_clk    (core_clk),
    .rd_reset    (lane_rd_reset[1]),
    .head_valid  (head_valid[1]),
    .head_word   (head_word[1]),
    .pop         (pop[1]),
    .rd_up       (rd_up[1])
  );

  brp_reset_sync u_lane2_wr_core_reset_sync (
    .clk         (lane_clk2),
    .rst_n       (core_rst_synced_n),
    .synced_n    (),
    .reset_early (),
    .reset       (lane_wr_core_reset[2])
  );

  brp_reset_sync u_lane2_wr_lane_reset_sync (
    .clk         (lane_clk2),
    .rst_n       (lane_rst_n2),
    .synced_n    (lane_rst_synced_n[2]),
    .reset_early (),
    .reset       (lane_wr_lane_reset[2])
  );

  brp_reset_sync u_lane2_rd_reset_sync (
    .clk         (core_clk),
    .rst_n       (lane_rst_synced_n[2]),
    .synced_n    (),
    .reset_early (),
    .reset       (lane_rd_lane_reset[2])
  );

  brp_lane_ingress u_lane2 (
    .lane_clk    (lane_clk2),
    .wr_reset    (lane_wr_reset[2]),
    .lane_valid  (lane2_valid),
    .lane_marker (lane2_marker),
    .lane_data   (lane2_data),
    .core_clk    (core_clk),
    .rd_reset    (lane_rd_reset[2]),
    .head_valid  (head_valid[2]),
    .head_word   (head_word[2]),
    .pop         (pop[2]),
    .rd_up       (rd_up[2])
  );

  brp_reset_sync u_lane3_wr_core_reset_sync (
    .clk         (lane_clk3),
    .rst_n       (core_rst_synced_n),
    .synced_n    (),
    .reset_early (),
    .reset       (lane_wr_core_reset[3])
  );

  brp_reset_sync u_lane3_wr_lane_reset_sync (
    .clk         (lane_clk3),
    .rst_n       (lane_rst_n3),
    .synced_n    (lane_rst_synced_n[3]),
    .reset_early (),
    .reset       (lane_wr_lane_reset[3])
  );

  brp_reset_sync u_lane3_rd_reset_sync (
    .clk         (core_clk),
    .rst_n       (lane_rst_synced_n[3]),
    .synced_n    (),
    .reset_early (),
    .reset       (lane_rd_lane_reset[3])
  );

  brp_lane_ingress u_lane3 (
    .lane_clk    (lane_clk3),
    .wr_reset    (lane_wr_reset[3]),
    .lane_valid  (lane3_valid),
    .lane_marker (lane3_marker),
    .lane_data   (lane3_data),
    .core_clk    (core_clk),
    .rd_reset    (lane_rd_reset[3]),
    .head_valid  (head_valid[3]),
    .head_word   (head_word[3]),
    .pop         (pop[3]),
    .rd_up       (rd_up[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Deskew

  logic [1:0]       cfg_tx_m1;
  logic [5:0]       cfg_cand_m1;
  logic [23:0]      cfg_noise;
  logic [11:0]      cfg_thresh;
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

  brp_deskew u_deskew (
    .clk         (core_clk),
    .reset       (core_reset),
    .head_valid  (head_valid),
    .head_word   (head_word),
    .pop         (pop),
    .rd_up       (rd_up),
    .rd_reset    (lane_rd_reset),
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

  // Window control and chains

  brp_pkg::chain_strobe_t strobe;
  logic                   pk_valid;
  logic [1:0]             pk_t;
  logic [3:0][63:0]       pk_word;
  logic [5:0]             pk_cand;
  logic                   pk_last;
  logic                   pk_fail;
  logic [4:0]             pk_cause;
  logic [7:0]             pk_drops;
  logic [15:0]            pk_seq;
  logic [43:0]            pk_cfg;

  brp_window_ctrl u_window_ctrl (
    .clk       (core_clk),
    .reset     (core_reset),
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

  brp_chain_datapath #(
    .CORR_WIDTH (CORR_WIDTH)
  ) u_chain0 (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .corr_valid (corr_valid[0]),
    .corr_word  (corr_word[0]),
    .strobe     (strobe),
    .pk_word    (pk_word[0])
  );

  brp_chain_datapath #(
    .CORR_WIDTH (CORR_WIDTH)
  ) u_chain1 (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .corr_valid (corr_valid[1]),
    .corr_word  (corr_word[1]),
    .strobe     (strobe),
    .pk_word    (pk_word[1])
  );

  brp_chain_datapath #(
    .CORR_WIDTH (CORR_WIDTH)
  ) u_chain2 (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .corr_valid (corr_valid[2]),
    .corr_word  (corr_word[2]),
    .strobe     (strobe),
    .pk_word    (pk_word[2])
  );

  brp_chain_datapath #(
    .CORR_WIDTH (CORR_WIDTH)
  ) u_chain3 (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .corr_valid (corr_valid[3]),
    .corr_word  (corr_word[3]),
    .strobe     (strobe),
    .pk_word    (pk_word[3])
  );

  // Channel banks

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
  logic             bank_rd_req;
  logic [1:0]       bank_rd_chain;
  logic [7:0]       bank_rd_addr;
  logic             bank_rd_ack;
  logic [63:0]      bank_rd_data;

  brp_bank_ctrl u_bank_ctrl (
    .clk           (core_clk),
    .reset         (core_reset),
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

  // Ranking

  logic             list_valid;
  logic [15:0]      list_seq;
  logic [5:0]       list_status;
  logic [6:0]       list_ranked;
  logic [3:0]       list_count;
  logic [1:0]       list_tx_m1;
  logic [7:0]       list_drops;
  logic [7:0][20:0] list_entry;

  brp_ranking u_ranking (
    .clk         (core_clk),
    .reset       (core_reset),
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

  // Host interface

  brp_host u_host (
    .clk           (core_clk),
    .reset_early   (core_reset_early),
    .reset         (core_reset),
    .cmd_data      (cmd_data),
    .cmd_first     (cmd_first),
    .cmd_last      (cmd_last),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .res_data      (res_data),
    .res_first     (res_first),
    .res_last      (res_last),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .list_valid    (list_valid),
    .list_seq      (list_seq),
    .list_status   (list_status),
    .list_ranked   (list_ranked),
    .list_count    (list_count),
    .list_tx_m1    (list_tx_m1),
    .list_drops    (list_drops),
    .list_entry    (list_entry),
    .bank_rd_req   (bank_rd_req),
    .bank_rd_chain (bank_rd_chain),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rd_ack   (bank_rd_ack),
    .bank_rd_data  (bank_rd_data),
    .cfg_tx_m1     (cfg_tx_m1),
    .cfg_cand_m1   (cfg_cand_m1),
    .cfg_noise     (cfg_noise),
    .cfg_thresh    (cfg_thresh),
    .lane_up       (lane_up),
    .seq_open      (seq_open),
    .seq_started   (seq_started),
    .seq_failed    (seq_failed)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 16'd0;

endmodule
