// Request and release intake, ingress test and ingress counter updates.
module slice_ingress (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  dec_ready,
  input  logic                  clear_en,
  input  logic [5:0]            clear_addr,

  input  logic                  enq_valid,
  input  logic [31:0]           enq_data,
  input  logic                  rel_valid,
  input  logic [31:0]           rel_data,

  output logic                  table_req_valid,
  output logic [7:0]            ingress_table_addr,
  output logic [7:0]            egress_table_addr,
  output logic [7:0]            ingress_table_next,
  output logic [7:0]            egress_table_next,
  input  logic                  ingress_table_busy,
  input  logic                  egress_table_busy,
  input  logic [63:0]           ingress_thresholds,
  input  logic [63:0]           egress_thresholds,

  input  logic [4:0][19:0]      pool_free_q,

  input  logic                  refund_valid,
  input  logic [7:0]            refund_key,
  input  logic [10:0]           refund_length,

  output logic                  result_valid,
  output logic [1:0]            result_class,
  output logic [2:0]            result_reason,
  output logic [4:0]            result_port,
  output logic [2:0]            result_group,
  output logic [1:0]            result_pool,
  output logic [2:0]            result_owner,
  output logic [10:0]           result_length,

  output logic                  xbar_enq_valid,
  output logic [60:0]           xbar_enq_data,
  output logic                  xbar_rel_valid,
  output logic [21:0]           xbar_rel_data,

  output logic [3:0]            change_valid,
  output logic [3:0][1:0]       change_pool,
  output logic [3:0][19:0]      shared_written,
  output logic [3:0][19:0]      shared_read,
  output logic [3:0][19:0]      headroom_written,
  output logic [3:0][19:0]      headroom_read,

  output logic [2:0]            underflow_inc,
  output logic [1:0]            overflow_inc
);

  localparam logic [19:0] COUNT_MAX = 20'hfffff;

  // Charged classes
  localparam logic [1:0] MINIMUM  = 2'd0;
  localparam logic [1:0] SHARED   = 2'd1;
  localparam logic [1:0] HEADROOM = 2'd2;
  localparam logic [1:0] NONE     = 2'd3;

  // Shared limit F * 2^(e-7) with e = min(code, 10)
  function automatic logic [22:0] shared_limit(input logic [19:0] free, input logic [3:0] code);
    case (code)
      4'd0:    return {3'd0, 7'd0, free[19:7]};
      4'd1:    return {3'd0, 6'd0, free[19:6]};
      4'd2:    return {3'd0, 5'd0, free[19:5]};
      4'd3:    return {3'd0, 4'd0, free[19:4]};
      4'd4:    return {3'd0, 3'd0, free[19:3]};
      4'd5:    return {3'd0, 2'd0, free[19:2]};
      4'd6:    return {3'd0, 1'd0, free[19:1]};
      4'd7:    return {3'd0, free};
      4'd8:    return {2'd0, free, 1'd0};
      4'd9:    return {1'd0, free, 2'd0};
      default: return {free, 3'd0};
    endcase
  endfunction

  // Difference that saturates at zero, from a sum that lies within +-2^20
  function automatic logic [19:0] floor_zero(input logic [20:0] sum);
    return sum[20] ? 20'd0 : sum[19:0];
  endfunction

  // REQUEST AND RELEASE REGISTERS
  logic        req_valid_q;
  logic [31:0] req_q;
  logic        rel_valid_q;
  logic [31:0] rel_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      rel_valid_q <= 1'b0;
    end else begin
      req_valid_q <= enq_valid && dec_ready;
      rel_valid_q <= rel_valid && dec_ready;
    end
  end

  always_ff @(posedge clk) begin
    req_q <= enq_data;
    rel_q <= rel_data;
  end

  // COUNTER ADDRESSES
  logic [4:0] req_port;
  logic [2:0] req_group;
  logic [1:0] req_bank;
  logic [5:0] req_word;
  logic [7:0] req_key;
  logic [4:0] rel_port;
  logic [2:0] rel_group;
  logic [7:0] rel_key;

  assign req_port  = req_q[4:0];
  assign req_group = req_q[15:13];
  assign req_bank  = req_port[1:0] ^ req_group[1:0];
  assign req_word  = {req_port, req_group[2]};
  assign req_key   = {req_word, req_bank};

  assign rel_port  = rel_q[4:0];
  assign rel_group = rel_q[15:13];
  assign rel_key   = {rel_port, rel_group[2], rel_port[1:0] ^ rel_group[1:0]};

  assign table_req_valid    = req_valid_q;
  assign ingress_table_addr = {req_port, req_group};
  assign egress_table_addr  = req_q[12:5];
  assign ingress_table_next = {enq_data[4:0], enq_data[15:13]};
  assign egress_table_next  = enq_data[12:5];

  // COALESCER
  logic [1:0]            coal_in_valid;
  logic [1:0][7:0]       coal_in_key;
  logic [1:0][0:0][19:0] coal_in_value;
  logic [3:0]            cand_valid;
  logic [3:0][7:0]       cand_key;
  logic [3:0][0:0][19:0] cand_value;
  logic [3:0][19:0]      cand_release;
  logic [3:0]            cand_urgent;
  logic [3:0]            drain;
  logic [3:0]            fold_en;
  logic [3:0][7:0]       fold_key;
  logic [3:0]            fold_hit_unused;
  logic [3:0][0:0][19:0] fold_value_unused;
  logic [1:0]            coal_taken;
  logic [1:0][10:0]      coal_length;
  logic                  reserve_full;
  logic [1:0]            coal_overflow_unused;  // none with inputs taken in order
  logic [3:0]            occupancy_unused;
  logic [26:0]           thresholds_unused;  // stored, unused by admission
  logic [1:0]            release_pool_unused; // cells return to the word's own pool

  assign release_pool_unused = rel_q[20:19];

  // SOURCE QUEUE
  // Releases and refunds that find no place in the coalescer wait here in order. Requests are
  // held off while the queue and the refunds still possible could outgrow it.
  release_queue #(
    .DEPTH   (12),
    .KEY_W   (8),
    .VALUE_W (11),
    .WINDOW  (8),
    .RESERVE (10)
  ) u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .rel_valid      (rel_valid_q),
    .rel_key        (rel_key),
    .rel_value      (rel_q[31:21]),
    .refund_valid   (refund_valid),
    .refund_key     (refund_key),
    .refund_value   (refund_length),
    .out_valid      (coal_in_valid),
    .out_key        (coal_in_key),
    .out_value      (coal_length),
    .out_taken      (coal_taken),
    .access         (|fold_en),
    .reserve_full   (reserve_full),
    .overflow_count (overflow_inc)
  );

  assign coal_in_value[0][0] = {9'd0, coal_length[0]};
  assign coal_in_value[1][0] = {9'd0, coal_length[1]};

  release_coalescer #(
    .ENTRIES   (8),
    .HIGH_MARK (6),
    .AGE_LIMIT (8),
    .INPUTS    (2),
    .KEY_W     (8),
    .FIELDS    (1),
    .FIELD_W   (20),
    .IN_ORDER  (1'b1)
  ) u_coalescer (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (coal_in_valid),
    .in_key         (coal_in_key),
    .in_value       (coal_in_value),
    .in_taken       (coal_taken),
    .cand_valid     (cand_valid),
    .cand_key       (cand_key),
    .cand_value     (cand_value),
    .cand_urgent    (cand_urgent),
    .drain          (drain),
    .fold_en        (fold_en),
    .fold_key       (fold_key),
    .fold_hit       (fold_hit_unused),
    .fold_value     (fold_value_unused),
    .fold_input     (),
    .overflow_count (coal_overflow_unused),
    .occupancy      (occupancy_unused)
  );

  // BANK SLOTS AT THE READ EDGE
  // Each bank serves an urgent entry, else the request, else its oldest entry. A folding bank's
  // candidate value is the folded entry's sum (zero without a match), so it is the bank's
  // release sum in every case. A full refund reserve takes the request off every bank.
  logic             table_busy;
  logic [3:0]       req_here;
  logic [3:0]       urgent;
  logic             ingress_busy;
  logic [3:0]       rd_en;
  logic [3:0][5:0]  rd_addr;
  logic [3:0][63:0] rd_data;
  logic [3:0][19:0] read_u;                  // counter fields of each bank's read word
  logic [3:0][19:0] read_s;
  logic [3:0][19:0] read_h;
  logic [3:0][1:0]  read_p;

  assign table_busy = ingress_table_busy || egress_table_busy;

  for (genvar b = 0; b < 4; b++) begin : g_slot
    assign req_here[b] = req_valid_q && !table_busy && (req_bank == 2'(b));
    assign urgent[b]   = cand_valid[b] && cand_urgent[b];
    assign fold_en[b]  = req_here[b] && !urgent[b] && !reserve_full;
    assign fold_key[b] = req_key;
    assign drain[b]    = cand_valid[b] && !fold_en[b];
    assign rd_en[b]    = fold_en[b] || cand_valid[b];
    assign rd_addr[b]  = fold_en[b] ? req_word : cand_key[b][7:2];
  end

  assign ingress_busy = |(req_here & (urgent | {4{reserve_full}}));

  // STAGE 1 REGISTERS
  logic             s1_valid_q;
  logic [31:0]      s1_req_q;
  logic             s1_access_q;
  logic [2:0]       s1_reason_q;
  logic [3:0]       op_valid_q;
  logic [3:0][5:0]  op_word_q;
  logic [3:0][19:0] op_release_q;
  logic [19:0]      enq_release_q;
  logic             rel_out_valid_q;
  logic [21:0]      rel_out_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q      <= 1'b0;
      op_valid_q      <= '0;
      rel_out_valid_q <= 1'b0;
    end else begin
      s1_valid_q      <= req_valid_q;
      op_valid_q      <= rd_en;
      rel_out_valid_q <= rel_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s1_req_q     <= req_q;
    s1_access_q  <= |fold_en;
    s1_reason_q  <= table_busy ? 3'd3 : ingress_busy ? 3'd2 : 3'd0;
    op_word_q    <= rd_addr;
    rel_out_q    <= {rel_q[12:10], rel_q[31:21], rel_q[18:16], rel_q[9:5]};
    for (int b = 0; b < 4; b++)
      op_release_q[b] <= cand_release[b];
    enq_release_q <= cand_release[req_bank];
  end

  // STORE STAGE AND FORWARDING
  // The new word of an update is registered and written into its bank at the next edge, so the
  // update path ends at flops instead of at the macro pins. A read then finds two words that
  // its bank does not hold: the update registered at the read edge, and the update written at
  // that edge. Both, and the zero of a clear, are picked by one-hot selects registered at the
  // read edge, so the correction disappears into the bank select. Copies are kept apart so that
  // no select drives more than about twenty loads between the macro read and the write data.
  logic [3:0][63:0] macro_data;
  logic [3:0]       store_valid_q;
  logic [3:0][5:0]  store_word_q;
  logic [3:0][61:0] update_q;                // new word, written at the next edge
  logic [3:0][61:0] new_words;
  logic [3:0][61:0] written_q;               // new word written at the last edge
  logic [3:0]       req_update;              // the request word is updated at this edge
  logic [3:0]       req_written;             // the request word is written at this edge
  logic [3:0]       req_cleared;
  logic [3:0]       req_bank_word;           // the bank holds the request word
  logic [3:0]       from_update;
  logic [3:0]       from_written;
  logic [3:0]       from_bank;
  logic [3:0][3:0]  from_update_q;           // per field: U, S, H, P
  logic [3:0][3:0]  from_written_q;
  logic [3:0][3:0]  from_bank_q;
  logic [2:0][3:0]  bank_pick_q;             // per field: U, S, H with P
  logic [2:0][3:0]  update_pick_q;
  logic [2:0][3:0]  written_pick_q;
  logic [3:0][3:0]  write_q;
  logic [3:0]       pool_pick_q;

  for (genvar b = 0; b < 4; b++) begin : g_match
    logic cand_update;
    logic cand_written;
    logic cand_cleared;

    // An update is dropped at an edge that clears, and the clear writes zero
    assign req_update[b]   = !clear_en && op_valid_q[b] && (req_word == op_word_q[b]);
    assign req_written[b]  = store_valid_q[b] && (req_word == store_word_q[b]);
    assign req_cleared[b]  = clear_en && (req_word == clear_addr);
    assign cand_update     = cand_valid[b] && !clear_en && op_valid_q[b] && (cand_key[b][7:2] == op_word_q[b]);
    assign cand_written    = cand_valid[b] && store_valid_q[b] && (cand_key[b][7:2] == store_word_q[b]);
    assign cand_cleared    = cand_valid[b] && clear_en && (cand_key[b][7:2] == clear_addr);

    assign req_bank_word[b] = !(req_update[b] || req_written[b] || req_cleared[b]);
    assign from_update[b]   = fold_en[b] ? req_update[b] : cand_update;
    assign from_written[b]  = fold_en[b] ? req_written[b] && !req_update[b] && !req_cleared[b]
                                         : cand_written && !cand_update && !cand_cleared;
    assign from_bank[b]     = fold_en[b] ? req_bank_word[b] : !(cand_update || cand_written || cand_cleared);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      store_valid_q <= '0;
    else
      store_valid_q <= op_valid_q & ~{4{clear_en}};
  end

  always_ff @(posedge clk) begin
    store_word_q <= op_word_q;
    update_q  <= new_words;
    written_q <= update_q;
  end

  for (genvar f = 0; f < 4; f++) begin : g_from_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        from_update_q[f]  <= '0;
        from_written_q[f] <= '0;
        from_bank_q[f]    <= '1;
      end else begin
        from_update_q[f]  <= from_update;
        from_written_q[f] <= from_written;
        from_bank_q[f]    <= from_bank;
      end
    end
  end

  for (genvar f = 0; f < 3; f++) begin : g_pick_copy
    (* keep *)
    always_ff @(posedge clk) begin
      bank_pick_q[f]    <= fold_en & ({4{!rst_n}} | req_bank_word);
      update_pick_q[f]  <= fold_en & {4{rst_n}} & req_update;
      written_pick_q[f] <= fold_en & {4{rst_n}} & req_written & ~req_update & ~req_cleared;
    end
  end

  for (genvar f = 0; f < 4; f++) begin : g_write_copy
    (* keep *)
    always_ff @(posedge clk) write_q[f] <= fold_en;
  end

  // The pool of the request, decoded for the free count select
  (* keep *)
  always_ff @(posedge clk) pool_pick_q <= 4'b0001 << req_q[20:19];

  assign xbar_rel_valid = rel_out_valid_q;
  assign xbar_rel_data  = rel_out_q;

  // COUNTER BANKS
  logic [3:0][63:0] stored_data;

  for (genvar b = 0; b < 4; b++) begin : g_store
    assign stored_data[b] = {2'd0, update_q[b]};
  end

  counter_bank_set #(
    .DATA_W  (62),
    .FORWARD (1'b0)
  ) u_counters (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (macro_data),
    .wr_en      (store_valid_q),
    .wr_addr    (store_word_q),
    .wr_data    (stored_data),
    .clear_en   (clear_en),
    .clear_addr (clear_addr)
  );

  // READ WORDS
  for (genvar b = 0; b < 4; b++) begin : g_read
    assign cand_release[b] = cand_value[b][0];
    assign read_u[b] = ({20{from_bank_q[0][b]}}    & macro_data[b][19:0]) |
                       ({20{from_update_q[0][b]}}  & update_q[b][19:0]) |
                       ({20{from_written_q[0][b]}} & written_q[b][19:0]);
    assign read_s[b] = ({20{from_bank_q[1][b]}}    & macro_data[b][39:20]) |
                       ({20{from_update_q[1][b]}}  & update_q[b][39:20]) |
                       ({20{from_written_q[1][b]}} & written_q[b][39:20]);
    assign read_h[b] = ({20{from_bank_q[2][b]}}    & macro_data[b][59:40]) |
                       ({20{from_update_q[2][b]}}  & update_q[b][59:40]) |
                       ({20{from_written_q[2][b]}} & written_q[b][59:40]);
    assign read_p[b] = ({2{from_bank_q[3][b]}}     & macro_data[b][61:60]) |
                       ({2{from_update_q[3][b]}}   & update_q[b][61:60]) |
                       ({2{from_written_q[3][b]}}  & written_q[b][61:60]);
    assign rd_data[b] = {2'd0, read_p[b], read_h[b], read_s[b], read_u[b]};
  end

  // ENQUEUE WORD
  // At most one bank carries the request, so the bank mux is an AND-OR. The forwarded terms
  // come from registers and are ready long before the macro data.
  logic [19:0]      count_u;
  logic [19:0]      count_s;
  logic [19:0]      count_h;
  logic [1:0]       count_p;
  logic [19:0]      forward_u;
  logic [61:0]      update_word;
  logic [61:0]      written_word;
  logic [63:0]      macro_word;
  logic [19:0]      forward_s;
  logic [19:0]      forward_h;
  logic [1:0]       forward_p;

  always_comb begin
    forward_u = '0;
    forward_s = '0;
    forward_h = '0;
    forward_p = '0;
    for (int b = 0; b < 4; b++) begin
      update_word  = update_q[b];
      written_word = written_q[b];
      forward_u = forward_u | ({20{update_pick_q[0][b]}}  & update_word[19:0])
                            | ({20{written_pick_q[0][b]}} & written_word[19:0]);
      forward_s = forward_s | ({20{update_pick_q[1][b]}}  & update_word[39:20])
                            | ({20{written_pick_q[1][b]}} & written_word[39:20]);
      forward_h = forward_h | ({20{update_pick_q[2][b]}}  & update_word[59:40])
                            | ({20{written_pick_q[2][b]}} & written_word[59:40]);
      forward_p = forward_p | ({2{update_pick_q[2][b]}}   & update_word[61:60])
                            | ({2{written_pick_q[2][b]}}  & written_word[61:60]);
    end
  end

  always_comb begin
    count_u = forward_u;
    count_s = forward_s;
    count_h = forward_h;
    count_p = forward_p;
    for (int b = 0; b < 4; b++) begin
      macro_word = macro_data[b];
      count_u = count_u | ({20{bank_pick_q[0][b]}} & macro_word[19:0]);
      count_s = count_s | ({20{bank_pick_q[1][b]}} & macro_word[39:20]);
      count_h = count_h | ({20{bank_pick_q[2][b]}} & macro_word[59:40]);
      count_p = count_p | ({2{bank_pick_q[2][b]}}  & macro_word[61:60]);
    end
  end

  // INGRESS TEST
  logic [10:0] length;
  logic [1:0]  pool;
  logic [19:0] free;
  logic [19:0] headroom_free;
  logic [15:0] reserve;
  logic [15:0] headroom_limit;
  logic [3:0]  alpha;
  logic        lossless;
  logic [21:0] headroom_left;
  logic        headroom_open;
  logic [10:0] under_limit;
  logic        other_pool;
  logic        under_minimum;
  logic        under_shared;
  logic        headroom_fits;
  logic        take_minimum;
  logic        take_shared;
  logic        take_headroom;
  logic        charged;
  logic [1:0]  charge;

  assign length = s1_req_q[31:21];
  assign pool   = s1_req_q[20:19];

  always_comb begin
    free = '0;
    for (int p = 0; p < 4; p++)
      free = free | ({20{pool_pick_q[p]}} & pool_free_q[p]);
  end

  assign headroom_free     = pool_free_q[4];
  assign reserve           = ingress_thresholds[15:0];
  assign headroom_limit    = ingress_thresholds[31:16];
  assign alpha             = ingress_thresholds[35:32];
  assign lossless          = ingress_thresholds[36];
  assign thresholds_unused = ingress_thresholds[63:37];

  // Every shared limit comes from registers, so U is compared with all eleven of them while
  // the table is read, and the code from the table only picks a result.
  for (genvar e = 0; e < 11; e++) begin : g_limit
    assign under_limit[e] = ({3'd0, count_u} < shared_limit(free, 4'(e)));
  end

  always_comb begin
    under_shared = under_limit[10];
    for (int e = 0; e < 10; e++)
      if (alpha == 4'(e))
        under_shared = under_limit[e];
  end

  // H + length <= limit is tested as the sign of limit - H - length, which starts as soon as H
  // is read instead of waiting for limit - length.
  assign headroom_left = {6'd0, headroom_limit} - {2'd0, count_h} - {11'd0, length};
  assign headroom_open = lossless && ({9'd0, length} <= headroom_free);

  // Step 0 runs beside the compares: cells held for another pool deny the request
  assign other_pool    = (count_u != 20'd0) && (count_p != pool);
  assign under_minimum = (count_u < {4'd0, reserve});
  assign headroom_fits = headroom_open && !headroom_left[21];

  // The access flag is left out, because the write flags are clear without an access
  assign take_minimum  = !other_pool && under_minimum;
  assign take_shared   = !other_pool && !under_minimum && under_shared;
  assign take_headroom = !other_pool && !under_minimum && !under_shared && headroom_fits;
  assign charged       = !other_pool && (under_minimum || under_shared || headroom_fits);

  always_comb begin
    if (!s1_access_q || !charged)
      charge = NONE;
    else if (under_minimum)
      charge = MINIMUM;
    else if (under_shared)
      charge = SHARED;
    else
      charge = HEADROOM;
  end

  // RELEASE OF EVERY BANK
  // h = min(H, R) leaves H - R or 0. When H < R the rest R - H comes out of S and U, so
  // both results are the three-operand sums S + H - R and U + H - R, floored at zero. Such
  // a sum lies within +-2^20 whenever it is used, so 21 bits hold it.
  logic [3:0][19:0] drain_u;
  logic [3:0][19:0] drain_s;
  logic [3:0][19:0] drain_h;
  logic [3:0]       drain_underflow;

  for (genvar b = 0; b < 4; b++) begin : g_drain
    logic [19:0] u;
    logic [19:0] s;
    logic [19:0] h;
    logic [20:0] h_left;
    logic [20:0] u_left;
    logic [20:0] s_left;

    assign u = rd_data[b][19:0];
    assign s = rd_data[b][39:20];
    assign h = rd_data[b][59:40];

    assign h_left = {1'b0, h} - {1'b0, op_release_q[b]};
    assign u_left = {1'b0, u} + {1'b0, h} - {1'b0, op_release_q[b]};
    assign s_left = {1'b0, s} + {1'b0, h} - {1'b0, op_release_q[b]};

    assign drain_h[b]         = floor_zero(h_left);
    assign drain_s[b]         = h_left[20] ? floor_zero(s_left) : s;
    assign drain_u[b]         = h_left[20] ? floor_zero(u_left) : u;
    assign drain_underflow[b] = h_left[20] && u_left[20];
  end

  // CHARGED RESULTS OF THE ENQUEUE WORD
  // Every result is formed off the read word beside the test. A charge of length L turns
  // H - R into H + (L - R), and a saturated U or S turns the rest into 2^20 - 1 - (R - H),
  // which is H + ~R. A minimum charge cannot saturate U, so it shares the shared charge's U.
  // H + L < R is tested as H < R - L, because R - L comes from registers.
  logic [20:0] ul;                 // U + L
  logic [20:0] sl;                 // S + L
  logic [20:0] hlr;                // H + L - R
  logic [20:0] uhlr;               // U + H + L - R
  logic [20:0] shlr;               // S + H + L - R
  logic [19:0] hnr;                // 2^20 - 1 + H - R
  logic [20:0] release_rest;       // R - L
  logic        h_short;
  logic        hl_short;
  logic        u_full;
  logic        s_full;
  logic [19:0] charged_u;          // minimum or shared
  logic [19:0] charged_s;          // shared
  logic        charged_underflow;  // minimum or shared
  logic [19:0] headroom_u;
  logic [19:0] headroom_s;
  logic [19:0] headroom_h;
  logic        headroom_underflow;

  assign ul   = {1'b0, count_u} + {10'd0, length};
  assign sl   = {1'b0, count_s} + {10'd0, length};
  assign hlr  = {1'b0, count_h} + {10'd0, length} - {1'b0, enq_release_q};
  assign uhlr = {1'b0, count_u} + {1'b0, count_h} + {10'd0, length} - {1'b0, enq_release_q};
  assign shlr = {1'b0, count_s} + {1'b0, count_h} + {10'd0, length} - {1'b0, enq_release_q};
  assign hnr  = count_h + ~enq_release_q;

  assign release_rest = {1'b0, enq_release_q} - {10'd0, length};
  assign h_short      = (count_h < enq_release_q);
  assign hl_short     = !release_rest[20] && (count_h < release_rest[19:0]);
  assign u_full       = ul[20];
  assign s_full       = sl[20];

  assign charged_u          = h_short ? (u_full ? hnr : floor_zero(uhlr)) : (u_full ? COUNT_MAX : ul[19:0]);
  assign charged_s          = h_short ? (s_full ? hnr : floor_zero(shlr)) : (s_full ? COUNT_MAX : sl[19:0]);
  assign charged_underflow  = h_short && !u_full && uhlr[20];
  assign headroom_u         = hl_short ? floor_zero(uhlr) : count_u;
  assign headroom_s         = hl_short ? floor_zero(shlr) : count_s;
  assign headroom_h         = floor_zero(hlr);
  assign headroom_underflow = hl_short && uhlr[20];

  // WRITE DATA
  // The late class selects are ANDed with each bank's own write flag, so each of them drives
  // one field of one bank.
  logic [3:0][19:0] new_u;
  logic [3:0][19:0] new_s;
  logic [3:0][19:0] new_h;
  logic [3:0][1:0]  new_p;
  logic [3:0]       underflow;

  for (genvar b = 0; b < 4; b++) begin : g_write
    logic u_charged;
    logic u_headroom;
    logic s_shared;
    logic s_headroom;
    logic h_headroom;
    logic p_written;

    assign u_charged  = write_q[0][b] && (take_minimum || take_shared);
    assign u_headroom = write_q[0][b] && take_headroom;
    assign s_shared   = write_q[1][b] && take_shared;
    assign s_headroom = write_q[1][b] && take_headroom;
    assign h_headroom = write_q[2][b] && take_headroom;
    assign p_written  = write_q[3][b] && charged;

    assign new_u[b]     = u_charged ? charged_u : u_headroom ? headroom_u : drain_u[b];
    assign new_s[b]     = s_shared ? charged_s : s_headroom ? headroom_s : drain_s[b];
    assign new_h[b]     = h_headroom ? headroom_h : drain_h[b];
    assign new_p[b]     = p_written ? pool : rd_data[b][61:60];
    assign underflow[b] = u_charged ? charged_underflow : u_headroom ? headroom_underflow : drain_underflow[b];
    assign new_words[b] = {new_p[b], new_h[b], new_s[b], new_u[b]};
  end

  // POOL CHANGES AND UNDERFLOWS
  // Shared cells of a word always belong to its written pool: the pool changes only while U,
  // and with it S, is zero.
  logic [3:0]       change_valid_q;
  logic [3:0][1:0]  change_pool_q;
  logic [3:0][19:0] old_s_q;
  logic [3:0][19:0] new_s_q;
  logic [3:0][19:0] old_h_q;
  logic [3:0][19:0] new_h_q;
  logic [3:0]       underflow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_valid_q <= '0;
      underflow_q    <= '0;
    end else begin
      change_valid_q <= op_valid_q;
      underflow_q    <= op_valid_q & underflow;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      change_pool_q[b] <= new_p[b];
      old_s_q[b]       <= read_s[b];
      new_s_q[b]       <= new_s[b];
      old_h_q[b]       <= read_h[b];
      new_h_q[b]       <= new_h[b];
    end
  end

  assign shared_written   = new_s_q;
  assign shared_read      = old_s_q;
  assign headroom_written = new_h_q;
  assign headroom_read    = old_h_q;

  assign change_valid  = change_valid_q;
  assign change_pool   = change_pool_q;
  assign underflow_inc = 3'(underflow_q[0]) + 3'(underflow_q[1]) + 3'(underflow_q[2]) + 3'(underflow_q[3]);

  // RESULT TO THE DECISION PIPE
  assign result_valid  = s1_valid_q;
  assign result_class  = charge;
  assign result_reason = !s1_access_q ? s1_reason_q : (charge == NONE) ? 3'd1 : 3'd0;
  assign result_port   = s1_req_q[4:0];
  assign result_group  = s1_req_q[15:13];
  assign result_pool   = pool;
  assign result_owner  = s1_req_q[12:10];
  assign result_length = length;

  // EGRESS HALF
  logic        enq_out_valid_q;
  logic [60:0] enq_out_q;
  logic [2:0]  queue;

  assign queue = s1_req_q[18:16];

  always_ff @(posedge clk) begin
    if (!rst_n)
      enq_out_valid_q <= 1'b0;
    else
      enq_out_valid_q <= s1_valid_q && (charge != NONE);
  end

  always_ff @(posedge clk) begin
    enq_out_q <= {s1_req_q[12:10],
                  egress_thresholds[63:48],
                  egress_thresholds[47:32],
                  egress_thresholds[4*queue +: 4],
                  lossless,
                  length,
                  pool,
                  queue,
                  s1_req_q[9:5]};
  end

  assign xbar_enq_valid = enq_out_valid_q;
  assign xbar_enq_data  = enq_out_q;

endmodule
