// Zero-delay models of the ASAP7 scan flops and clock gates for Verilator
//
// The kit's models build these cells from sequential UDPs, which Verilator
// evaluates in order within one edge, so a whole scan chain shifts through
// in a single clock. These models keep the kit's cell names and pins and
// update through non-blocking assignments.

`define ASAP7_SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define ASAP7_CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable_latched; \
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`define ASAP7_FLAVOURS(macro, size) \
  `macro(size``_ASAP7_75t_R) \
  `macro(size``_ASAP7_75t_L) \
  `macro(size``_ASAP7_75t_SL)

`ASAP7_FLAVOURS(ASAP7_SCAN_FLOP, SDFHx1)
`ASAP7_FLAVOURS(ASAP7_SCAN_FLOP, SDFHx2)
`ASAP7_FLAVOURS(ASAP7_SCAN_FLOP, SDFHx3)
`ASAP7_FLAVOURS(ASAP7_SCAN_FLOP, SDFHx4)

`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx1)
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx2)
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx2p67DC)
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx3)
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx4)
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx4DC)
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx5)
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx5p33DC)
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx6p67DC)
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx8DC)

`undef ASAP7_FLAVOURS
`undef ASAP7_CLOCK_GATE
`undef ASAP7_SCAN_FLOP
