// Elastic buffer memory, 32 words of 26 bits in a 32x46 register file
module brp_ebuf_mem (
  input  logic        wclk,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [25:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [25:0] rdata
);

  logic [45:0] rdata_full;

  fakeregfile_32x46 u_mem (
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  ({20'd0, wdata}),
    .wmask_in  ({20'd0, {26{1'b1}}}),
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata_full)
  );

  assign rdata = rdata_full[25:0];

endmodule
