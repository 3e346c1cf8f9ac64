`timescale 1ns / 1ps

module scan_shift_top_tb;
  localparam int Chains = 9;
  localparam int CoreChains = 8;
  localparam int MaxCycles = 32768;

  logic clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;
  logic [Chains-1:0] sent [MaxCycles];
  logic [Chains-1:0] seen [MaxCycles];
  int cycles;
  int flops;

  // Only clocks, resets and scan are driven; every other input is held low. With scan_en high
  // every scan flop takes SI and every clock gate is open.
  adm_top dut (
    .clk(clk),
    .mgmt_clk(mgmt_clk),
    .rst_n(1'b1),
    .mgmt_rst_n(1'b1),
    .enq_valid('0),
    .enq_data('0),
    .rel_valid('0),
    .rel_data('0),
    .dec_valid(),
    .dec_data(),
    .dec_ready(),
    .mgmt_in_valid(1'b0),
    .mgmt_in_data('0),
    .mgmt_in_last(1'b0),
    .mgmt_in_ready(),
    .mgmt_out_valid(),
    .mgmt_out_data(),
    .mgmt_out_last(),
    .mgmt_out_ready(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT CLOCKS
  // clk at 100 MHz and mgmt_clk at half that rate, so a chain that mixes the two clocks can not
  // return either stream as a plain delay.
  always #5 clk = ~clk;
  always #10 mgmt_clk = ~mgmt_clk;

  // Length of one chain, or 0 if its stream never comes back. Every SDFH inverts, so an odd chain
  // returns the stream inverted.
  function automatic int chain_length(int chain, int count, output bit parity_miss);
    parity_miss = 1'b0;
    for (int delay = 0; delay < count / 2; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match;
        match = 1'b1;
        for (int t = delay; t < count && match; t++)
          if (seen[t][chain] !== (sent[t - delay][chain] ^ invert[0])) match = 1'b0;
        if (match) begin
          parity_miss = (invert != (delay + 1) % 2);
          return delay + 1;
        end
      end
    end
    return 0;
  endfunction

  initial begin
    int total;
    int failures;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 16000;
    if (!$value$plusargs("flops=%d", flops)) flops = -1;
    if (cycles > MaxCycles) cycles = MaxCycles;

    // A random stream goes in on every falling edge of a chain's clock; scan_out is read back
    // 4 ns after each rising edge.
    fork
      for (int t = 0; t < cycles; t++) begin
        @(negedge clk);
        scan_in[CoreChains-1:0] = CoreChains'($urandom);
        sent[t][CoreChains-1:0] = scan_in[CoreChains-1:0];
        @(posedge clk);
        #4;
        seen[t][CoreChains-1:0] = scan_out[CoreChains-1:0];
      end
      for (int t = 0; t < cycles / 2; t++) begin
        @(negedge mgmt_clk);
        scan_in[CoreChains] = 1'($urandom);
        sent[t][CoreChains] = scan_in[CoreChains];
        @(posedge mgmt_clk);
        #4;
        seen[t][CoreChains] = scan_out[CoreChains];
      end
    join

    total = 0;
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int length;
      bit parity_miss;
      length = chain_length(chain, chain < CoreChains ? cycles : cycles / 2, parity_miss);
      if (length == 0) begin
        $display("MISS chain %0d: the stream does not come back within %0d cycles of its clock", chain,
                 (chain < CoreChains ? cycles : cycles / 2) / 2);
        failures++;
      end else begin
        $display("chain %0d: %0d flops (%s)", chain, length, chain < CoreChains ? "clk" : "mgmt_clk");
        if (parity_miss) begin
          $display("MISS chain %0d: %0d flops, but the stream comes back %s", chain, length,
                   length % 2 ? "upright" : "inverted");
          failures++;
        end
      end
      total += length;
    end

    if (flops >= 0 && total != flops) begin
      $display("MISS the chains hold %0d flops, the netlists %0d", total, flops);
      failures++;
    end
    if (failures == 0) $display("scan_shift_top: PASS (%0d flops in %0d chains)", total, Chains);
    else $display("scan_shift_top: FAIL (%0d)", failures);
    $finish;
  end
endmodule
