// The kit's flip-flop and clock-gate models are built on UDP tables, which Verilator does
// not read, so the cells that the flow can place are modelled here from their Liberty
// functions: SDFH and DFFHQN have only QN, DLL is open while CLK is low and DHL while it is
// high, and the clock gate's latch is open while CLK is low.

`define SCAN_FLOP(name) \
module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define FLOP(name) \
module name (output logic QN, input logic D, input logic CLK); \
  always_ff @(posedge CLK) QN <= ~D; \
endmodule

`define CLOCK_GATE(name) \
module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable_latched; \
  always_latch if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`define LATCH_LOW(name) \
module name (output logic Q, input logic D, input logic CLK); \
  always_latch if (!CLK) Q = D; \
endmodule

`define LATCH_HIGH(name) \
module name (output logic Q, input logic D, input logic CLK); \
  always_latch if (CLK) Q = D; \
endmodule

`define ALL_VT(macro, cell) \
`macro(cell``_ASAP7_75t_L) \
`macro(cell``_ASAP7_75t_R) \
`macro(cell``_ASAP7_75t_SL)

`ALL_VT(SCAN_FLOP, SDFHx1)
`ALL_VT(SCAN_FLOP, SDFHx2)
`ALL_VT(SCAN_FLOP, SDFHx3)
`ALL_VT(SCAN_FLOP, SDFHx4)
`ALL_VT(FLOP, DFFHQNx1)
`ALL_VT(FLOP, DFFHQNx2)
`ALL_VT(FLOP, DFFHQNx3)
`ALL_VT(CLOCK_GATE, ICGx1)
`ALL_VT(CLOCK_GATE, ICGx2)
`ALL_VT(CLOCK_GATE, ICGx2p67DC)
`ALL_VT(CLOCK_GATE, ICGx3)
`ALL_VT(CLOCK_GATE, ICGx4)
`ALL_VT(CLOCK_GATE, ICGx4DC)
`ALL_VT(CLOCK_GATE, ICGx5)
`ALL_VT(CLOCK_GATE, ICGx5p33DC)
`ALL_VT(CLOCK_GATE, ICGx6p67DC)
`ALL_VT(CLOCK_GATE, ICGx8DC)
`ALL_VT(LATCH_LOW, DLLx1)
`ALL_VT(LATCH_LOW, DLLx2)
`ALL_VT(LATCH_LOW, DLLx3)
`ALL_VT(LATCH_HIGH, DHLx1)
`ALL_VT(LATCH_HIGH, DHLx2)
`ALL_VT(LATCH_HIGH, DHLx3)
