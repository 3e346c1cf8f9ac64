// Ordered queue of releases and refunds in front of the source coalescer, with the refund reserve.
module release_queue #(
  parameter int DEPTH   = 12,
  parameter int KEY_W   = 8,
  parameter int VALUE_W = 11,
  parameter int WINDOW  = 8,   // read edges whose accesses can still be refunded
  parameter int RESERVE = 10   // queue plus possible refunds that stops every access
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rel_valid,
  input  logic [KEY_W-1:0]             rel_key,
  input  logic [VALUE_W-1:0]           rel_value,
  input  logic                         refund_valid,
  input  logic [KEY_W-1:0]             refund_key,
  input  logic [VALUE_W-1:0]           refund_value,
  output logic [1:0]                   out_valid,
  output logic [1:0][KEY_W-1:0]        out_key,
  output logic [1:0][VALUE_W-1:0]      out_value,
  input  logic [1:0]                   out_taken,
  input  logic                         access,
  output logic                         reserve_full,
  output logic [1:0]                   overflow_count
);

  localparam int CW    = $clog2(DEPTH + 1);
  localparam int ITEM  = KEY_W + VALUE_W;
  localparam int HW    = $clog2(WINDOW + 1);

  // QUEUE STATE
  // Entry 0 is the oldest waiting input, so the two offered inputs never need a wide mux.
  logic [DEPTH-1:0][ITEM-1:0] entry_q;
  logic [CW-1:0]              count_q;

  // INPUTS OF THIS EDGE
  // The release comes first, then the refund, as the second new item when both are present.
  logic [1:0]           new_valid;
  logic [1:0][ITEM-1:0] new_item;
  logic [1:0]           new_count;

  always_comb begin
    new_valid   = '0;
    new_item[0] = '0;
    new_item[1] = '0;
    if (rel_valid) begin
      new_valid[0] = 1'b1;
      new_item[0]  = {rel_key, rel_value};
      new_valid[1] = refund_valid;
      new_item[1]  = {refund_key, refund_value};
    end else begin
      new_valid[0] = refund_valid;
      new_item[0]  = {refund_key, refund_value};
    end
    new_count = 2'(rel_valid) + 2'(refund_valid);
  end

  // OFFERED INPUTS
  // The first two items of the stream: waiting entries, then the new items.
  logic [1:0][ITEM-1:0] offer;

  always_comb begin
    if (count_q >= CW'(2)) begin
      out_valid = 2'b11;
      offer[0]  = entry_q[0];
      offer[1]  = entry_q[1];
    end else if (count_q == CW'(1)) begin
      out_valid = {new_valid[0], 1'b1};
      offer[0]  = entry_q[0];
      offer[1]  = new_item[0];
    end else begin
      out_valid = new_valid;
      offer[0]  = new_item[0];
      offer[1]  = new_item[1];
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_out
    assign out_key[p]   = offer[p][ITEM-1:VALUE_W];
    assign out_value[p] = offer[p][VALUE_W-1:0];
  end

  // QUEUE UPDATE
  // The coalescer takes a prefix of the offered inputs. Taken entries leave from the front, and
  // new items that were not taken join at the back in their order.
  logic [1:0]    taken_count;
  logic [1:0]    popped;
  logic [1:0]    consumed;                 // new items taken straight into the coalescer
  logic [1:0]    push_count;
  logic [1:0][ITEM-1:0] pushed;
  logic [CW:0]   kept;
  logic [CW+1:0] wanted;
  logic [DEPTH-1:0][ITEM-1:0] entry_next;
  logic [CW-1:0] count_next;

  always_comb begin
    taken_count = 2'(out_taken[0] && out_valid[0]) + 2'(out_taken[1] && out_valid[1] && out_taken[0]);
    if (count_q >= CW'(taken_count)) begin
      popped   = taken_count;
      consumed = 2'd0;
    end else begin
      popped   = 2'(count_q);
      consumed = taken_count - 2'(count_q);
    end
    kept       = (CW+1)'(count_q) - (CW+1)'(popped);
    push_count = new_count - consumed;
    pushed[0]  = (consumed == 2'd0) ? new_item[0] : new_item[1];
    pushed[1]  = new_item[1];
    wanted     = (CW+2)'(kept) + (CW+2)'(push_count);

    for (int i = 0; i < DEPTH; i++) begin
      if (i + 2 < DEPTH && popped == 2'd2)
        entry_next[i] = entry_q[i + 2];
      else if (i + 1 < DEPTH && popped == 2'd1)
        entry_next[i] = entry_q[i + 1];
      else
        entry_next[i] = entry_q[i];
      if ((CW+1)'(i) == kept && push_count != 2'd0)
        entry_next[i] = pushed[0];
      if ((CW+1)'(i) == kept + (CW+1)'(1) && push_count == 2'd2)
        entry_next[i] = pushed[1];
    end

    if (wanted > (CW+2)'(DEPTH)) begin
      count_next     = CW'(DEPTH);
      overflow_count = 2'(wanted - (CW+2)'(DEPTH));
    end else begin
      count_next     = CW'(wanted);
      overflow_count = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_q <= '0;
    else
      count_q <= count_next;
    entry_q <= entry_next;
  end

  // REFUND RESERVE
  // Every access of the last WINDOW read edges can still come back as a refund. The sum with the
  // waiting inputs is registered for the next read edge, so no request path sees the adder.
  logic [WINDOW-1:0] access_q;
  logic [WINDOW-1:0] access_next;
  logic [HW-1:0]     access_sum;

  always_comb begin
    access_next = {access_q[WINDOW-2:0], access};
    access_sum  = '0;
    for (int i = 0; i < WINDOW; i++)
      access_sum = access_sum + HW'(access_next[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q     <= '0;
      reserve_full <= 1'b0;
    end else begin
      access_q     <= access_next;
      reserve_full <= (CW+1)'(count_next) + (CW+1)'(access_sum) >= (CW+1)'(RESERVE);
    end
  end

endmodule
