// Sequential ASAP7 cells for zero-delay netlist simulation

// Flops update through nonblocking assignments, so that a flop behind a deeper
// branch of the clock tree still samples the old value of its neighbour. The
// kit's own models update in the active region and race in zero-delay runs.

`define SCAN_FLOP(name, edge_) \
module name (output reg QN, input D, SE, SI, CLK); \
  always @(edge_ CLK) QN <= ~(SE ? SI : D); \
endmodule

`define FLOP_QN(name, edge_) \
module name (output reg QN, input D, CLK); \
  always @(edge_ CLK) QN <= ~D; \
endmodule

`define FLOP_Q(name, edge_) \
module name (output reg Q, input D, CLK); \
  always @(edge_ CLK) Q <= D; \
endmodule

// SETN wins over RESETN, as in the kit's model
`define FLOP_SET_RESET(name) \
module name (output reg QN, input D, RESETN, SETN, CLK); \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!SETN) QN <= 1'b0; \
    else if (!RESETN) QN <= 1'b1; \
    else QN <= ~D; \
endmodule

// A latch opens while CLK is high (DHL) or low (DLL)
`define LATCH(name, open) \
module name (output reg Q, input D, CLK); \
  always @* if (CLK == open) Q = D; \
endmodule

// The enable is latched while CLK is low
`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, SE, CLK); \
  reg enable; \
  always @* if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`define CELLS(vt) \
`SCAN_FLOP(SDFHx1_ASAP7_75t_``vt, posedge) \
`SCAN_FLOP(SDFHx2_ASAP7_75t_``vt, posedge) \
`SCAN_FLOP(SDFHx3_ASAP7_75t_``vt, posedge) \
`SCAN_FLOP(SDFHx4_ASAP7_75t_``vt, posedge) \
`SCAN_FLOP(SDFLx1_ASAP7_75t_``vt, negedge) \
`SCAN_FLOP(SDFLx2_ASAP7_75t_``vt, negedge) \
`SCAN_FLOP(SDFLx3_ASAP7_75t_``vt, negedge) \
`SCAN_FLOP(SDFLx4_ASAP7_75t_``vt, negedge) \
`FLOP_QN(DFFHQNx1_ASAP7_75t_``vt, posedge) \
`FLOP_QN(DFFHQNx2_ASAP7_75t_``vt, posedge) \
`FLOP_QN(DFFHQNx3_ASAP7_75t_``vt, posedge) \
`FLOP_QN(DFFLQNx1_ASAP7_75t_``vt, negedge) \
`FLOP_QN(DFFLQNx2_ASAP7_75t_``vt, negedge) \
`FLOP_QN(DFFLQNx3_ASAP7_75t_``vt, negedge) \
`FLOP_Q(DFFHQx4_ASAP7_75t_``vt, posedge) \
`FLOP_Q(DFFLQx4_ASAP7_75t_``vt, negedge) \
`FLOP_SET_RESET(DFFASRHQNx1_ASAP7_75t_``vt) \
`LATCH(DHLx1_ASAP7_75t_``vt, 1'b1) \
`LATCH(DHLx2_ASAP7_75t_``vt, 1'b1) \
`LATCH(DHLx3_ASAP7_75t_``vt, 1'b1) \
`LATCH(DLLx1_ASAP7_75t_``vt, 1'b0) \
`LATCH(DLLx2_ASAP7_75t_``vt, 1'b0) \
`LATCH(DLLx3_ASAP7_75t_``vt, 1'b0) \
`CLOCK_GATE(ICGx1_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx2_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx3_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx4_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx5_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx4DC_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_``vt) \
`CLOCK_GATE(ICGx8DC_ASAP7_75t_``vt)

`CELLS(L)
`CELLS(SL)
`CELLS(R)
