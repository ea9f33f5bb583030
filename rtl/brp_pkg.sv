// Constants and types shared by the Foxglove-BRP core modules
package brp_pkg;

  // Correlator input register and seven stage registers
  localparam int CORR_LATENCY = 8;

  // Window, despread and peak-search strobes from brp_window_ctrl to every chain
  typedef struct packed {
    logic       win_wen;
    logic [6:0] win_waddr;
    logic       win_sel_b;
    logic       win_ren;
    logic [6:0] win_raddr;
    logic       desp_valid;
    logic [1:0] desp_unit;
    logic       peak_step;
    logic       peak_first;
    logic [4:0] peak_pair;
  } chain_strobe_t;

endpackage
