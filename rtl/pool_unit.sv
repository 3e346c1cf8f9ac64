// Service pool and headroom pool counters of the whole buffer.
module pool_unit (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [7:0][119:0] pool_delta,     // five signed 24-bit deltas per slice
  output logic [99:0]       pool_free,

  input  logic              size_write,
  input  logic [7:0]        pool_index,
  input  logic [19:0]       size_wdata,
  output logic [19:0]       pool_size,
  output logic [20:0]       pool_used,
  output logic [15:0]       underflow_count
);

  localparam int POOLS = 5;
  localparam int USED  = 21;               // used count: any 20-bit size plus the largest overdraw
  localparam int WIDTH = 28;               // used count plus eight 24-bit deltas, signed

  logic [POOLS-1:0][WIDTH-1:0] sum_q;      // carry-save pair of the delta sum
  logic [POOLS-1:0][WIDTH-1:0] carry_q;
  logic [POOLS-1:0][USED-1:0]  used_q;
  logic [POOLS-1:0][19:0]      free_q;
  logic [POOLS-1:0][19:0]      size_q;
  logic [POOLS-1:0][19:0]      size_next;
  logic [POOLS-1:0]            underflow_q;
  logic [15:0]                 underflow_count_q;

  logic [POOLS-1:0][WIDTH-1:0] delta_sum;
  logic [POOLS-1:0][WIDTH-1:0] delta_carry;
  logic [POOLS-1:0][USED-1:0]  used_next;
  logic [POOLS-1:0][19:0]      free_next;
  logic [POOLS-1:0]            underflow;
  logic [2:0]                  underflows;
  logic [16:0]                 underflow_sum;

  // 3:2 compressor, returns {carry, sum}
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                  input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    compress = {carry, sum};
  endfunction

  // DELTA SUM (edge c+2)
  // The deltas arrive over long wires from every slice, so this edge keeps the sum in carry-save
  // form and the carry-propagate adder moves to the used count. Everything is modulo 2^28, which
  // holds the used count plus any eight 24-bit deltas exactly.
  for (genvar p = 0; p < POOLS; p++) begin : g_sum
    logic [7:0][WIDTH-1:0] term;
    logic [WIDTH-1:0]      s1, c1, s2, c2, s3, c3, s4, c4, s5, c5, s6, c6;

    for (genvar s = 0; s < 8; s++) begin : g_term
      assign term[s] = {{(WIDTH-24){pool_delta[s][24*p+23]}}, pool_delta[s][24*p +: 24]};
    end

    assign {c1, s1} = compress(term[0], term[1], term[2]);
    assign {c2, s2} = compress(term[3], term[4], term[5]);
    assign {c3, s3} = compress(s1, c1, s2);
    assign {c4, s4} = compress(c2, term[6], term[7]);
    assign {c5, s5} = compress(s3, c3, s4);
    assign {c6, s6} = compress(s5, c5, c4);
    assign delta_sum[p]   = s6;
    assign delta_carry[p] = c6;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_q   <= '0;
      carry_q <= '0;
    end else begin
      sum_q   <= delta_sum;
      carry_q <= delta_carry;
    end
  end

  // USED AND FREE COUNTS (edge c+3)
  // The free count is registered here from the next used count and the next size, so that
  // pool_free leaves a register. The difference is formed beside the total, for the kept size and
  // for a written one, and the size write only selects between them at the end.
  for (genvar p = 0; p < POOLS; p++) begin : g_used
    logic             write;
    logic [WIDTH-1:0] total;
    logic [WIDTH-1:0] remain_kept;
    logic [WIDTH-1:0] remain_written;
    logic [WIDTH-1:0] remain;

    assign write        = size_write && (pool_index == 8'(p));
    assign size_next[p] = write ? size_wdata : size_q[p];

    assign total          = WIDTH'(used_q[p]) + sum_q[p] + carry_q[p];
    assign remain_kept    = WIDTH'(size_q[p]) - WIDTH'(used_q[p]) - sum_q[p] - carry_q[p];
    assign remain_written = WIDTH'(size_wdata) - WIDTH'(used_q[p]) - sum_q[p] - carry_q[p];
    assign remain         = write ? remain_written : remain_kept;

    // The used count follows every charge and saturates only at 0. A pool is overdrawn by at most
    // 8 slices x 5 cycles x 2047 cells (81,880) above its size, so with any 20-bit size the total
    // stays below 2^21 and its bits above the used count are zero whenever it is not negative.
    // The free count is 0 from used >= size, and otherwise below the size, so 20 bits hold it.
    assign underflow[p] = total[WIDTH-1];
    assign used_next[p] = underflow[p] ? '0 : total[USED-1:0];
    assign free_next[p] = underflow[p]     ? size_next[p]
                        : remain[WIDTH-1]  ? 20'd0
                        : remain[19:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q      <= '0;
      underflow_q <= '0;
      free_q      <= size_next;
    end else begin
      used_q      <= used_next;
      underflow_q <= underflow;
      free_q      <= free_next;
    end
  end

  // FREE COUNTS
  // Every slice registers them at edge c+4.
  assign pool_free = free_q;

  // POOL SIZES
  // Sizes have no reset because they are kept over a core reset.
  always_ff @(posedge clk) begin
    size_q <= size_next;
  end

  always_comb begin
    pool_size = 20'd0;
    pool_used = '0;
    for (int p = 0; p < POOLS; p++) begin
      if (pool_index == 8'(p)) begin
        pool_size = size_q[p];
        pool_used = used_q[p];
      end
    end
  end

  // UNDERFLOW STATUS
  always_comb begin
    underflows = 3'd0;
    for (int p = 0; p < POOLS; p++)
      underflows = underflows + 3'(underflow_q[p]);
  end

  assign underflow_sum = {1'b0, underflow_count_q} + {14'd0, underflows};

  always_ff @(posedge clk) begin
    if (!rst_n)
      underflow_count_q <= 16'd0;
    else if (underflow_sum[16])
      underflow_count_q <= 16'hffff;
    else
      underflow_count_q <= underflow_sum[15:0];
  end

  assign underflow_count = underflow_count_q;

endmodule
