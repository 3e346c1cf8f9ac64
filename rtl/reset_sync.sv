// Two-flop synchronizer for both edges of a reset pin.
module reset_sync (
  input  logic clk,
  input  logic arst_n,                 // reset pin, asynchronous to clk
  output logic rst_n
);

  logic meta_q;

  // No asynchronous clear, so the reset asserts at an edge and is timed to its loads like any
  // register. The flops are written here because sync_2ff's reset input leaves a tied gate on the
  // pin's path in the hierarchical netlist.
  always_ff @(posedge clk) begin
    meta_q <= arst_n;
    rst_n  <= meta_q;
  end

endmodule
