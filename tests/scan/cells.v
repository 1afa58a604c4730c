// Sequential cells for the scan shift simulation, in every flavour

`define ERE_SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define ERE_FLOP(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= ~D; \
endmodule

// The enable latch is open while the clock is low, as in the kit's gate.
`define ERE_CLOCK_GATE(name) \
module name (output wire GCLK, input ENA, input SE, input CLK); \
  reg open; \
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`ERE_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`ERE_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`ERE_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`ERE_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`ERE_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`ERE_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`ERE_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`ERE_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`ERE_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`ERE_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`ERE_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`ERE_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`ERE_FLOP(DFFHQNx1_ASAP7_75t_L)
`ERE_FLOP(DFFHQNx2_ASAP7_75t_L)
`ERE_FLOP(DFFHQNx3_ASAP7_75t_L)
`ERE_FLOP(DFFHQNx1_ASAP7_75t_R)
`ERE_FLOP(DFFHQNx2_ASAP7_75t_R)
`ERE_FLOP(DFFHQNx3_ASAP7_75t_R)
`ERE_FLOP(DFFHQNx1_ASAP7_75t_SL)
`ERE_FLOP(DFFHQNx2_ASAP7_75t_SL)
`ERE_FLOP(DFFHQNx3_ASAP7_75t_SL)

`ERE_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`ERE_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`ERE_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
