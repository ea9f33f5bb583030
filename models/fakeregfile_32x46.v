// Simulation model of fakeregfile_32x46, with the ports of its LEF and Liberty
//
// Write on wclk under the bit mask, registered read on rclk. The read
// output holds while ren_in is low.
module fakeregfile_32x46 (
  input              wclk,
  input              wen_in,
  input      [4:0]   waddr_in,
  input      [45:0]  wdata_in,
  input      [45:0]  wmask_in,
  input              rclk,
  input              ren_in,
  input      [4:0]   raddr_in,
  output reg [45:0]  rdata_out
);

  reg [45:0] mem [0:31];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
