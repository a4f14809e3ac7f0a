// Flops here update by nonblocking assignment, so that in a netlist without delays every flop samples
// before any flop's output moves, whatever its depth in the clock tree. The kit's own models are built
// from primitives whose outputs move at once, and deeper clock branches then take the new values.

`define SCAN_FLOP(name) \
module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always_ff @(posedge CLK) QN <= !(SE ? SI : D); \
endmodule

`define FLOP(name) \
module name (output logic QN, input logic D, input logic CLK); \
  always_ff @(posedge CLK) QN <= !D; \
endmodule

// set wins over reset, as in the kit's table
`define SET_RESET_FLOP(name) \
module name (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK); \
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!SETN) QN <= 0; \
    else if (!RESETN) QN <= 1; \
    else QN <= !D; \
endmodule

`define CLOCK_GATE(name) \
module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`FLOP(DFFHQNx1_ASAP7_75t_L)
`FLOP(DFFHQNx2_ASAP7_75t_L)
`FLOP(DFFHQNx3_ASAP7_75t_L)
`FLOP(DFFHQNx1_ASAP7_75t_R)
`FLOP(DFFHQNx2_ASAP7_75t_R)
`FLOP(DFFHQNx3_ASAP7_75t_R)
`FLOP(DFFHQNx1_ASAP7_75t_SL)
`FLOP(DFFHQNx2_ASAP7_75t_SL)
`FLOP(DFFHQNx3_ASAP7_75t_SL)

`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_SL)

// ICGx2_ASAP7_75t_L has its own file beside the macros' models, for the RTL benches
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)

`undef SCAN_FLOP
`undef FLOP
`undef SET_RESET_FLOP
`undef CLOCK_GATE
