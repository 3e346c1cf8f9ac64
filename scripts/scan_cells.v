// Scan flops, clock gates and reset synchronizer flops of ASAP7 for the shift simulation.
`timescale 1ns / 1ps

// QN changes 1 ps after the edge, so that no flop sees its neighbour's new value through the
// zero-delay clock tree. Verilator orders the tree ahead of the flops by itself, and with the delay
// it had not finished building the top model after 18 minutes, against 6 without it.
`ifdef VERILATOR
`define CLOCK_TO_Q
`else
`define CLOCK_TO_Q #0.001
`endif

`define SCAN_FLOP(name) \
module name (input CLK, input D, input SE, input SI, output reg QN); \
    always @(posedge CLK) QN <= `CLOCK_TO_Q ~(SE ? SI : D); \
endmodule

`define CLOCK_GATE(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
    reg enable; \
    always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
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

`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)

// Reset synchronizer flops of the top, outside scan: plain DFFHQN since both edges of the reset
// pins are synchronized, in any drive and Vt that repair may give them.
`define PLAIN_FLOP(name) \
module name (input CLK, input D, output reg QN); \
    always @(posedge CLK) QN <= `CLOCK_TO_Q ~D; \
endmodule

`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_SL)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_SL)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_SL)

// The same flops in netlists built before that, with an asynchronous clear and set. RESETN low
// sets QN, SETN low clears it.
`define RESET_FLOP(name) \
module name (input CLK, input D, input RESETN, input SETN, output reg QN); \
    always @(posedge CLK or negedge RESETN or negedge SETN) \
        if (!RESETN) QN <= `CLOCK_TO_Q 1'b1; \
        else if (!SETN) QN <= `CLOCK_TO_Q 1'b0; \
        else QN <= `CLOCK_TO_Q ~D; \
endmodule

`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_SL)
