// Top level: eight admission slices, crossbar, pool counters and management channel.
module adm_top (
  input  logic         clk,
  input  logic         mgmt_clk,
  input  logic         rst_n,
  input  logic         mgmt_rst_n,

  input  logic [7:0]   enq_valid,
  input  logic [255:0] enq_data,
  input  logic [7:0]   rel_valid,
  input  logic [255:0] rel_data,
  output logic [7:0]   dec_valid,
  output logic [127:0] dec_data,
  output logic [7:0]   dec_ready,

  input  logic         mgmt_in_valid,
  input  logic [31:0]  mgmt_in_data,
  input  logic         mgmt_in_last,
  output logic         mgmt_in_ready,
  output logic         mgmt_out_valid,
  output logic [31:0]  mgmt_out_data,
  output logic         mgmt_out_last,
  input  logic         mgmt_out_ready,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic               core_rst_n;
  logic               mgmt_sync_rst_n;

  logic [7:0]         xbar_enq_valid;
  logic [7:0][60:0]   xbar_enq_data;
  logic [7:0]         xbar_rel_valid;
  logic [7:0][21:0]   xbar_rel_data;
  logic [7:0][23:0]   xbar_rsp_out;
  logic [7:0][7:0]    xbar_enq_in_valid;
  logic [7:0][463:0]  xbar_enq_in_data;
  logic [7:0][7:0]    xbar_rel_in_valid;
  logic [7:0][151:0]  xbar_rel_in_data;
  logic [7:0][23:0]   xbar_rsp_in;

  logic [7:0][119:0]  pool_delta;
  logic [99:0]        pool_free;

  logic [7:0]         cfg_valid;
  logic               cfg_write;
  logic [1:0]         cfg_table;
  logic [7:0]         cfg_addr;
  logic [63:0]        cfg_wdata;
  logic [7:0]         cfg_done;
  logic [7:0][63:0]   cfg_rdata;

  logic [7:0][15:0]   slice_dec_data;
  logic [7:0]         dec_reserved_unused;

  logic [8:0][7:0]    scan_chain;        // chain links between slices
  logic               scan_unused;       // chain 8 input, stitched after synthesis

  logic               core_req;
  logic               core_ack;
  logic               core_fifo_clear;
  logic               core_fifo_hold;
  logic               mgmt_req;
  logic               mgmt_ack;
  logic               mgmt_fifo_clear;
  logic               mgmt_fifo_hold;
  logic               core_in_reset;
  logic               mgmt_in_reset;
  logic               core_reset_seen;
  logic               mgmt_reset_unused;
  logic               master_busy;

  logic               command_push;
  logic [80:0]        command_word;
  logic [3:0]         command_opcode;
  logic [7:0]         command_tag;
  logic               command_full;
  logic               command_valid;
  logic [80:0]        command_head;
  logic               command_pop;
  logic               reply_push;
  logic [67:0]        reply_word;
  logic               reply_full;
  logic               reply_valid;
  logic [67:0]        reply_head;
  logic               reply_pop;
  logic               reply_pending;

  logic               size_write;
  logic [7:0]         pool_index;
  logic [19:0]        size_wdata;
  logic [19:0]        pool_size;
  logic [20:0]        pool_used;
  logic [15:0]        pool_underflow;

  // RESETS
  reset_sync u_core_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  reset_sync u_mgmt_reset_sync (
    .clk    (mgmt_clk),
    .arst_n (mgmt_rst_n),
    .rst_n  (mgmt_sync_rst_n)
  );

  // SLICES
  adm_slice u_slice_0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enq_valid         (enq_valid[0]),
    .enq_data          (enq_data[31:0]),
    .rel_valid         (rel_valid[0]),
    .rel_data          (rel_data[31:0]),
    .dec_valid         (dec_valid[0]),
    .dec_data          (slice_dec_data[0]),
    .dec_ready         (dec_ready[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[0]),
    .scan_out          (scan_chain[1]),
    .xbar_enq_valid    (xbar_enq_valid[0]),
    .xbar_enq_data     (xbar_enq_data[0]),
    .xbar_rel_valid    (xbar_rel_valid[0]),
    .xbar_rel_data     (xbar_rel_data[0]),
    .xbar_rsp_in       (xbar_rsp_in[0]),
    .xbar_enq_in_valid (xbar_enq_in_valid[0]),
    .xbar_enq_in_data  (xbar_enq_in_data[0]),
    .xbar_rel_in_valid (xbar_rel_in_valid[0]),
    .xbar_rel_in_data  (xbar_rel_in_data[0]),
    .xbar_rsp_out      (xbar_rsp_out[0]),
    .pool_delta        (pool_delta[0]),
    .pool_free         (pool_free),
    .cfg_valid         (cfg_valid[0]),
    .cfg_write         (cfg_write),
    .cfg_table         (cfg_table),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done[0]),
    .cfg_rdata         (cfg_rdata[0])
  );

  adm_slice u_slice_1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enq_valid         (enq_valid[1]),
    .enq_data          (enq_data[63:32]),
    .rel_valid         (rel_valid[1]),
    .rel_data          (rel_data[63:32]),
    .dec_valid         (dec_valid[1]),
    .dec_data          (slice_dec_data[1]),
    .dec_ready         (dec_ready[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[1]),
    .scan_out          (scan_chain[2]),
    .xbar_enq_valid    (xbar_enq_valid[1]),
    .xbar_enq_data     (xbar_enq_data[1]),
    .xbar_rel_valid    (xbar_rel_valid[1]),
    .xbar_rel_data     (xbar_rel_data[1]),
    .xbar_rsp_in       (xbar_rsp_in[1]),
    .xbar_enq_in_valid (xbar_enq_in_valid[1]),
    .xbar_enq_in_data  (xbar_enq_in_data[1]),
    .xbar_rel_in_valid (xbar_rel_in_valid[1]),
    .xbar_rel_in_data  (xbar_rel_in_data[1]),
    .xbar_rsp_out      (xbar_rsp_out[1]),
    .pool_delta        (pool_delta[1]),
    .pool_free         (pool_free),
    .cfg_valid         (cfg_valid[1]),
    .cfg_write         (cfg_write),
    .cfg_table         (cfg_table),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done[1]),
    .cfg_rdata         (cfg_rdata[1])
  );

  adm_slice u_slice_2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enq_valid         (enq_valid[2]),
    .enq_data          (enq_data[95:64]),
    .rel_valid         (rel_valid[2]),
    .rel_data          (rel_data[95:64]),
    .dec_valid         (dec_valid[2]),
    .dec_data          (slice_dec_data[2]),
    .dec_ready         (dec_ready[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[2]),
    .scan_out          (scan_chain[3]),
    .xbar_enq_valid    (xbar_enq_valid[2]),
    .xbar_enq_data     (xbar_enq_data[2]),
    .xbar_rel_valid    (xbar_rel_valid[2]),
    .xbar_rel_data     (xbar_rel_data[2]),
    .xbar_rsp_in       (xbar_rsp_in[2]),
    .xbar_enq_in_valid (xbar_enq_in_valid[2]),
    .xbar_enq_in_data  (xbar_enq_in_data[2]),
    .xbar_rel_in_valid (xbar_rel_in_valid[2]),
    .xbar_rel_in_data  (xbar_rel_in_data[2]),
    .xbar_rsp_out      (xbar_rsp_out[2]),
    .pool_delta        (pool_delta[2]),
    .pool_free         (pool_free),
    .cfg_valid         (cfg_valid[2]),
    .cfg_write         (cfg_write),
    .cfg_table         (cfg_table),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done[2]),
    .cfg_rdata         (cfg_rdata[2])
  );

  adm_slice u_slice_3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enq_valid         (enq_valid[3]),
    .enq_data          (enq_data[127:96]),
    .rel_valid         (rel_valid[3]),
    .rel_data          (rel_data[127:96]),
    .dec_valid         (dec_valid[3]),
    .dec_data          (slice_dec_data[3]),
    .dec_ready         (dec_ready[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[3]),
    .scan_out          (scan_chain[4]),
    .xbar_enq_valid    (xbar_enq_valid[3]),
    .xbar_enq_data     (xbar_enq_data[3]),
    .xbar_rel_valid    (xbar_rel_valid[3]),
    .xbar_rel_data     (xbar_rel_data[3]),
    .xbar_rsp_in       (xbar_rsp_in[3]),
    .xbar_enq_in_valid (xbar_enq_in_valid[3]),
    .xbar_enq_in_data  (xbar_enq_in_data[3]),
    .xbar_rel_in_valid (xbar_rel_in_valid[3]),
    .xbar_rel_in_data  (xbar_rel_in_data[3]),
    .xbar_rsp_out      (xbar_rsp_out[3]),
    .pool_delta        (pool_delta[3]),
    .pool_free         (pool_free),
    .cfg_valid         (cfg_valid[3]),
    .cfg_write         (cfg_write),
    .cfg_table         (cfg_table),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done[3]),
    .cfg_rdata         (cfg_rdata[3])
  );

  adm_slice u_slice_4 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enq_valid         (enq_valid[4]),
    .enq_data          (enq_data[159:128]),
    .rel_valid         (rel_valid[4]),
    .rel_data          (rel_data[159:128]),
    .dec_valid         (dec_valid[4]),
    .dec_data          (slice_dec_data[4]),
    .dec_ready         (dec_ready[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[7]),
    .scan_out          (scan_chain[8]),
    .xbar_enq_valid    (xbar_enq_valid[4]),
    .xbar_enq_data     (xbar_enq_data[4]),
    .xbar_rel_valid    (xbar_rel_valid[4]),
    .xbar_rel_data     (xbar_rel_data[4]),
    .xbar_rsp_in       (xbar_rsp_in[4]),
    .xbar_enq_in_valid (xbar_enq_in_valid[4]),
    .xbar_enq_in_data  (xbar_enq_in_data[4]),
    .xbar_rel_in_valid (xbar_rel_in_valid[4]),
    .xbar_rel_in_data  (xbar_rel_in_data[4]),
    .xbar_rsp_out      (xbar_rsp_out[4]),
    .pool_delta        (pool_delta[4]),
    .pool_free         (pool_free),
    .cfg_valid         (cfg_valid[4]),
    .cfg_write         (cfg_write),
    .cfg_table         (cfg_table),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done[4]),
    .cfg_rdata         (cfg_rdata[4])
  );

  adm_slice u_slice_5 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enq_valid         (enq_valid[5]),
    .enq_data          (enq_data[191:160]),
    .rel_valid         (rel_valid[5]),
    .rel_data          (rel_data[191:160]),
    .dec_valid         (dec_valid[5]),
    .dec_data          (slice_dec_data[5]),
    .dec_ready         (dec_ready[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[6]),
    .scan_out          (scan_chain[7]),
    .xbar_enq_valid    (xbar_enq_valid[5]),
    .xbar_enq_data     (xbar_enq_data[5]),
    .xbar_rel_valid    (xbar_rel_valid[5]),
    .xbar_rel_data     (xbar_rel_data[5]),
    .xbar_rsp_in       (xbar_rsp_in[5]),
    .xbar_enq_in_valid (xbar_enq_in_valid[5]),
    .xbar_enq_in_data  (xbar_enq_in_data[5]),
    .xbar_rel_in_valid (xbar_rel_in_valid[5]),
    .xbar_rel_in_data  (xbar_rel_in_data[5]),
    .xbar_rsp_out      (xbar_rsp_out[5]),
    .pool_delta        (pool_delta[5]),
    .pool_free         (pool_free),
    .cfg_valid         (cfg_valid[5]),
    .cfg_write         (cfg_write),
    .cfg_table         (cfg_table),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done[5]),
    .cfg_rdata         (cfg_rdata[5])
  );

  adm_slice u_slice_6 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enq_valid         (enq_valid[6]),
    .enq_data          (enq_data[223:192]),
    .rel_valid         (rel_valid[6]),
    .rel_data          (rel_data[223:192]),
    .dec_valid         (dec_valid[6]),
    .dec_data          (slice_dec_data[6]),
    .dec_ready         (dec_ready[6]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[5]),
    .scan_out          (scan_chain[6]),
    .xbar_enq_valid    (xbar_enq_valid[6]),
    .xbar_enq_data     (xbar_enq_data[6]),
    .xbar_rel_valid    (xbar_rel_valid[6]),
    .xbar_rel_data     (xbar_rel_data[6]),
    .xbar_rsp_in       (xbar_rsp_in[6]),
    .xbar_enq_in_valid (xbar_enq_in_valid[6]),
    .xbar_enq_in_data  (xbar_enq_in_data[6]),
    .xbar_rel_in_valid (xbar_rel_in_valid[6]),
    .xbar_rel_in_data  (xbar_rel_in_data[6]),
    .xbar_rsp_out      (xbar_rsp_out[6]),
    .pool_delta        (pool_delta[6]),
    .pool_free         (pool_free),
    .cfg_valid         (cfg_valid[6]),
    .cfg_write         (cfg_write),
    .cfg_table         (cfg_table),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done[6]),
    .cfg_rdata         (cfg_rdata[6])
  );

  adm_slice u_slice_7 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enq_valid         (enq_valid[7]),
    .enq_data          (enq_data[255:224]),
    .rel_valid         (rel_valid[7]),
    .rel_data          (rel_data[255:224]),
    .dec_valid         (dec_valid[7]),
    .dec_data          (slice_dec_data[7]),
    .dec_ready         (dec_ready[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[4]),
    .scan_out          (scan_chain[5]),
    .xbar_enq_valid    (xbar_enq_valid[7]),
    .xbar_enq_data     (xbar_enq_data[7]),
    .xbar_rel_valid    (xbar_rel_valid[7]),
    .xbar_rel_data     (xbar_rel_data[7]),
    .xbar_rsp_in       (xbar_rsp_in[7]),
    .xbar_enq_in_valid (xbar_enq_in_valid[7]),
    .xbar_enq_in_data  (xbar_enq_in_data[7]),
    .xbar_rel_in_valid (xbar_rel_in_valid[7]),
    .xbar_rel_in_data  (xbar_rel_in_data[7]),
    .xbar_rsp_out      (xbar_rsp_out[7]),
    .pool_delta        (pool_delta[7]),
    .pool_free         (pool_free),
    .cfg_valid         (cfg_valid[7]),
    .cfg_write         (cfg_write),
    .cfg_table         (cfg_table),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done[7]),
    .cfg_rdata         (cfg_rdata[7])
  );

  // DECISIONS
  // Bit 5 of a decision is reserved and always 0 (doc/interface.rst, Decision). The top drives it
  // as a constant rather than from the slice pin, because the slice's timing view has no arc to a
  // tied output and the port would be left unconstrained.
  for (genvar i = 0; i < 8; i++) begin : g_decision
    assign dec_data[16*i +: 16]  = {slice_dec_data[i][15:6], 1'b0, slice_dec_data[i][4:0]};
    assign dec_reserved_unused[i] = slice_dec_data[i][5];
  end

  // SCAN CHAINS
  // Chain i runs through chain i of every slice, west to east along the north row and back along
  // the south row, so that both ends stay on the west edge. Chain 8 holds the mgmt_clk flops and is
  // stitched after synthesis.
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out      = {1'b0, scan_chain[8]};
  assign scan_unused   = scan_in[8];

  // CROSSBAR
  adm_xbar u_xbar (
    .xbar_enq_valid    (xbar_enq_valid),
    .xbar_enq_data     (xbar_enq_data),
    .xbar_rel_valid    (xbar_rel_valid),
    .xbar_rel_data     (xbar_rel_data),
    .xbar_rsp_out      (xbar_rsp_out),
    .xbar_enq_in_valid (xbar_enq_in_valid),
    .xbar_enq_in_data  (xbar_enq_in_data),
    .xbar_rel_in_valid (xbar_rel_in_valid),
    .xbar_rel_in_data  (xbar_rel_in_data),
    .xbar_rsp_in       (xbar_rsp_in)
  );

  // POOLS
  pool_unit u_pool_unit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pool_delta      (pool_delta),
    .pool_free       (pool_free),
    .size_write      (size_write),
    .pool_index      (pool_index),
    .size_wdata      (size_wdata),
    .pool_size       (pool_size),
    .pool_used       (pool_used),
    .underflow_count (pool_underflow)
  );

  // RESET HANDSHAKE
  // The core side answers a management reset only once the configuration
  // master is idle, so a command issued before the reset drains first.
  reset_handshake u_core_handshake (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .busy          (master_busy),
    .peer_req      (mgmt_req),
    .peer_ack      (mgmt_ack),
    .peer_in_reset (mgmt_in_reset),
    .req           (core_req),
    .ack           (core_ack),
    .in_reset      (core_in_reset),
    .peer_reset    (mgmt_reset_unused),
    .fifo_clear    (core_fifo_clear),
    .fifo_hold     (core_fifo_hold)
  );

  reset_handshake u_mgmt_handshake (
    .clk           (mgmt_clk),
    .rst_n         (mgmt_sync_rst_n),
    .busy          (1'b0),
    .peer_req      (core_req),
    .peer_ack      (core_ack),
    .peer_in_reset (core_in_reset),
    .req           (mgmt_req),
    .ack           (mgmt_ack),
    .in_reset      (mgmt_in_reset),
    .peer_reset    (core_reset_seen),
    .fifo_clear    (mgmt_fifo_clear),
    .fifo_hold     (mgmt_fifo_hold)
  );

  // MANAGEMENT CHANNEL
  mgmt_rx u_mgmt_rx (
    .clk            (mgmt_clk),
    .rst_n          (mgmt_sync_rst_n),
    .hold           (mgmt_fifo_hold),
    .in_valid       (mgmt_in_valid),
    .in_data        (mgmt_in_data),
    .in_last        (mgmt_in_last),
    .in_ready       (mgmt_in_ready),
    .reply_pending  (reply_pending),
    .command_full   (command_full),
    .command_push   (command_push),
    .command_word   (command_word),
    .command_opcode (command_opcode),
    .command_tag    (command_tag)
  );

  async_fifo #(
    .WIDTH      (81),
    .ADDR_WIDTH (1)
  ) u_command_fifo (
    .wr_clk   (mgmt_clk),
    .wr_clear (mgmt_fifo_clear),
    .wr_hold  (mgmt_fifo_hold),
    .wr_en    (command_push),
    .wr_data  (command_word),
    .wr_full  (command_full),
    .rd_clk   (clk),
    .rd_clear (core_fifo_clear),
    .rd_hold  (core_fifo_hold),
    .rd_en    (command_pop),
    .rd_valid (command_valid),
    .rd_data  (command_head)
  );

  cfg_master u_cfg_master (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hold           (core_fifo_hold),
    .busy           (master_busy),
    .command_valid  (command_valid),
    .command_word   (command_head),
    .command_pop    (command_pop),
    .reply_full     (reply_full),
    .reply_push     (reply_push),
    .reply_word     (reply_word),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .size_write     (size_write),
    .pool_index     (pool_index),
    .size_wdata     (size_wdata),
    .pool_size      (pool_size),
    .pool_used      (pool_used),
    .pool_underflow (pool_underflow)
  );

  async_fifo #(
    .WIDTH      (68),
    .ADDR_WIDTH (1)
  ) u_reply_fifo (
    .wr_clk   (clk),
    .wr_clear (core_fifo_clear),
    .wr_hold  (core_fifo_hold),
    .wr_en    (reply_push),
    .wr_data  (reply_word),
    .wr_full  (reply_full),
    .rd_clk   (mgmt_clk),
    .rd_clear (mgmt_fifo_clear),
    .rd_hold  (mgmt_fifo_hold),
    .rd_en    (reply_pop),
    .rd_valid (reply_valid),
    .rd_data  (reply_head)
  );

  mgmt_tx u_mgmt_tx (
    .clk            (mgmt_clk),
    .rst_n          (mgmt_sync_rst_n),
    .core_reset     (core_reset_seen),
    .command_push   (command_push),
    .command_opcode (command_opcode),
    .command_tag    (command_tag),
    .reply_pending  (reply_pending),
    .reply_valid    (reply_valid),
    .reply_word     (reply_head),
    .reply_pop      (reply_pop),
    .out_valid      (mgmt_out_valid),
    .out_data       (mgmt_out_data),
    .out_last       (mgmt_out_last),
    .out_ready      (mgmt_out_ready)
  );

endmodule
