// Configuration master that runs one management command at a time on the cfg_ bus.
module cfg_master (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,           // core side of the FIFOs in reset
  output logic             busy,

  input  logic             command_valid,
  input  logic [80:0]      command_word,   // {malformed, opcode, all, slice, index, data}
  output logic             command_pop,

  input  logic             reply_full,
  output logic             reply_push,
  output logic [67:0]      reply_word,     // {status, words, data}

  output logic [7:0]       cfg_valid,
  output logic             cfg_write,
  output logic [1:0]       cfg_table,
  output logic [7:0]       cfg_addr,
  output logic [63:0]      cfg_wdata,
  input  logic [7:0]       cfg_done,
  input  logic [7:0][63:0] cfg_rdata,

  output logic             size_write,
  output logic [7:0]       pool_index,
  output logic [19:0]      size_wdata,
  input  logic [19:0]      pool_size,
  input  logic [20:0]      pool_used,
  input  logic [15:0]      pool_underflow
);

  localparam logic [1:0] TABLE_INGRESS = 2'd0;
  localparam logic [1:0] TABLE_EGRESS  = 2'd1;
  localparam logic [1:0] TABLE_STATUS  = 2'd2;

  localparam logic [1:0] STATUS_DONE      = 2'd0;
  localparam logic [1:0] STATUS_MALFORMED = 2'd1;

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    REPLY
  } state_t;

  state_t      state_q;
  logic        drop_q;                     // FIFOs were reset under this command
  logic        malformed_q;
  logic [3:0]  opcode_q;
  logic        all_q;
  logic [2:0]  slice_q;
  logic [7:0]  index_q;
  logic [63:0] data_q;
  logic [7:0]  named_q;
  logic [7:0]  done_q;
  logic [1:0]  status_q;
  logic [1:0]  words_q;
  logic [63:0] result_q;
  logic [7:0]  cfg_valid_q;
  logic        cfg_write_q;
  logic [1:0]  cfg_table_q;
  logic [7:0]  cfg_addr_q;
  logic [63:0] cfg_wdata_q;

  logic [7:0]  slice_bit;
  logic [7:0]  issue_mask;
  logic        issue_write;
  logic [1:0]  issue_table;
  logic [1:0]  start_status;
  logic [1:0]  start_words;
  logic [63:0] start_result;
  logic        all_done;

  assign command_pop = (state_q == IDLE) && command_valid;
  assign busy        = (state_q != IDLE);

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (command_pop)
      {malformed_q, opcode_q, all_q, slice_q, index_q, data_q} <= command_word;
  end

  // COMMAND DECODE
  assign slice_bit = 8'd1 << slice_q;

  always_comb begin
    issue_mask   = 8'd0;
    issue_write  = 1'b0;
    issue_table  = TABLE_INGRESS;
    start_status = STATUS_DONE;
    start_words  = 2'd0;
    start_result = 64'd0;
    if (malformed_q) begin
      start_status = STATUS_MALFORMED;
    end else begin
      case (opcode_q)
        4'd1: begin
          issue_mask  = all_q ? 8'hff : slice_bit;
          issue_write = 1'b1;
        end
        4'd2: begin
          issue_mask  = slice_bit;
          start_words = 2'd2;
        end
        4'd3: begin
          issue_mask  = 8'hff;
          issue_write = 1'b1;
          issue_table = TABLE_EGRESS;
        end
        4'd4: begin
          issue_mask  = slice_bit;
          issue_table = TABLE_EGRESS;
          start_words = 2'd2;
        end
        4'd6: begin
          start_words  = 2'd2;
          start_result = {11'd0, pool_used, 12'd0, pool_size};
        end
        4'd7: begin
          start_words = 2'd1;
          if (all_q) begin
            if (index_q == 8'd0)
              start_result = {48'd0, pool_underflow};
          end else begin
            issue_mask  = slice_bit;
            issue_table = TABLE_STATUS;
          end
        end
        default: ;
      endcase
    end
  end

  assign size_write = (state_q == START) && !malformed_q && (opcode_q == 4'd5);
  assign pool_index = index_q;
  assign size_wdata = data_q[19:0];

  // SEQUENCE
  assign all_done = (((done_q | cfg_done) & named_q) == named_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (command_pop)
            state_q <= START;
        end
        START: begin
          if (issue_mask != 8'd0)
            state_q <= WAIT;
          else
            state_q <= REPLY;
        end
        WAIT: begin
          if (all_done)
            state_q <= REPLY;
        end
        REPLY: begin
          if (drop_q || !reply_full)
            state_q <= IDLE;
        end
        default: state_q <= IDLE;
      endcase
    end
  end

  // A reset of the management side drops the reply, but the transfer already
  // on the bus still runs to its cfg_done so the next command starts clean.
  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_q <= 1'b0;
    else if (command_pop)
      drop_q <= 1'b0;
    else if (hold)
      drop_q <= 1'b1;
  end

  // TRANSFER
  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_valid_q <= 8'd0;
    else if (state_q == START)
      cfg_valid_q <= issue_mask;
    else
      cfg_valid_q <= 8'd0;
  end

  always_ff @(posedge clk) begin
    if (state_q == START) begin
      cfg_write_q <= issue_write;
      cfg_table_q <= issue_table;
      cfg_addr_q  <= index_q;
      cfg_wdata_q <= data_q;
      named_q     <= issue_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == START)
      done_q <= 8'd0;
    else if (state_q == WAIT)
      done_q <= done_q | cfg_done;
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_write = cfg_write_q;
  assign cfg_table = cfg_table_q;
  assign cfg_addr  = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

  // REPLY
  always_ff @(posedge clk) begin
    if (state_q == START) begin
      status_q <= start_status;
      words_q  <= start_words;
      result_q <= start_result;
    end else if ((state_q == WAIT) && cfg_done[slice_q]) begin
      result_q <= cfg_rdata[slice_q];
    end
  end

  assign reply_push = (state_q == REPLY) && !drop_q && !reply_full;
  assign reply_word = {status_q, words_q, result_q};

endmodule
