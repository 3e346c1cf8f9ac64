// Reset synchronizer with synchronous assertion and release through two plain flip-flops.
module reset_sync (
  input  logic clk,
  input  logic arst_n,                 // reset pin, asynchronous to clk
  output logic rst_n
);

  logic meta_q;

  // The pin enters the D pin of the first flop like any foreign signal, with no asynchronous clear
  // or set, so the output is an ordinary register of clk and is timed as one. It follows the pin
  // one edge after the first edge that samples the new level: with edge c the first to sample the
  // pin low, the output is low from edge c + 1, so the logic it resets is reset at edge c + 2.
  // The flops are written here rather than through sync_2ff, whose reset input would put a gate
  // tied high between the pin and the first flop in the top's hierarchical netlist.
  always_ff @(posedge clk) begin
    meta_q <= arst_n;
    rst_n  <= meta_q;
  end

endmodule
