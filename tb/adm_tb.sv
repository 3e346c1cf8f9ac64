`timescale 1ns/1ps

// Per-cycle traffic, bookkeeping and model calls of the bench. Kept in a class so that the
// simulator builds it once instead of copying it into every caller of tick().
class adm_traffic;

  adm_model model;
  int errors = 0;

  function new(adm_model m);
    model = m;
    for (int i = 0; i < 8; i++)
      for (int a = 0; a < 256; a++) begin
        ex_ing[i][a] = 0;
        ex_egr[i][a] = 0;
        held[i][a] = 0;
      end
    for (int n = 0; n < 2; n++) begin
      worst_excess[n] = -1;
      worst_count[n] = 0;
      for (int o = 0; o < 8; o++) begin
        window_start[n][o] = 0;
        window_count[n][o] = 0;
      end
    end
  endfunction

  function void fail(string msg);
    errors++;
    if (errors <= 30) $display("CHECK FAILED %s", msg);
  endfunction

  // STATE
  int        cycle = 0;
  bit [7:0]  nx_ev;
  bit [31:0] nx_ed [8];
  bit [7:0]  nx_rv;
  bit [31:0] nx_rd [8];
  bit [7:0]  last_ready = 0;
  // With c the first edge that samples the top's rst_n low (set by the bench at the pin's fall,
  // -1 otherwise), dec_ready stays high in cycles c + 1 and c + 2 and falls in all eight pipelines
  // in cycle c + 3. Requests accepted up to cycle c - 7 get their decisions, later ones none.
  int        fall_c = -1;
  int        fall_checks = 0;           // falls checked this run

  // packets in flight and admitted packets waiting for release
  bit [31:0] infl_data [8][$];
  int        infl_cycle [8][$];
  bit [31:0] store [8][8][$];           // [pipe][owner]
  int        latency = 9;               // cycles from a request to its decision, under any load
  int        min_latency = 1 << 30;
  int        max_latency = 0;
  int        win_start = -1;
  int        win_end = -1;
  longint    win_decisions = 0;
  longint    win_busy = 0;
  int        win_short_cycles = 0;      // window cycles in which some pipeline gave no decision
  int        win_idle_requests = 0;     // request cycles of the window's decisions with some pipeline idle
  longint    n_decisions = 0;
  int        pipe_count [8][8];         // [pipe][reason] over the marked phase
  int        pipe_admit [8];
  int        pipe_requests [8];
  bit [15:0] last_dec [8];
  bit        dec_seen [8];              // a decision came since the last look
  bit        log_decisions = 0;         // keep every decision, with its request, for a later look
  bit [15:0] dec_log [8][$];
  bit [31:0] dec_req [8][$];

  // Cells admitted minus cells released, by owner and egress counter. An admitted packet was
  // tested against the cap with at least this count, so cap_check holds it to the cap.
  int        held [8][256];
  int        held_cap [8][256];
  bit        cap_check = 0;
  int        cap_admits = 0;

  // RELEASE BOUND
  // Releases accepted for each owner against the bound of at most w + release_burst in any w
  // consecutive cycles. For each owner the window that ends in this cycle with the largest count
  // less length is kept, once for the stream that the tests offer as legal and once for every
  // release. Parts that go past the bound on purpose set bound_waived, and their releases count
  // only in the second. Those parts end with a quiet period, so no legal release meets their
  // backlog.
  int        release_burst;
  bit        bound_waived = 0;
  bit        bound_strict = 0;          // judges the waived parts as well
  int        window_start [2][8];       // [stream][owner]
  int        window_count [2][8];
  int        worst_excess [2];
  int        worst_owner [2];
  int        worst_start [2];
  int        worst_end [2];
  int        worst_count [2];

  function void watch_releases(int stream, int owner, int n);
    int excess;
    if (window_count[stream][owner] - (cycle - window_start[stream][owner]) > 0) begin
      window_count[stream][owner] += n;
    end else begin
      window_start[stream][owner] = cycle;
      window_count[stream][owner] = n;
    end
    excess = window_count[stream][owner] - (cycle - window_start[stream][owner] + 1);
    if (excess > worst_excess[stream]) begin
      worst_excess[stream] = excess;
      worst_owner[stream] = owner;
      worst_start[stream] = window_start[stream][owner];
      worst_end[stream] = cycle;
      worst_count[stream] = window_count[stream][owner];
    end
  endfunction

  function automatic string window_text(int stream);
    if (worst_count[stream] == 0) return "no release";
    return $sformatf("owner %0d, %0d releases in %0d cycles from cycle %0d (burst %0d)", worst_owner[stream],
                     worst_count[stream], worst_end[stream] - worst_start[stream] + 1, worst_start[stream],
                     worst_excess[stream]);
  endfunction

  function automatic int queue_index(bit [31:0] r);
    return ((r[6:5] ^ r[17:16]) << 6) | (r[9:5] << 1) | r[18];
  endfunction

  // REQUEST FIELDS
  function automatic bit [31:0] request(int iport, int pg, int eport, int queue, int pool, int len);
    bit [31:0] r;
    r[4:0] = iport;
    r[12:5] = eport;
    r[15:13] = pg;
    r[18:16] = queue;
    r[20:19] = pool;
    r[31:21] = len;
    return r;
  endfunction

  function automatic int rnd(int lo, int hi);
    return lo + ($urandom % (hi - lo + 1));
  endfunction

  // releases a stored packet of pipe i to owner o when the pipe is ready
  function automatic bit take_release(int i, int o, bit [7:0] rdy);
    if (store[i][o].size() == 0 || !rdy[i]) return 0;
    nx_rv[i] = 1;
    nx_rd[i] = store[i][o].pop_front();
    return 1;
  endfunction

  // releases one admitted packet now and forgets it
  function automatic void release_now(int i, bit [31:0] r);
    nx_rv[i] = 1;
    nx_rd[i] = r;
    for (int n = 0; n < store[i][r[12:10]].size(); n++)
      if (store[i][r[12:10]][n] == r) begin
        store[i][r[12:10]].delete(n);
        break;
      end
  endfunction

  // UNIFORM TRAFFIC
  int        gen_mode = 0;              // 0 directed, 1 uniform
  bit        gen_requests = 1;
  bit        gen_releases = 1;
  int        u_ports = 32;              // ingress ports used
  int        u_local = 8;               // egress ports used in each owner
  int        u_pools = 4;
  int        u_len_lo = 1;
  int        u_len_hi = 40;
  bit [7:0]  u_enable = 8'hFF;
  int        u_port_base = 0;           // first ingress port used
  int        u_owner = -1;              // one owner for every request, -1 for all, -2 for the pipe's own
  int        u_local_base = 0;          // first egress port used in each owner
  bit [7:0]  u_group_mask = 8'hFF;      // priority groups used
  int        u_release_pct = 100;
  // addresses kept out of traffic while a transfer is in flight
  bit        ex_ing [8][256];
  bit        ex_egr [8][256];
  // pipes forced onto one word
  bit [7:0]  force_ing_pipes = 0;
  int        force_ing_addr = 0;
  int        force_ing_pool = 0;
  bit [7:0]  force_egr_pipes = 0;
  int        force_egr_port = 0;

  function automatic int group();
    int pg;
    do pg = rnd(0, 7); while (!u_group_mask[pg]);
    return pg;
  endfunction

  function automatic int pool_of(int iport, int pg);
    return (iport + pg) % u_pools;
  endfunction

  function void generate_traffic(bit [7:0] rdy);
    for (int i = 0; i < 8; i++) begin
      if (gen_requests && u_enable[i]) begin
        int iport, pg, eport, tries = 0;
        bit [31:0] r;
        do begin
          iport = u_port_base + rnd(0, u_ports - 1);
          pg = group();
          eport = ((u_owner == -2) ? i : (u_owner < 0) ? rnd(0, 7) : u_owner) * 32 + u_local_base + rnd(0, u_local - 1);
          tries++;
        end while ((ex_ing[i][{iport[4:0], pg[2:0]}] || ex_egr[i][eport]) && tries < 1000);
        r = request(iport, pg, eport, rnd(0, 7), pool_of(iport, pg), rnd(u_len_lo, u_len_hi));
        if (force_ing_pipes[i]) begin
          r[4:0] = force_ing_addr[7:3];
          r[15:13] = force_ing_addr[2:0];
          r[20:19] = force_ing_pool;
        end
        if (force_egr_pipes[i]) r[12:5] = force_egr_port;
        nx_ev[i] = 1;
        nx_ed[i] = r;
      end
      if (gen_releases && rnd(1, 100) <= u_release_pct)
        void'(take_release(i, (i + cycle) % 8, rdy));
    end
  endfunction

  int trace_from = -1;
  int trace_to = -1;

  function void work(int k, bit [7:0] rdy, bit [7:0] dv, bit [127:0] dd,
                     output bit [7:0] enq_v, output bit [255:0] ed, output bit [7:0] rel_v, output bit [255:0] rd);
    cycle = k;
    if (k >= trace_from && k <= trace_to)
      $display("TRACE %0d at %0t ready %02h dec_valid %02h dec %032h", k, $time, rdy, dv, dd);

    if (rdy != 8'h00 && rdy != 8'hFF)
      fail($sformatf("cycle %0d: dec_ready %02h differs between slices", cycle, rdy));
    if (fall_c >= 0) begin
      if (cycle <= fall_c + 2 && rdy != 8'hFF)
        fail($sformatf("cycle %0d (c + %0d, c = %0d the first edge that samples rst_n low): dec_ready %02h, expected ff until cycle c + 3",
                       cycle, cycle - fall_c, fall_c, rdy));
      if (cycle == fall_c + 3 && rdy != 8'h00)
        fail($sformatf("cycle %0d (c + 3, c = %0d): dec_ready %02h, expected 00 in every pipeline", cycle, fall_c, rdy));
    end
    if (rdy == 0 && last_ready != 0) begin
      for (int i = 0; i < 8; i++) begin
        if (fall_c >= 0)
          foreach (infl_cycle[i][n])
            if (infl_cycle[i][n] <= fall_c - 7)
              fail($sformatf("cycle %0d pipe %0d: the request of cycle %0d (c - %0d, c = %0d) got no decision before the reset; requests up to c - 7 get theirs",
                             cycle, i, infl_cycle[i][n], fall_c - infl_cycle[i][n], fall_c));
        infl_data[i].delete();
        infl_cycle[i].delete();
      end
    end
    if (fall_c >= 0 && cycle >= fall_c + 3) begin
      fall_c = -1;
      fall_checks++;
    end
    last_ready = rdy;

    for (int i = 0; i < 8; i++)
      if (dv[i]) begin
        bit [15:0] d = dd[16*i +: 16];
        n_decisions++;
        if (infl_data[i].size() == 0) begin
          fail($sformatf("cycle %0d pipe %0d: decision with no request", cycle, i));
        end else begin
          bit [31:0] req = infl_data[i].pop_front();
          int c = infl_cycle[i].pop_front();
          if (cycle - c > max_latency) max_latency = cycle - c;
          if (cycle - c < min_latency) min_latency = cycle - c;
          if (cycle - c != latency)
            fail($sformatf("cycle %0d pipe %0d: decision %0d cycles after its request of cycle %0d, expected %0d",
                           cycle, i, cycle - c, c, latency));
          last_dec[i] = d;
          dec_seen[i] = 1;
          if (log_decisions) begin
            dec_log[i].push_back(d);
            dec_req[i].push_back(req);
          end
          if (d[0]) begin
            int x = queue_index(req);
            store[i][req[12:10]].push_back(req);
            pipe_admit[i]++;
            held[req[12:10]][x] += req[31:21];
            if (cap_check) begin
              cap_admits++;
              if (held[req[12:10]][x] > held_cap[req[12:10]][x])
                fail($sformatf("cycle %0d pipe %0d: owner %0d counter %0d holds %0d cells, over its cap of %0d",
                               cycle, i, req[12:10], x, held[req[12:10]][x], held_cap[req[12:10]][x]));
            end
          end
          pipe_count[i][d[8:6]]++;
        end
        if (cycle >= win_start && cycle < win_end) begin
          win_decisions++;
          if (d[8:6] == 6) win_busy++;
        end
      end

    if (cycle >= win_start && cycle < win_end && dv != 8'hFF) win_short_cycles++;

    if (gen_mode != 0) generate_traffic(rdy);
    if (cycle >= win_start - latency && cycle < win_end - latency && (nx_ev & rdy) != 8'hFF) win_idle_requests++;

    for (int i = 0; i < 8; i++) begin
      ed[32*i +: 32] = nx_ed[i];
      rd[32*i +: 32] = nx_rd[i];
      if (nx_ev[i] && rdy[i]) begin
        infl_data[i].push_back(nx_ed[i]);
        infl_cycle[i].push_back(cycle);
        pipe_requests[i]++;
      end
      if (nx_rv[i] && rdy[i]) begin
        int x = queue_index(nx_rd[i]);
        held[nx_rd[i][12:10]][x] -= nx_rd[i][31:21];
        if (held[nx_rd[i][12:10]][x] < 0) held[nx_rd[i][12:10]][x] = 0;
      end
    end
    begin
      int offered [8];
      for (int o = 0; o < 8; o++) offered[o] = 0;
      for (int i = 0; i < 8; i++)
        if (nx_rv[i] && rdy[i]) offered[nx_rd[i][12:10]]++;
      for (int o = 0; o < 8; o++) begin
        watch_releases(0, o, (bound_waived && !bound_strict) ? 0 : offered[o]);
        watch_releases(1, o, offered[o]);
      end
    end
    enq_v = nx_ev;
    rel_v = nx_rv;
    if (k >= trace_from && k <= trace_to)
      for (int i = 0; i < 8; i++)
        if (nx_ev[i] || nx_rv[i])
          $display("TRACE %0d pipe %0d enq %0b %08h rel %0b %08h", k, i, nx_ev[i], nx_ed[i], nx_rv[i], nx_rd[i]);
    model.record(cycle, nx_ev, ed, nx_rv, rd, rdy, dv, dd);
    model.advance();
    nx_ev = 0;
    nx_rv = 0;
    for (int i = 0; i < 8; i++) begin
      nx_ed[i] = 0;
      nx_rd[i] = 0;
    end
  endfunction


endclass

module adm_tb;

  // CLOCKS AND RESETS
  real  clk_period = 1.25;
  real  mgmt_period = 5.03;             // slightly off 4x so the two clocks slide past each other
  logic clk = 0;
  logic mgmt_clk = 0;
  logic rst_n = 0;
  logic mgmt_rst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(mgmt_period / 2.0) mgmt_clk = ~mgmt_clk;
  end

  // DESIGN
  logic [7:0]   enq_valid = 0;
  logic [255:0] enq_data = 0;
  logic [7:0]   rel_valid = 0;
  logic [255:0] rel_data = 0;
  wire  [7:0]   dec_valid;
  wire  [127:0] dec_data;
  wire  [7:0]   dec_ready;
  logic         mgmt_in_valid = 0;
  logic [31:0]  mgmt_in_data = 0;
  logic         mgmt_in_last = 0;
  wire          mgmt_in_ready;
  wire          mgmt_out_valid;
  wire  [31:0]  mgmt_out_data;
  wire          mgmt_out_last;
  logic         mgmt_out_ready = 0;
  logic         scan_en = 0;
  logic [8:0]   scan_in = 0;
  wire  [8:0]   scan_out;

  adm_top dut (
    .clk            (clk),
    .mgmt_clk       (mgmt_clk),
    .rst_n          (rst_n),
    .mgmt_rst_n     (mgmt_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .enq_valid      (enq_valid),
    .enq_data       (enq_data),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_ready      (dec_ready),
    .mgmt_in_valid  (mgmt_in_valid),
    .mgmt_in_data   (mgmt_in_data),
    .mgmt_in_last   (mgmt_in_last),
    .mgmt_in_ready  (mgmt_in_ready),
    .mgmt_out_valid (mgmt_out_valid),
    .mgmt_out_data  (mgmt_out_data),
    .mgmt_out_last  (mgmt_out_last),
    .mgmt_out_ready (mgmt_out_ready)
  );

  adm_model model = new();
  adm_traffic b = new(model);
  int posedges = 0;
  int cycle = 0;

  always @(posedge clk) posedges <= posedges + 1;

  // The model derives the slices' reset edges from the pin as each edge samples it. The bench
  // moves rst_n only between edges.
  always @(posedge clk) model.record_pin(posedges, !rst_n);

  string test = "workload";
  int    seed = 1;
  int    errors = 0;
  int    max_cycles = 60000;
  bit    powered = 0;                    // the first core reset has reached every register

  function void fail(string msg);
    errors++;
    if (errors <= 30) $display("CHECK FAILED %s", msg);
  endfunction

  task automatic tick();
    bit [7:0]   ev, rv;
    bit [255:0] ed, rd;
    @(negedge clk);
    if (posedges != cycle + 1 && cycle != 0) fail($sformatf("bench skipped core cycles %0d to %0d", cycle + 1, posedges - 1));
    cycle = posedges;
    // Until the first reset has passed the synchronizers the outputs hold power-up values, which
    // a netlist run starts at random, so they are read as held in reset.
    if (powered)
      b.work(cycle, dec_ready, dec_valid, dec_data, ev, ed, rv, rd);
    else
      b.work(cycle, 8'h00, 8'h00, 128'h0, ev, ed, rv, rd);
    enq_valid = ev;
    enq_data = ed;
    rel_valid = rv;
    rel_data = rd;
    if (cycle > max_cycles) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  endtask

  task automatic ticks(int n);
    repeat (n) tick();
  endtask

  // MANAGEMENT DRIVER AND RECEIVER (mgmt_clk)
  bit [32:0] mq [$];                    // {last, word}
  int        lo_q [$];
  bit [32:0] rpl [$];
  int        rpl_cycle [$];
  bit        word_taken = 0;
  bit        last_noted = 0;
  int        out_ready_pct = 100;
  int        mgmt_cycles = 0;

  realtime   mgmt_rise = 0;

  // RESET TIMING ON THE MANAGEMENT SIDE
  // mgmt_rst_n passes two flip-flops on mgmt_clk for both of its edges. With m the first mgmt_clk
  // edge that samples it low, the management logic enters reset at edge m + 2, so mgmt_in_ready is
  // high in cycle m + 1 and low from cycle m + 3 (cycle m + 2 is left free, see mgmt_reset_timing);
  // with m' the first edge that samples it high, the logic leaves reset at edge m' + 2, so
  // mgmt_in_ready stays low through cycle m' + 2 at least (the handshake with the core side may
  // hold it longer). The counts below are of the edges that sampled the pin; these
  // checks allow one edge either way for a pin that moves at an edge, and mgmt_reset_timing holds
  // them to the edge.
  int        mgmt_low_edges = 0;        // edges in a row that sampled mgmt_rst_n low
  int        mgmt_high_edges = 0;       // edges in a row that sampled it high
  bit        mgmt_was_reset = 0;        // a management reset took effect and has not yet been left
  // A core reset reaches the management side through the core side of the management FIFOs. The
  // core side is reset at edge c + 2, within three clk cycles of the pin's fall, and the
  // management side is taken to see it as it sees its own pin, through two flip-flops and one more
  // edge; the bench allows one clk cycle and half a mgmt_clk cycle (to the sampling negedge) more.
  realtime   core_fall = 0;
  // exact watch of one management reset (mgmt_reset_timing)
  bit        mw_on = 0;
  bit        mw_fall = 0;               // watching the entry (1) or the exit (0)
  int        mw_edges = 0;              // edges since the pin moved; edge 1 is m (or m')
  int        mw_first_high = -1;        // mgmt_in_ready first high after the exit, in cycles after m'
  bit        mw_ready_m2 = 0;           // mgmt_in_ready in cycle m + 2
  int        mw_errors = 0;

  always @(posedge mgmt_clk) begin
    mgmt_rise = $realtime;
    if (mgmt_rst_n) begin
      mgmt_high_edges++;
      mgmt_low_edges = 0;
      if (mgmt_high_edges >= 3) mgmt_was_reset = 0;
    end else begin
      mgmt_low_edges++;
      mgmt_high_edges = 0;
      if (mgmt_low_edges >= 3) mgmt_was_reset = 1;
    end
    if (mw_on) mw_edges++;
  end

  always @(negedge rst_n) core_fall = $realtime;

  function void mgmt_fail(string msg);
    mw_errors++;
    fail(msg);
  endfunction

  always @(negedge mgmt_clk) begin
    bit ready_next;
    mgmt_cycles++;
    if (!rst_n && $realtime - core_fall >= 4 * clk_period + 3.5 * mgmt_period && mgmt_in_ready)
      fail($sformatf("mgmt cycle %0d: mgmt_in_ready high %0.2f ns into a core reset", mgmt_cycles, $realtime - core_fall));
    if (mgmt_low_edges >= 4 && mgmt_in_ready)
      fail($sformatf("mgmt cycle %0d: mgmt_in_ready high with mgmt_rst_n sampled low at %0d edges", mgmt_cycles, mgmt_low_edges));
    if (mgmt_was_reset && mgmt_rst_n && mgmt_high_edges <= 1 && mgmt_in_ready)
      fail($sformatf("mgmt cycle %0d: mgmt_in_ready high %0d edges after mgmt_rst_n rose, before the management logic leaves reset",
                     mgmt_cycles, mgmt_high_edges));
    if (mw_on && mw_fall) begin
      // Cycle m + mw_edges. The second flop passes the pin at edge m + 1 and the logic is reset at
      // edge m + 2, so mgmt_in_ready is high in cycle m + 1 and low from m + 3. The specification
      // does not say whether it follows the synchronized level in cycle m + 2 or only the reset
      // edge, so that cycle is left free and reported.
      if (mw_edges == 1 && !mgmt_in_ready)
        mgmt_fail($sformatf("mgmt cycle %0d (m + 1, m the first mgmt_clk edge that samples mgmt_rst_n low): mgmt_in_ready low before the pin has passed the synchronizer",
                            mgmt_cycles));
      if (mw_edges == 2) mw_ready_m2 = mgmt_in_ready;
      if (mw_edges >= 3 && mgmt_in_ready)
        mgmt_fail($sformatf("mgmt cycle %0d (m + %0d): mgmt_in_ready high, expected low from cycle m + 3", mgmt_cycles, mw_edges));
    end
    if (mw_on && !mw_fall) begin
      // cycle m' + mw_edges: low through m' + 2
      if (mw_edges <= 2 && mgmt_in_ready)
        mgmt_fail($sformatf("mgmt cycle %0d (m' + %0d, m' the first mgmt_clk edge that samples mgmt_rst_n high): mgmt_in_ready high, expected low through cycle m' + 2",
                            mgmt_cycles, mw_edges));
      if (mgmt_in_ready && mw_first_high < 0) mw_first_high = mw_edges;
    end
    if (mgmt_out_last && !mgmt_out_valid)
      fail($sformatf("mgmt cycle %0d: mgmt_out_last high without mgmt_out_valid", mgmt_cycles));
    if (word_taken) begin
      void'(mq.pop_front());
      word_taken = 0;
      last_noted = 0;
    end
    if (mq.size() > 0 && mgmt_rst_n) begin
      mgmt_in_valid = 1;
      mgmt_in_last = mq[0][32];
      mgmt_in_data = mq[0][31:0];
      if (mgmt_in_last && !last_noted) begin
        lo_q.push_back(posedges);
        last_noted = 1;
      end
      word_taken = mgmt_in_ready;
    end else begin
      mgmt_in_valid = 0;
      mgmt_in_last = 0;
      mgmt_in_data = 0;
    end
    ready_next = mgmt_rst_n && (($urandom % 100) < out_ready_pct);
    if (mgmt_out_valid && ready_next && mgmt_rst_n) begin
      rpl.push_back({mgmt_out_last, mgmt_out_data});
      rpl_cycle.push_back(posedges);
    end
    mgmt_out_ready = ready_next;
  end

  int tag = 1;

  // values of the last read, for the directed checks
  int          read_size = -1;
  int          read_used = -1;
  int          read_value = -1;
  logic [63:0] read_data = 0;

  function automatic bit [31:0] header(int op, bit all, int slice, int t, int addr);
    bit [31:0] h = 0;
    h[31:28] = op;
    h[27] = all;
    h[26:24] = slice;
    h[23:16] = t;
    h[7:0] = addr;
    return h;
  endfunction

  task automatic push_words(bit [31:0] w [$]);
    for (int n = 0; n < w.size(); n++) mq.push_back({(n == w.size() - 1), w[n]});
  endtask

  task automatic wait_lo(output int lo);
    int start = cycle;
    while (lo_q.size() == 0) begin
      tick();
      if (cycle - start > 4000) begin
        $display("BENCH FAIL command words not taken by cycle %0d", cycle);
        $finish;
      end
    end
    lo = lo_q.pop_front();
  endtask

  task automatic wait_reply(output bit [31:0] w [$], output int rc);
    int start = cycle;
    bit done = 0;
    w.delete();
    while (!done) begin
      while (rpl.size() == 0) begin
        tick();
        if (cycle - start > 4000) begin
          $display("BENCH FAIL no reply by cycle %0d", cycle);
          $finish;
        end
      end
      if (w.size() == 0) rc = rpl_cycle[0];
      w.push_back(rpl[0][31:0]);
      done = rpl[0][32];
      void'(rpl.pop_front());
      void'(rpl_cycle.pop_front());
    end
  endtask

  function void check_reply(string what, bit [31:0] w [$], int op, int t, int status, int nwords);
    if (w.size() != nwords + 1)
      fail($sformatf("%s: reply of %0d words, expected %0d", what, w.size(), nwords + 1));
    if (w.size() > 0 && w[0] != {op[3:0], 4'd0, t[7:0], 14'd0, status[1:0]})
      fail($sformatf("%s: reply header %08h, expected %08h", what, w[0], {op[3:0], 4'd0, t[7:0], 14'd0, status[1:0]}));
  endfunction

  // BLOCKING COMMANDS, checked against the model
  task automatic ing_write(int slice, bit all, int addr, bit [63:0] data);
    bit [31:0] w [$];
    int lo, rc, id, t = tag++;
    push_words('{header(1, all, slice, t, addr), data[31:0], data[63:32]});
    wait_lo(lo);
    id = model.new_xfer(0, slice, all, addr, data, lo);
    wait_reply(w, rc);
    check_reply($sformatf("ingress write %02h", addr), w, 1, t, 0, 0);
    model.xfer_reply(id, rc, w[0][1:0], 0);
  endtask

  task automatic egr_write(int addr, bit [63:0] data);
    bit [31:0] w [$];
    int lo, rc, id, t = tag++;
    push_words('{header(3, 0, 0, t, addr), data[31:0], data[63:32]});
    wait_lo(lo);
    id = model.new_xfer(2, 0, 1, addr, data, lo);
    wait_reply(w, rc);
    check_reply($sformatf("egress write %02h", addr), w, 3, t, 0, 0);
    model.xfer_reply(id, rc, w[0][1:0], 0);
  endtask

  task automatic table_read(bit egress, int slice, int addr);
    bit [31:0] w [$];
    int lo, rc, id, t = tag++;
    int op = egress ? 4 : 2;
    push_words('{header(op, 0, slice, t, addr)});
    wait_lo(lo);
    id = model.new_xfer(egress ? 3 : 1, slice, 0, addr, 0, lo);
    wait_reply(w, rc);
    check_reply($sformatf("%s read %0d/%02h", egress ? "egress" : "ingress", slice, addr), w, op, t, 0, 2);
    read_data = 'x;
    if (w.size() == 3) begin
      model.xfer_reply(id, rc, w[0][1:0], {w[2], w[1]});
      read_data = {w[2], w[1]};
    end else model.xfer_reply(id, rc, 2, 0);
  endtask

  task automatic pool_write(int p, int size);
    bit [31:0] w [$];
    int lo, rc, id, t = tag++;
    push_words('{header(5, 0, 0, t, p), size});
    wait_lo(lo);
    id = model.pool_write_start(p, size, lo);
    wait_reply(w, rc);
    check_reply($sformatf("pool write %0d", p), w, 5, t, 0, 0);
    model.pool_write_reply(id, rc);
  endtask

  task automatic pool_read(int p);
    bit [31:0] w [$];
    int lo, rc, id, t = tag++;
    push_words('{header(6, 0, 0, t, p)});
    wait_lo(lo);
    id = model.new_value_check($sformatf("pool %0d size/used", p), 2, 0, p, lo);
    wait_reply(w, rc);
    check_reply($sformatf("pool read %0d", p), w, 6, t, 0, 2);
    read_size = -1;
    read_used = -1;
    if (w.size() == 3) begin
      model.value_reply(id, rc, w[1], w[2]);
      read_size = w[1];
      read_used = w[2];
    end else model.value_reply(id, rc, -1, -1);
  endtask

  // slice -1 reads the top's register
  task automatic status_read(int slice, int index);
    bit [31:0] w [$];
    int lo, rc, id, t = tag++;
    bit top = (slice < 0);
    push_words('{header(7, top, top ? 0 : slice, t, index)});
    wait_lo(lo);
    id = model.new_value_check(top ? $sformatf("top status %0d", index) : $sformatf("slice %0d status %0d", slice, index),
                               top ? 1 : 0, top ? 0 : slice, index, lo);
    wait_reply(w, rc);
    check_reply($sformatf("status read %0d/%0d", slice, index), w, 7, t, 0, 1);
    read_value = -1;
    if (w.size() == 2) begin
      model.value_reply(id, rc, w[1], 0);
      read_value = w[1];
    end else model.value_reply(id, rc, -1, 0);
  endtask

  task automatic read_all_status();
    for (int i = 0; i < 8; i++)
      for (int x = 0; x < 6; x++) status_read(i, x);
    for (int x = 0; x < 2; x++) status_read(-1, x);
  endtask

  task automatic read_pools();
    for (int p = 0; p < 5; p++) pool_read(p);
  endtask

  // TABLE PROFILES (written at power-up with no traffic)
  bit [63:0] ing_word [256];
  bit [63:0] egr_word [256];

  function automatic bit [63:0] make_ingress(int min, int headroom, int alpha, bit lossless);
    bit [63:0] w;
    w[31:0] = $urandom;
    w[63:32] = $urandom;
    w[15:0] = min;
    w[31:16] = headroom;
    w[35:32] = alpha;
    w[36] = lossless;
    return w;
  endfunction

  function automatic bit [63:0] make_egress(int alpha_lo, int alpha_hi, int qmin, int cap);
    bit [63:0] w;
    for (int q = 0; q < 8; q++) w[4*q +: 4] = b.rnd(alpha_lo, alpha_hi);
    w[47:32] = qmin;
    w[63:48] = cap;
    return w;
  endfunction

  // streams every write, then waits for all replies; nothing reads the tables meanwhile
  task automatic configure(int pool_sizes [5], bit [255:0] ing_used, bit [255:0] egr_used);
    bit [31:0] w [$];
    int rc, t0 = tag, n = 0;
    int lo;
    for (int p = 0; p < 5; p++) begin
      push_words('{header(5, 0, 0, tag++, p), pool_sizes[p]});
      model.load_pool_size(p, pool_sizes[p]);
      n++;
    end
    for (int a = 0; a < 256; a++)
      if (ing_used[a]) begin
        push_words('{header(1, 1, 0, tag++, a), ing_word[a][31:0], ing_word[a][63:32]});
        for (int i = 0; i < 8; i++) model.load_ingress(i, a, ing_word[a]);
        n++;
      end
    for (int a = 0; a < 256; a++)
      if (egr_used[a]) begin
        push_words('{header(3, 0, 0, tag++, a), egr_word[a][31:0], egr_word[a][63:32]});
        for (int i = 0; i < 8; i++) model.load_egress(i, a, egr_word[a]);
        n++;
      end
    for (int k = 0; k < n; k++) begin
      wait_reply(w, rc);
      if (w.size() != 1 || w[0][1:0] != 0 || w[0][23:16] != ((t0 + k) & 255))
        fail($sformatf("configuration reply %0d: %0d words, header %08h", k, w.size(), w[0]));
    end
    while (lo_q.size() > 0) void'(lo_q.pop_front());
    $display("INFO configuration: %0d commands, done at cycle %0d", n, cycle);
  endtask

  // CORE RESET
  // The pin falls in a cycle after the bench's tick: just after the clk edge (where 0), just before
  // the next one (1), or 0.2 of a cycle before it (2). The next edge to come is edge `posedges`, the
  // first that samples the pin low (c); if dec_ready is high, the traffic class holds the fall to
  // c + 3 and the decisions to the requests up to c - 7.
  task automatic drop_core_pin(int where = 2);
    if (where == 0) #(clk_period * 0.5 + 0.05);
    else if (where == 1) #(clk_period * 0.5 - 0.05);
    else #(clk_period * 0.3);
    if (rst_n && b.last_ready == 8'hFF) b.fall_c = posedges;
    rst_n = 0;
  endtask

  // The buffer manager drops every packet stored before the reset. Only the run that breaks this
  // rule on purpose keeps them. With cfg_slice >= 0 an ingress write to that slice is sent once the
  // reset has closed the management channel, so it waits at the port and is taken when the channel
  // opens again, while the slices sweep their banks; its reply must carry status 0.
  task automatic core_reset(int hold, bit first_access, bit keep_packets = 0, int where = 2,
                            int cfg_slice = -1, int cfg_addr = 0, bit [63:0] cfg_data = 0);
    int n = 0;
    int rise_c;
    int lo, rc, id = -1, t = 0;
    bit [31:0] w [$];
    drop_core_pin(where);
    ticks(hold);
    if (cfg_slice >= 0) begin
      if (mgmt_in_ready)
        fail($sformatf("core reset: mgmt_in_ready still high %0d cycles after rst_n fell", hold));
      t = tag++;
      push_words('{header(1, 0, cfg_slice, t, cfg_addr), cfg_data[31:0], cfg_data[63:32]});
    end
    // decisions still come out until the reset has passed its synchronizer
    for (int o = 0; o < 8; o++)
      for (int x = 0; x < 256; x++) b.held[o][x] = 0;
    if (!keep_packets)
      for (int i = 0; i < 8; i++)
        for (int o = 0; o < 8; o++) b.store[i][o].delete();
    // set at a negedge, so edge `posedges` is the first that samples the pin high (c')
    rst_n = 1;
    rise_c = posedges;
    // requests wait at the ports through the sweep, so the first one is taken in the first ready cycle
    while (b.last_ready !== 8'hFF) begin
      if (first_access)
        for (int i = 0; i < 8; i++) begin
          b.nx_ev[i] = 1;
          b.nx_ed[i] = b.request(i, 1, i * 32 + 1, i, b.pool_of(i, 1), 5 + i);
        end
      tick();
      n++;
      if (cfg_slice >= 0 && id < 0 && lo_q.size() > 0) begin
        lo = lo_q.pop_front();
        id = model.new_xfer(0, cfg_slice, 0, cfg_addr, cfg_data, lo);
      end
      if (n > 400) begin
        $display("BENCH FAIL dec_ready did not rise after reset");
        $finish;
      end
    end
    // the slices' rst_n rises in cycle c' + 2, the sweep's 64 edges follow the last edge with it low
    // (c' + 1), and dec_ready rises at the 64th
    if (n != 66)
      fail($sformatf("dec_ready rose in cycle %0d, %0d cycles after the first edge that samples rst_n high, expected c' + 66",
                     rise_c + n, n));
    if (first_access && b.pipe_requests[0] == 0) fail("no b.request taken in the first ready cycle");
    if (cfg_slice >= 0) begin
      if (id < 0) begin
        wait_lo(lo);
        id = model.new_xfer(0, cfg_slice, 0, cfg_addr, cfg_data, lo);
      end
      wait_reply(w, rc);
      check_reply($sformatf("ingress write %02h waiting through a core reset", cfg_addr), w, 1, t, 0, 0);
      model.xfer_reply(id, rc, w[0][1:0], 0);
      $display("INFO core reset: ingress write taken at cycle %0d, %0d cycles after the first edge with rst_n high; reply at cycle %0d",
               lo, lo - rise_c, rc);
    end
  endtask

  // MANAGEMENT RESET
  // The host drops the words it has not sent and any reply in progress.
  task automatic mgmt_reset(int hold);
    #(clk_period * 0.3);
    mgmt_rst_n = 0;
    mq.delete();
    lo_q.delete();
    rpl.delete();
    rpl_cycle.delete();
    word_taken = 0;
    last_noted = 0;
    ticks(hold);
    mgmt_rst_n = 1;
  endtask

  task automatic power_up();
    rst_n = 0;
    mgmt_rst_n = 0;
    ticks(20);
    powered = 1;
    mgmt_rst_n = 1;
    core_reset(4, 0);
  endtask

  // quiet period: no requests or releases until every decision is out
  task automatic quiesce();
    b.gen_requests = 0;
    b.gen_releases = 0;
    ticks(24);
  endtask

  task automatic resume();
    b.gen_requests = 1;
    b.gen_releases = 1;
  endtask

  // The generator is stopped meanwhile, because it would overwrite these releases.
  task automatic release_all(int owner_mask);
    bit more = 1;
    int guard = 0;
    int mode = b.gen_mode;
    b.gen_mode = 0;
    while (more && guard < 5000) begin
      more = 0;
      for (int i = 0; i < 8; i++) begin
        int o = (i + cycle) % 8;
        if (owner_mask[o] && b.store[i][o].size() > 0) begin
          b.nx_rv[i] = 1;
          b.nx_rd[i] = b.store[i][o].pop_front();
        end
        for (int q = 0; q < 8; q++) if (owner_mask[q] && b.store[i][q].size() > 0) more = 1;
      end
      tick();
      guard++;
    end
    b.gen_mode = mode;
  endtask

  // at most one release a cycle for each owner and for each pipe, which keeps the release bound
  task automatic release_spread(int owner_mask);
    bit more = 1;
    int guard = 0;
    int mode = b.gen_mode;
    b.gen_mode = 0;
    while (more && guard < 5000) begin
      bit [7:0] busy = 0;
      more = 0;
      for (int k = 0; k < 8; k++) begin
        int o = (k + cycle) % 8;
        if (!owner_mask[o]) continue;
        for (int m = 0; m < 8; m++) begin
          int i = (m + k + cycle) % 8;
          if (!busy[i] && b.store[i][o].size() > 0) begin
            b.nx_rv[i] = 1;
            b.nx_rd[i] = b.store[i][o].pop_front();
            busy[i] = 1;
            break;
          end
        end
      end
      for (int i = 0; i < 8; i++)
        for (int o = 0; o < 8; o++) if (owner_mask[o] && b.store[i][o].size() > 0) more = 1;
      tick();
      guard++;
    end
    b.gen_mode = mode;
  endtask

  // STANDARD PROFILE
  // Groups 1, 2, 4 and 7 reach all four banks and both words of a port, and group 7 is lossless.
  localparam bit [7:0] GROUPS = 8'h96;

  task automatic standard_tables(int ports, int local_ports);
    bit [255:0] ing_used = 0, egr_used = 0;
    int sizes [5] = '{20000, 20000, 20000, 20000, 3000};
    for (int a = 0; a < 256; a++) begin
      ing_word[a] = make_ingress(b.rnd(16, 80), b.rnd(200, 500), b.rnd(5, 9), a[2:0] >= 6);
      egr_word[a] = make_egress(6, 10, b.rnd(32, 96), b.rnd(1500, 3500));
      if (a[7:3] < ports && GROUPS[a[2:0]]) ing_used[a] = 1;
      if (a[4:0] < local_ports) egr_used[a] = 1;
    end
    b.u_group_mask = GROUPS;
    b.u_ports = ports;
    b.u_local = local_ports;
    configure(sizes, ing_used, egr_used);
  endtask

  // ==== TESTS ====

  // WORKLOAD
  task automatic test_workload();
    int warm = 300, window = 1200;
    void'($value$plusargs("window=%d", window));
    standard_tables(8, 2);
    b.gen_mode = 1;
    // set ahead of the warm-up, so the request check also covers the nine cycles before the window
    b.win_start = cycle + warm + 1;
    b.win_end = b.win_start + window;
    ticks(warm);
    ticks(window + 1);
    b.gen_requests = 0;
    ticks(20);
    b.gen_mode = 0;
    release_all(8'hFF);
    ticks(30);
    for (int i = 0; i < 8; i++) begin
      status_read(i, 0);
      status_read(i, 1);
      status_read(i, 4);
    end
    read_pools();
    // Every decision of the run was checked against the fixed latency as it came out, so the
    // two figures show its spread and the rate counts only full cycles of uniform load.
    $display("INFO workload: latency %0d to %0d cycles over %0d decisions, window of %0d cycles from cycle %0d",
             b.min_latency, b.max_latency, b.n_decisions, window, b.win_start);
    $display("FIGURE latency_cycles %0d", b.max_latency);
    $display("FIGURE latency_min_cycles %0d", b.min_latency);
    $display("FIGURE decisions_per_cycle %0.3f", real'(b.win_decisions) / real'(window));
    $display("FIGURE egress_busy_ppm %0d", (b.win_decisions == 0) ? 0 : int'(b.win_busy * 1000000 / b.win_decisions));
    if (b.min_latency != b.latency || b.max_latency != b.latency)
      fail($sformatf("latency %0d to %0d cycles, expected exactly %0d", b.min_latency, b.max_latency, b.latency));
    if (b.win_idle_requests != 0)
      fail($sformatf("%0d cycles of the window with a pipeline offering no request", b.win_idle_requests));
    if (b.win_short_cycles != 0)
      fail($sformatf("%0d cycles of the window with fewer than eight decisions", b.win_short_cycles));
    if (b.win_decisions != 8 * window)
      fail($sformatf("%0d decisions in a window of %0d cycles, expected %0d", b.win_decisions, window, 8 * window));
    if (model.coalescer_overflows() != 0) fail("coalescer overflow under traffic within the release bound");
  endtask

  // INCAST ONTO ONE OWNER
  task automatic test_incast();
    bit [255:0] ing_used = 0, egr_used = 0;
    int sizes [5] = '{16000, 16000, 16000, 16000, 4000};
    int owner = 2;
    for (int a = 0; a < 256; a++) begin
      ing_word[a] = make_ingress(b.rnd(8, 40), 400, 9, a[2:0] >= 5);
      egr_word[a] = make_egress(2, 4, 40, 1400);
      ing_used[a] = (a[7:3] < 8) && GROUPS[a[2:0]];
      egr_used[a] = (a[7:5] == owner) && (a[4:0] < 16);
    end
    configure(sizes, ing_used, egr_used);
    b.u_group_mask = GROUPS;

    // one queue, one pool: one group of eight each cycle
    for (int k = 0; k < 120; k++) begin
      for (int i = 0; i < 8; i++) begin
        b.nx_ev[i] = 1;
        b.nx_ed[i] = b.request(b.rnd(0, 7), b.group(), owner * 32 + 3, 1, 0, b.rnd(4, 40));
        b.nx_ed[i][20:19] = 0;
      end
      void'(b.take_release(k % 8, owner, 8'hFF));
      tick();
    end
    // one queue, mixed pools and classes
    for (int k = 0; k < 200; k++) begin
      for (int i = 0; i < 8; i++) begin
        b.nx_ev[i] = 1;
        b.nx_ed[i] = b.request(b.rnd(0, 7), b.group(), owner * 32 + 3, 1, b.rnd(0, 3), b.rnd(1, 60));
      end
      void'(b.take_release(k % 8, owner, 8'hFF));
      tick();
    end
    // distinct queues on one bank
    for (int k = 0; k < 200; k++) begin
      for (int i = 0; i < 8; i++) begin
        int port = i + 8 * b.rnd(0, 1);
        int q = ((port ^ 2) & 3) | (b.rnd(0, 1) << 2);
        b.nx_ev[i] = (b.rnd(0, 9) != 0);
        b.nx_ed[i] = b.request(b.rnd(0, 7), b.group(), owner * 32 + port, q, b.rnd(0, 3), b.rnd(1, 40));
      end
      void'(b.take_release(k % 8, owner, 8'hFF));
      tick();
    end
    release_all(8'hFF);
    ticks(40);

    // lane 0 every cycle and lane 1 on even cycles, both on one bank
    for (int i = 0; i < 8; i++) b.pipe_count[i][6] = 0;
    for (int k = 0; k < 400; k++) begin
      b.nx_ev[0] = 1;
      b.nx_ed[0] = b.request(1, 1, owner * 32 + 5, 1, 0, 2);
      if (k % 2 == 0) begin
        b.nx_ev[1] = 1;
        b.nx_ed[1] = b.request(2, 1, owner * 32 + 6, 2, 0, 2);
      end
      void'(b.take_release(k % 8, owner, 8'hFF));
      if (k % 8 == 0) void'(b.take_release(1, owner, 8'hFF));
      tick();
    end
    ticks(12);
    $display("INFO starvation pattern: pipe 0 busy %0d, pipe 1 busy %0d of 200", b.pipe_count[0][6], b.pipe_count[1][6]);
    if (b.pipe_count[1][6] > 100) fail("pipe 1 starved on a shared bank");
    release_all(8'hFF);
    ticks(40);
    for (int x = 0; x < 6; x++) status_read(owner, x);
    read_pools();
  endtask

  // LOSSLESS HEADROOM
  task automatic test_headroom();
    bit [255:0] ing_used = 0, egr_used = 0;
    int sizes [5] = '{256, 256, 30000, 30000, 900};
    for (int a = 0; a < 256; a++) begin
      ing_word[a] = make_ingress(0, b.rnd(100, 400), 0, a[0]);
      egr_word[a] = make_egress(0, 3, 8, 2000);
      ing_used[a] = (a[7:3] < 16) && GROUPS[a[2:0]];
      egr_used[a] = (a[4:0] < 2);
    end
    configure(sizes, ing_used, egr_used);
    b.u_group_mask = GROUPS;
    b.u_ports = 16;
    b.u_local = 2;
    b.u_pools = 2;
    b.u_len_lo = 8;
    b.u_len_hi = 60;
    b.u_release_pct = 40;
    b.gen_mode = 1;
    ticks(400);
    // lossless incast on one bank: halves without a bank slot are denied busy and refunded
    b.gen_requests = 0;
    for (int k = 0; k < 150; k++) begin
      for (int i = 0; i < 8; i++) begin
        int port = b.rnd(0, 15);
        int pg = b.rnd(0, 1) ? 7 : 1;
        b.nx_ev[i] = 1;
        b.nx_ed[i] = b.request(port, pg, 32 * (k % 8) + i % 2, (i % 4) ^ 1, b.pool_of(port, pg), b.rnd(8, 30));
      end
      tick();
    end
    b.gen_requests = 1;
    b.u_release_pct = 100;
    ticks(200);
    b.gen_requests = 0;
    ticks(20);
    b.gen_mode = 0;
    release_all(8'hFF);
    ticks(30);
    read_pools();
    for (int i = 0; i < 8; i++) begin
      status_read(i, 4);
      status_read(i, 5);
    end
    status_read(-1, 0);
    $display("INFO headroom: ingress classes %0d/%0d/%0d admitted, egress lossless %0d, reasons limit %0d cap %0d busy %0d",
             model.n_iclass[0], model.n_iclass[1], model.n_iclass[2], model.n_eclass[2],
             model.n_reason[4], model.n_reason[5], model.n_reason[6]);
    if (model.n_iclass[2] == 0) fail("no headroom admission exercised");
    if (model.n_reason[6] == 0) fail("lossless incast gave no egress-busy denial");
    if (model.coalescer_overflows() != 0) fail("coalescer overflow within the release bound");
  endtask

  // CONFIGURATION UNDER FULL-RATE TRAFFIC
  // A transfer's load edge depends on the clock crossing. The traffic keeps every slot of the
  // named slices busy and away from the written word, so each transfer commits in its forced slot
  // and shows exactly one "table busy" decision per slice, from which the model fixes the edge.
  // The bypass cases put traffic on the word on purpose: an egress write still shows its forced
  // slot on the other slices, and an ingress write is picked out by the decisions, whose ingress
  // result differs between the old and the new word.
  task automatic hold_off(int pipes, int iaddr, int eport, bit on);
    for (int i = 0; i < 8; i++) begin
      if (pipes[i] && iaddr >= 0) b.ex_ing[i][iaddr] = on;
      if (pipes[i] && eport >= 0) b.ex_egr[i][eport] = on;
    end
  endtask

  task automatic test_config();
    int a;
    bit [63:0] d;
    standard_tables(12, 2);
    out_ready_pct = 60;
    b.u_pools = 3;
    b.gen_mode = 1;
    ticks(200);

    // ingress write to one slice
    a = {5'd3, 3'd2};
    hold_off(8'h04, a, -1, 1);
    ticks(10);
    ing_word[a] = make_ingress(10, 300, 8, 0);
    ing_write(2, 0, a, ing_word[a]);
    ticks(30);
    hold_off(8'h04, a, -1, 0);
    ticks(40);

    // ingress write to all slices
    a = {5'd7, 3'd5};
    hold_off(8'hFF, a, -1, 1);
    ticks(10);
    ing_word[a] = make_ingress(70, 250, 6, 0);
    ing_write(0, 1, a, ing_word[a]);
    ticks(30);
    hold_off(8'hFF, a, -1, 0);
    ticks(40);

    // table reads under traffic
    a = {5'd9, 3'd1};
    hold_off(8'h20, a, -1, 1);
    ticks(10);
    table_read(0, 5, a);
    ticks(30);
    hold_off(8'h20, a, -1, 0);
    hold_off(8'h40, -1, 4 * 32 + 1, 1);
    ticks(10);
    table_read(1, 6, 4 * 32 + 1);
    ticks(30);
    hold_off(8'h40, -1, 4 * 32 + 1, 0);

    // egress write, all slices in one slot
    hold_off(8'hFF, -1, 1 * 32 + 6, 1);
    ticks(10);
    egr_word[1 * 32 + 6] = make_egress(7, 9, 20, 900);
    egr_write(1 * 32 + 6, egr_word[1 * 32 + 6]);
    ticks(30);
    hold_off(8'hFF, -1, 1 * 32 + 6, 0);
    ticks(40);

    // egress write while pipes 0 to 3 read the word: they see the pending data
    b.force_egr_port = 6 * 32 + 1;
    b.force_egr_pipes = 8'h0F;
    hold_off(8'hF0, -1, 6 * 32 + 1, 1);
    ticks(20);
    egr_word[6 * 32 + 1] = make_egress(0, 1, 0, 30);
    egr_write(6 * 32 + 1, egr_word[6 * 32 + 1]);
    ticks(20);
    b.force_egr_pipes = 0;
    hold_off(8'hF0, -1, 6 * 32 + 1, 0);
    ticks(40);

    // ingress write while pipe 4 reads the word every cycle: old word denies, new word admits
    quiesce();
    pool_write(3, 100);
    resume();
    a = {5'd20, 3'd3};
    ing_word[a] = make_ingress(0, 0, 0, 0);
    ing_write(4, 0, a, ing_word[a]);
    b.force_ing_addr = a;
    b.force_ing_pool = 3;
    b.force_ing_pipes = 8'h10;
    ticks(30);
    ing_write(4, 0, a, make_ingress(4000, 0, 0, 0));
    ticks(30);
    b.force_ing_pipes = 0;
    ticks(20);

    // status reads under traffic, and indexes with no register
    status_read(2, 0);
    status_read(5, 4);
    status_read(-1, 3);
    status_read(3, 7);
    pool_read(5);

    // pool size change in a quiet period
    quiesce();
    pool_write(1, 9000);
    pool_read(1);
    resume();
    ticks(200);

    // malformed commands change nothing
    begin
      bit [31:0] w [$];
      int rc, t;
      t = tag++;
      push_words('{header(0, 0, 0, t, 0)});
      wait_reply(w, rc);
      check_reply("unknown opcode", w, 0, t, 1, 0);
      t = tag++;
      a = {5'd4, 3'd4};
      mq.push_back({1'b0, header(1, 0, 3, t, a)});
      mq.push_back({1'b1, 32'hDEADBEEF});
      wait_reply(w, rc);
      check_reply("write with early last", w, 1, t, 1, 0);
      t = tag++;
      mq.push_back({1'b0, header(7, 0, 3, t, 0)});
      mq.push_back({1'b1, 32'h0});
      wait_reply(w, rc);
      check_reply("status read with late last", w, 7, t, 1, 0);
      while (lo_q.size() > 0) void'(lo_q.pop_front());
      hold_off(8'h08, a, -1, 1);
      ticks(10);
      table_read(0, 3, a);
      hold_off(8'h08, a, -1, 0);
    end
    b.gen_requests = 0;
    ticks(20);
    b.gen_mode = 0;
    release_all(8'hFF);
    ticks(30);
    read_pools();
    $display("INFO config: %0d table-busy decisions, %0d bypass reads", model.n_reason[3], model.n_bypass);
    if (model.n_reason[3] < 8) fail("fewer table-busy decisions than forced slots");
  endtask

  // RELEASE BURSTS AND ONE-BANK INGRESS
  task automatic test_release();
    bit [255:0] ing_used = 0, egr_used = 0;
    int sizes [5] = '{200000, 200000, 200000, 200000, 4000};
    int owner = 3;
    int bank = 1;
    int lost_in_bound;
    int counters [$];
    for (int a = 0; a < 256; a++) begin
      ing_word[a] = make_ingress(60000, 400, 9, 1);
      egr_word[a] = make_egress(9, 10, 60000, 65535);
      ing_used[a] = (a[7:3] < 16) && (a[2:0] < 4);
      egr_used[a] = (a[7:5] == owner) || (a[4:0] < 2);
    end
    egr_word[owner * 32 + 30] = make_egress(0, 0, 0, 5);
    configure(sizes, ing_used, egr_used);
    for (int p = 0; p < 32; p++)
      for (int q = 0; q < 8; q++)
        if ((((p & 3) ^ (q & 3))) == bank) counters.push_back(p * 8 + q);

    // packets on 64 counters of one bank, spread over time so that none is busy
    for (int k = 0; k < 128; k++) begin
      int c = counters[k % 64];
      b.nx_ev[k % 8] = 1;
      b.nx_ed[k % 8] = b.request(k / 16, 0, owner * 32 + c / 8, c % 8, 0, 10 + k % 7);
      tick();
      ticks(3);
    end
    ticks(20);

    // Sixteen releases in two cycles, then fourteen quiet cycles, with enqueues on the other banks.
    // This is past the burst of the release bound, but each lane takes two releases a burst and
    // cannot fill its queue, so nothing may be lost.
    b.bound_waived = 1;
    for (int burst = 0; burst < 2; burst++)
      for (int k = 0; k < 16; k++) begin
        if (k < 2)
          for (int i = 0; i < 8; i++) void'(b.take_release(i, owner, 8'hFF));
        // one group a cycle on each other bank, so every group gets its slot
        for (int i = 0; i < 3; i++) begin
          int port = b.rnd(0, 31);
          int q = (((port & 3) ^ ((bank + 1 + i) & 3)) & 3) | (b.rnd(0, 1) << 2);
          b.nx_ev[i] = 1;
          b.nx_ed[i] = b.request(b.rnd(8, 15), 0, owner * 32 + port, q, 0, b.rnd(1, 9));
        end
        tick();
      end
    ticks(30);
    status_read(owner, 1);
    if (model.st[owner][1] != 0) fail("releases lost from bursts of two a lane");

    // the same bursts with enqueues on the release bank: groups and drains share the bank, and
    // the lane queues carry releases only, so nothing may be lost
    for (int k = 0; k < 16; k++) begin
      if (k < 2)
        for (int i = 0; i < 8; i++) void'(b.take_release(i, owner, 8'hFF));
      for (int i = 0; i < 8; i++) begin
        int c = counters[b.rnd(0, 63)];
        b.nx_ev[i] = (b.rnd(0, 1) == 0);
        b.nx_ed[i] = b.request(b.rnd(8, 15), 0, owner * 32 + c / 8, c % 8, 0, b.rnd(1, 9));
      end
      tick();
    end
    ticks(30);
    status_read(owner, 1);
    if (read_value != 0) fail($sformatf("releases lost from bursts of two a lane with enqueues on the release bank: %0d", read_value));
    lost_in_bound = model.st[owner][1];

    // six cycles of eight releases each: past the bound
    ticks(10);
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < 8; i++) void'(b.take_release(i, owner, 8'hFF));
      tick();
    end
    ticks(40);
    b.bound_waived = 0;
    status_read(owner, 1);
    status_read(owner, 3);
    if (model.st[owner][1] <= lost_in_bound) fail("release burst past the bound shows no overflow");

    // one-bank ingress mix on pipe 0: group = port mod 4
    for (int k = 0; k < 300; k++) begin
      int port = b.rnd(0, 15);
      int pg = port % 4;
      b.nx_ev[0] = 1;
      b.nx_ed[0] = b.request(port, pg, b.rnd(0, 7) * 32 + b.rnd(0, 1), b.rnd(0, 7), 0, b.rnd(1, 20));
      if (k % 3 == 0) b.nx_ed[0][12:5] = owner * 32 + 30;
      void'(b.take_release(0, (cycle) % 8, 8'hFF));
      tick();
    end
    release_all(8'hFF);
    ticks(40);
    status_read(0, 0);
    status_read(0, 2);
    read_pools();
    $display("INFO release: ingress busy %0d, urgent drains %0d/%0d, overflow %0d/%0d",
             model.n_reason[2], model.n_urgent_ing, model.n_urgent_egr, model.st[0][0], model.st[owner][1]);
    if (model.n_reason[2] == 0) fail("one-bank mix gave no ingress-busy denial");
  endtask

  // RELEASE BOUND AT ITS BURST AND ONE PAST IT
  // Lane 0 sends a release every cycle, to distinct counters of one owner bank, and other lanes add
  // one release each as a burst. Pipes 4 to 7 send a group for another counter to each bank every
  // cycle, so all four banks are granted and only urgent entries drain. The first releases of lane
  // 0 wait in the coalescer below the high mark, the burst lifts it to seven, and from then on one
  // entry drains and one head moves at each edge. The round robin shares that head between lane 0
  // and the burst lanes, so lane 0 gains one release for each release of the burst. A burst of
  // three leaves it holding three, and a burst of four fills it, so its next release is lost.
  localparam int RELEASE_BURST = 3;      // at most w + 3 releases to one owner in any w cycles
  localparam int BOUND_OWNER = 6;
  localparam int BOUND_BANK = 1;
  localparam int BOUND_CAP = 2000;
  localparam int GROUP_PORT = 20;        // the group counters, one queue per bank

  int burst_offset = 0;                  // added to the burst of both parts, to show the checks fail

  function automatic bit [31:0] bound_packet(int lane, int counter, int len);
    int port = counter / 8;
    return b.request(8 + lane, 0, BOUND_OWNER * 32 + port, counter % 8, 0, len);
  endfunction

  task automatic bound_burst(int burst, int lane0_cycles, bit past);
    int burst_lanes [4] = '{1, 2, 3, 4};
    int burst_cycles [4] = '{5, 5, 6, 7};
    int counters [$];
    bit [31:0] packets [$];                // lane 0 in release order, then one for each burst lane
    int lost0, lost, denied = 0, probes = 0;
    for (int p = 0; p < 16; p++)
      for (int q = 0; q < 8; q++)
        if (((p ^ q) & 3) == BOUND_BANK) counters.push_back(p * 8 + q);
    if (burst > 4) burst = 4;
    if (burst + lane0_cycles > counters.size()) burst = counters.size() - lane0_cycles;
    status_read(BOUND_OWNER, 1);
    lost0 = read_value;

    // one packet on each counter, admitted one a cycle
    for (int n = 0; n < lane0_cycles + burst; n++) begin
      int lane = (n < lane0_cycles) ? 0 : burst_lanes[n - lane0_cycles];
      packets.push_back(bound_packet(lane, counters[n], 5 + n % 7));
      b.nx_ev[lane] = 1;
      b.nx_ed[lane] = packets[n];
      tick();
    end
    ticks(12);
    for (int n = 0; n < 5; n++) begin
      int held = (n == 0) ? lane0_cycles : (n <= burst) ? 1 : 0;
      if (b.store[n][BOUND_OWNER].size() != held)
        fail($sformatf("bound: pipe %0d holds %0d packets for owner %0d, expected %0d", n, b.store[n][BOUND_OWNER].size(),
                       BOUND_OWNER, held));
    end

    // groups on every bank from eight cycles before the first release to sixteen after the last
    b.bound_waived = past;
    for (int t = 0; t < lane0_cycles + 24; t++) begin
      int k = t - 8;
      for (int bank = 0; bank < 4; bank++) begin
        b.nx_ev[4 + bank] = 1;
        b.nx_ed[4 + bank] = b.request(16 + bank, 0, BOUND_OWNER * 32 + GROUP_PORT, bank, 0, 1);
      end
      if (k >= 0 && k < lane0_cycles) b.release_now(0, packets[k]);
      for (int n = 0; n < burst; n++)
        if (k == burst_cycles[n]) b.release_now(burst_lanes[n], packets[lane0_cycles + n]);
      tick();
    end
    ticks(30);
    b.bound_waived = 0;
    status_read(BOUND_OWNER, 1);
    lost = read_value - lost0;

    // A packet of the cap size fits only an empty counter. Past the bound the last release of
    // lane 0 is lost and its counter keeps that packet's cells.
    for (int n = 0; n < lane0_cycles + burst; n++) begin
      bit [31:0] r = bound_packet(0, counters[n], BOUND_CAP);
      bit keeps = past && n == lane0_cycles - 1;
      b.nx_ev[0] = 1;
      b.nx_ed[0] = r;
      b.dec_seen[0] = 0;
      tick();
      ticks(12);
      probes++;
      if (!b.dec_seen[0] || b.last_dec[0][0] != 1) denied++;
      if (!b.dec_seen[0] || b.last_dec[0][0] != !keeps || (keeps && b.last_dec[0][8:6] != 5))
        fail($sformatf("bound: probe of counter %0d gives %04h after a burst of %0d", counters[n], b.last_dec[0], burst));
    end
    release_all(8'h01 << BOUND_OWNER);
    ticks(20);
    $display("INFO bound: burst of %0d with lane 0 every cycle for %0d cycles, %0d releases lost, %0d of %0d probes denied",
             burst, lane0_cycles, lost, denied, probes);
    if (lost != (past ? 1 : 0))
      fail($sformatf("bound: a burst of %0d loses %0d releases, expected %0d", burst, lost, past ? 1 : 0));
  endtask

  task automatic test_bound();
    bit [255:0] ing_used = 0, egr_used = 0;
    int sizes [5] = '{200000, 200000, 200000, 200000, 4000};
    void'($value$plusargs("burst_offset=%d", burst_offset));
    for (int a = 0; a < 256; a++) begin
      ing_word[a] = make_ingress(60000, 400, 9, 1);
      egr_word[a] = make_egress(9, 10, 60000, (a[4:0] == GROUP_PORT) ? 65535 : BOUND_CAP);
      ing_used[a] = (a[7:3] >= 8 && a[7:3] < 20 && a[2:0] == 0);
      egr_used[a] = (a[7:5] == BOUND_OWNER) && (a[4:0] < 16 || a[4:0] == GROUP_PORT);
    end
    configure(sizes, ing_used, egr_used);
    bound_burst(RELEASE_BURST + burst_offset, 20, 0);
    bound_burst(RELEASE_BURST + 1 + burst_offset, 10, 1);
  endtask

  // RESETS
  // Places the bench just before (early = 1) or just after the next mgmt_clk edge, within a cycle
  // of clk, so that the pin moved there is sampled first by that edge or by the one after it.
  task automatic near_mgmt_edge(bit early);
    realtime r;
    int guard = 0;
    forever begin
      tick();
      r = mgmt_rise + mgmt_period - $realtime;
      if (early ? (r > 0.2 && r < 1.1) : (r > 0.05 && r < 1.0)) break;
      if (++guard > 1000) begin
        $display("BENCH FAIL no place near a mgmt_clk edge");
        $finish;
      end
    end
    #(early ? r - 0.1 : r + 0.1);
  endtask

  // A management reset on an idle channel, its fall and its rise each placed just before or just
  // after a mgmt_clk edge. mgmt_in_ready must stay high in cycle m + 1 and be low from m + 3 (cycle
  // m + 2 is reported), and stay low through m' + 2; a command that waits at the port is then
  // answered.
  task automatic mgmt_reset_timing(bit fall_before, bit rise_before, int hold);
    int errors0 = mw_errors;
    near_mgmt_edge(fall_before);
    if (!mgmt_in_ready) fail("management reset timing: mgmt_in_ready low on the idle channel before the reset");
    mw_fall = 1;
    mw_edges = 0;
    mw_on = 1;
    mgmt_rst_n = 0;
    mq.delete();
    lo_q.delete();
    rpl.delete();
    rpl_cycle.delete();
    word_taken = 0;
    last_noted = 0;
    ticks(hold);
    near_mgmt_edge(rise_before);
    mw_fall = 0;
    mw_edges = 0;
    mw_first_high = -1;
    mgmt_rst_n = 1;
    begin
      int guard = 0;
      while (mw_first_high < 0 && guard < 400) begin
        tick();
        guard++;
      end
    end
    mw_on = 0;
    begin
      string fall_at = "just after", rise_at = "just after", m2 = "low";
      if (fall_before) fall_at = "just before";
      if (rise_before) rise_at = "just before";
      if (mw_ready_m2) m2 = "high";
      $display("INFO management reset timing: fall %s a mgmt_clk edge, rise %s one; mgmt_in_ready %s in cycle m + 2, high again in cycle m' + %0d, %0d errors",
               fall_at, rise_at, m2, mw_first_high, mw_errors - errors0);
    end
    if (mw_first_high < 0) fail("management reset timing: mgmt_in_ready did not rise after the reset");
    status_read(-1, 1);
    pool_read(2);
  endtask

  task automatic test_reset();
    int a = {5'd5, 3'd5};
    int underflows = 0;
    standard_tables(8, 2);
    b.u_pools = 4;
    b.gen_mode = 1;
    ticks(400);

    // Core resets in mid-traffic with the pin falling just after a clk edge and just before one.
    // With c the first edge that samples it low, dec_ready stays high in cycles c + 1 and c + 2 and
    // falls in every pipeline in cycle c + 3; the requests up to cycle c - 7 get their decisions,
    // later ones (those of c + 1 and c + 2 included) none. Requests that wait at the ports are taken
    // in the first ready cycle, and an ingress write that waits at the management port through the
    // reset is taken while the slices sweep their banks, answered with status 0 and read back.
    // Ingress words of group 3 are read by no traffic here.
    for (int where = 0; where < 2; where++) begin
      int checked = b.fall_checks;
      int cfg = {5'(3 + where), 3'd3};
      bit [63:0] word = {$urandom, $urandom};
      b.pipe_requests[0] = 0;
      core_reset(24, 1, 0, where, 2 + where, cfg, word);
      if (b.fall_checks != checked + 1) fail("core reset in mid-traffic: the fall of dec_ready was not checked");
      ticks(100);
      table_read(0, 2 + where, cfg);
      if (read_data !== word) fail($sformatf("ingress write through a core reset: slice %0d word %02h reads %016h, expected %016h",
                                            2 + where, cfg, read_data, word));
      status_read(-1, 0);
      ticks(100);
    end

    // core reset in mid-traffic; the packets stored before it are dropped
    b.pipe_requests[0] = 0;
    core_reset(24, 1);
    ticks(300);
    b.gen_requests = 0;
    ticks(20);
    release_all(8'hFF);
    ticks(30);
    for (int i = 0; i < 8; i++) begin
      status_read(i, 2);
      underflows += read_value;
      status_read(i, 3);
      underflows += read_value;
    end
    if (underflows != 0) fail($sformatf("%0d counter underflows with only packets admitted after the reset released", underflows));
    for (int p = 0; p < 5; p++) begin
      pool_read(p);
      if (read_used != 0) begin
        fail($sformatf("pool %0d used %0d after every packet was released", p, read_used));
        ticks(model.lag);
        model.dump_counters();
      end
    end

    // Illegal: releases of packets admitted before the reset. They take cells of later packets
    // and must show as underflows.
    b.gen_requests = 1;
    ticks(200);
    b.gen_releases = 0;
    core_reset(24, 0, 1);
    ticks(60);
    b.gen_releases = 1;
    ticks(100);
    b.gen_requests = 0;
    ticks(20);
    b.gen_mode = 0;
    release_all(8'hFF);
    ticks(30);
    underflows = 0;
    for (int i = 0; i < 8; i++) begin
      status_read(i, 2);
      underflows += read_value;
      status_read(i, 3);
    end
    read_pools();
    status_read(-1, 0);
    if (underflows == 0) fail("no ingress counter underflow from releases of packets stored before the reset");
    core_reset(24, 0);

    // one ingress counter, two pools: the second pool is denied while the counter holds cells
    begin
      bit [31:0] r1 = b.request(3, 2, 33, 0, 1, 20);
      bit [31:0] r2 = b.request(3, 2, 32, 0, 0, 200);
      for (int k = 0; k < 8; k++) begin
        b.nx_ev[0] = 1;
        b.nx_ed[0] = r1;
        tick();
      end
      ticks(8);
      b.nx_ev[0] = 1;
      b.nx_ed[0] = r2;
      tick();
      ticks(10);
      if (b.last_dec[0][8:6] != 1) fail($sformatf("pool 0 request on a counter holding pool 1 cells: decision %04h", b.last_dec[0]));
      ticks(10);
      release_all(8'hFF);
      ticks(30);
      status_read(-1, 0);
      if (read_value != 0) fail($sformatf("pool underflow counted: %0d", read_value));
      read_pools();
    end

    // management reset in mid-packet while traffic runs
    // The word is written first, since a table word is undefined until written and a netlist run
    // starts its SRAMs at random.
    ing_write(6, 0, a, 64'h0123_4567_89AB_CDEF);
    b.gen_mode = 1;
    b.gen_requests = 1;
    b.gen_releases = 1;
    hold_off(8'hFF, a, -1, 1);
    ticks(50);
    mq.push_back({1'b0, header(1, 1, 0, tag++, a)});
    mq.push_back({1'b0, 32'h12345678});
    while (mq.size() > 0) tick();
    ticks(8);
    mgmt_reset(40);
    // the first command waits at the port, so it is taken in the first cycle of mgmt_in_ready
    status_read(-1, 1);
    table_read(0, 6, a);
    ticks(30);
    hold_off(8'hFF, a, -1, 0);

    // management resets placed at mgmt_clk edges, under traffic
    mgmt_reset_timing(1, 0, 30);
    mgmt_reset_timing(0, 1, 30);

    b.gen_requests = 0;
    ticks(20);
    b.gen_mode = 0;
    release_all(8'hFF);
    ticks(30);
    for (int i = 0; i < 8; i++) status_read(i, 2);
  endtask

  // EVERY OWNER: INCAST, RELEASE BURSTS, A CORE RESET WITH FULL LANE QUEUES
  task automatic test_owners();
    bit [255:0] ing_used = 0, egr_used = 0;
    int sizes [5] = '{16000, 16000, 16000, 16000, 4000};
    for (int a = 0; a < 256; a++) begin
      ing_word[a] = make_ingress(b.rnd(8, 40), 400, 9, a[2:0] >= 5);
      egr_word[a] = make_egress(2, 4, 40, 1400);
      ing_used[a] = (a[7:3] < 8 && GROUPS[a[2:0]]) || (a[7:3] < 16 && a[2:0] == 0);
      egr_used[a] = (a[4:0] < 8);
    end
    configure(sizes, ing_used, egr_used);
    b.u_group_mask = GROUPS;

    for (int o = 0; o < 8; o++) begin
      int rbank;
      int counters [$];

      // groups of eight on one queue, one pool and then mixed pools
      for (int k = 0; k < 40; k++) begin
        for (int i = 0; i < 8; i++) begin
          int port = b.rnd(0, 7);
          int pg = b.group();
          b.nx_ev[i] = 1;
          b.nx_ed[i] = b.request(port, pg, o * 32 + 3, (o + k / 10) % 8, (k < 20) ? 0 : b.pool_of(port, pg), (k < 20) ? b.rnd(4, 40) : b.rnd(1, 12));
        end
        void'(b.take_release(k % 8, o, 8'hFF));
        tick();
      end

      // distinct queues on one bank, each bank in turn
      for (int k = 0; k < 40; k++) begin
        for (int i = 0; i < 8; i++) begin
          int q = ((i ^ (o + k / 10)) & 3) | (b.rnd(0, 1) << 2);
          int port = b.rnd(0, 7);
          int pg = b.group();
          b.nx_ev[i] = (b.rnd(0, 9) != 0);
          b.nx_ed[i] = b.request(port, pg, o * 32 + i, q, b.pool_of(port, pg), b.rnd(1, 40));
        end
        void'(b.take_release(k % 8, o, 8'hFF));
        tick();
      end
      release_all(8'hFF);
      ticks(20);

      // The bursts below go past the release bound on purpose.
      for (int burst = 0; burst < 4; burst++) begin
        // one group a cycle on the release bank, so every group gets its slot
        rbank = (o + 1 + burst) % 4;
        if (burst == 3) begin
          status_read(o, 1);
          status_read(o, 3);
        end
        counters.delete();
        for (int p = 0; p < 8; p++)
          for (int q = 0; q < 8; q++)
            if (((p ^ q) & 3) == rbank) counters.push_back(p * 8 + q);
        for (int k = 0; k < 48; k++) begin
          int c = counters[k % 16];
          b.nx_ev[k % 8] = 1;
          b.nx_ed[k % 8] = b.request(8 + k % 8, 0, o * 32 + c / 8, c % 8, 0, 10 + k % 7);
          tick();
        end
        ticks(12);

        // sixteen releases in two cycles with enqueues on the other banks
        b.bound_waived = 1;
        for (int k = 0; k < 16; k++) begin
          if (k < 2)
            for (int i = 0; i < 8; i++) void'(b.take_release(i, o, 8'hFF));
          for (int i = 0; i < 3; i++) begin
            int port = b.rnd(0, 7);
            int q = ((port ^ (rbank + 1 + i)) & 3) | (b.rnd(0, 1) << 2);
            b.nx_ev[i] = 1;
            b.nx_ed[i] = b.request(b.rnd(8, 15), 0, o * 32 + port, q, 0, b.rnd(1, 9));
          end
          tick();
        end

        // past the bound with enqueues on the release bank
        for (int k = 0; k < 4; k++) begin
          for (int i = 0; i < 8; i++) void'(b.take_release(i, o, 8'hFF));
          for (int i = 0; i < 8; i++)
            if (b.rnd(0, 1) == 0) begin
              int c = counters[b.rnd(0, 15)];
              b.nx_ev[i] = 1;
              b.nx_ed[i] = b.request(b.rnd(8, 15), 0, o * 32 + c / 8, c % 8, 0, b.rnd(1, 9));
            end
          tick();
        end
        b.bound_waived = 0;
      end

      // Reset while the lane queues still hold releases. Any release left over from before the
      // reset would show as an egress underflow.
      ticks(2);
      core_reset(20, 0);
      ticks(30);
      status_read(o, 1);
      status_read(o, 3);
      rr_probe(o);
      fold_inputs(o);
      wide_groups(o);
    end
    for (int i = 0; i < 8; i++) status_read(i, 3);
  endtask

  // First contention after a core reset: five lanes bring groups of one age to one bank, so two
  // are denied busy, and which two depends on the bank's round-robin pointer starting at 0.
  // A group of lane 2 on every bank first moves each pointer past lane 2, where a pointer kept
  // through the reset would start.
  task automatic rr_probe(int o);
    int lanes [5] = '{0, 1, 3, 4, 6};
    for (int bank = 0; bank < 4; bank++) begin
      b.nx_ev[2] = 1;
      b.nx_ed[2] = b.request(10, 0, o * 32 + bank, 0, 0, 1);
      tick();
    end
    ticks(12);
    core_reset(20, 0);
    for (int bank = 0; bank < 4; bank++) begin
      for (int n = 0; n < 5; n++) begin
        int p = (n + 2 * bank) % 8;
        b.nx_ev[lanes[n]] = 1;
        b.nx_ed[lanes[n]] = b.request(8 + lanes[n], 0, o * 32 + p, (p ^ bank) & 3, 0, 1 + n);
      end
      tick();
    end
    ticks(12);
    release_all(8'h01 << o);
    ticks(16);
  endtask

  // Releases that move into the coalescer at a group's read edge fold into its write. One lane
  // releases counter D on bank b + 1 and another counter C on bank b in the same cycles, while
  // pipes 0 and 1 send a group to C and to D every cycle. The second pass swaps lanes 2 and 5, so
  // each bank folds its release from either coalescer input, whatever the transfer pointer. A
  // packet as large as the cap then finds each counter empty only if every release was folded.
  task automatic fold_inputs(int o);
    for (int pass = 0; pass < 2; pass++)
      for (int bank = 0; bank < 4; bank++) begin
        int c_port = bank;
        int d_port = 4 + (bank + 1) % 4;
        int c_lane = pass ? 2 : 5;
        int d_lane = pass ? 5 : 2;
        for (int k = 0; k < 6; k++) begin
          b.nx_ev[c_lane] = 1;
          b.nx_ed[c_lane] = b.request(9, 0, o * 32 + c_port, 0, 0, 5 + k);
          b.nx_ev[d_lane] = 1;
          b.nx_ed[d_lane] = b.request(10, 0, o * 32 + d_port, 0, 0, 4 + k);
          tick();
        end
        ticks(16);
        // two lanes release every cycle, past the bound's burst; every release folds
        b.bound_waived = 1;
        for (int k = 0; k < 6; k++) begin
          void'(b.take_release(2, o, 8'hFF));
          void'(b.take_release(5, o, 8'hFF));
          b.nx_ev[0] = 1;
          b.nx_ed[0] = b.request(8, 0, o * 32 + c_port, 0, 0, 2);
          b.nx_ev[1] = 1;
          b.nx_ed[1] = b.request(11, 0, o * 32 + d_port, 0, 0, 2);
          tick();
        end
        ticks(16);
        b.bound_waived = 0;
        release_all(8'h01 << o);
        ticks(16);
        b.nx_ev[0] = 1;
        b.nx_ed[0] = b.request(8, 0, o * 32 + c_port, 0, 0, 1400);
        b.nx_ev[1] = 1;
        b.nx_ed[1] = b.request(11, 0, o * 32 + d_port, 0, 0, 1400);
        tick();
        ticks(12);
        if (b.last_dec[0][0] != 1 || b.last_dec[1][0] != 1)
          fail($sformatf("owner %0d bank %0d: a packet of the cap size denied after every release (%04h, %04h)",
                         o, bank, b.last_dec[0], b.last_dec[1]));
        release_all(8'h01 << o);
      end
  endtask

  // Groups on one empty counter of each bank in which lane 7 brings the prefix past the cap by a
  // few cells, after 1,024 cells: every lane below it is admitted and it is denied "egress cap".
  // Lanes 0 to v - 1 send single groups to other counters of the bank in the same cycle, so the
  // wide group is tested at age v.
  task automatic wide_groups(int o);
    ticks(20);
    for (int bank = 0; bank < 4; bank++)
      for (int v = 0; v < 3; v++) begin
        int port = 4 + v;
        int sum = 0;
        for (int i = 0; i < 8; i++) begin
          int len = b.rnd(20, 60);
          if (i < v) begin
            b.nx_ed[i] = b.request(8 + i, 0, o * 32 + i, (i ^ bank) & 3, 0, len);
          end else begin
            if (i < 7) sum += len;
            else len = egr_word[o * 32 + port][63:48] - sum + b.rnd(1, 40);
            b.nx_ed[i] = b.request(8 + i, 0, o * 32 + port, ((port ^ bank) & 3) | 4, 0, len);
          end
          b.nx_ev[i] = 1;
        end
        tick();
        ticks(4);
      end
    ticks(12);
    release_all(8'h01 << o);
    ticks(16);
  endtask

  // EVERY SLICE: FOLDS, A WAITING ENTRY UNDER A STALE REQUEST WORD, ONE-BANK MIX
  // counter n of a bank among ingress ports 16 to 31
  function automatic bit [31:0] probe(int bank, int n, int len);
    int port = 16 + (n % 16);
    int pg = ((port ^ bank) & 3) | ((n / 16) << 2);
    return b.request(port, pg, 7 * 32 + bank, 0, 1, len);
  endfunction

  // each pipe sends to its own owner, so the releases of a round go out eight at a time
  function automatic bit [31:0] own(bit [31:0] r, int i);
    r[12:10] = i;
    return r;
  endfunction

  task automatic all_pipes(bit valid, bit [31:0] r);
    for (int i = 0; i < 8; i++) begin
      b.nx_ev[i] = valid;
      b.nx_ed[i] = own(r, i);
    end
  endtask

  task automatic test_slices();
    bit [255:0] ing_used = 0, egr_used = 0;
    int sizes [5] = '{200000, 200000, 200000, 200000, 4000};
    // ports 16 to 31 have a minimum of 45 cells and almost no shared space
    for (int a = 0; a < 256; a++) begin
      ing_word[a] = (a[7:3] < 16) ? make_ingress(60000, 400, 9, 1) : make_ingress(45, 0, 0, 0);
      egr_word[a] = make_egress(9, 10, 60000, 65535);
      ing_used[a] = (a[2:0] < 4);
      egr_used[a] = (a[4:0] < 4);
    end
    configure(sizes, ing_used, egr_used);

    // Counters 1 to n wait on the bank ahead of the probe, so the probe's entry takes place n.
    // Counter 0 is the stale-word probe, 10 the fold probe and 11 keeps the bank busy.
    for (int bank = 0; bank < 4; bank++)
      for (int n = 0; n < 8; n++) begin
        for (int j = 1; j <= n; j++) begin
          all_pipes(1, probe(bank, j, 10));
          tick();
          all_pipes(1, probe(bank, j, 10));
          tick();
        end
        all_pipes(1, probe(bank, 0, 50));
        tick();
        all_pipes(1, probe(bank, 10, 30));
        tick();
        ticks(14);

        // When the bank frees up, the request word on the idle port names the younger entry,
        // which must still drain on its own.
        // With six entries or more every bank that holds one is urgent, and a bank without any
        // still takes its enqueue: half of the pipes ask another bank at the last busy cycle.
        for (int k = 0; k < n + 5; k++) begin
          if (k <= n + 1) all_pipes(1, probe(bank, 11, 1));
          else all_pipes(0, probe(bank, 0, 50));
          if (k == n + 1 && n >= 5)
            for (int i = n % 2; i < 8; i += 2) b.nx_ed[i] = own(probe((bank + n - 4) % 4, 12, 1), i);
          if (k < n) for (int i = 0; i < 8; i++) b.release_now(i, own(probe(bank, k + 1, 10), i));
          if (k == n) for (int i = 0; i < 8; i++) b.release_now(i, own(probe(bank, 0, 50), i));
          tick();
        end
        ticks(20);
        all_pipes(1, probe(bank, 0, 50));
        tick();
        ticks(2);

        // a release folds into the next enqueue of its counter
        for (int k = 0; k < n + 9; k++) begin
          if (k <= n) all_pipes(1, probe(bank, 11, 1));
          else all_pipes(1, probe(bank, 10, 10));
          if (k < n) for (int i = 0; i < 8; i++) b.release_now(i, own(probe(bank, k + 1, 10), i));
          if (k == n) for (int i = 0; i < 8; i++) b.release_now(i, own(probe(bank, 10, 30), i));
          tick();
        end
        ticks(14);
        release_spread(8'hFF);
        ticks(16);
      end

    // one-bank ingress mix on every pipe, with a request on another bank every fourth cycle
    for (int k = 0; k < 160; k++) begin
      for (int i = 0; i < 8; i++) begin
        int port = b.rnd(0, 15);
        int pg = (port ^ i) & 3;
        if (k % 4 == 3) pg = (port ^ (i + 1 + k % 3)) & 3;
        b.nx_ev[i] = 1;
        b.nx_ed[i] = b.request(port, pg, b.rnd(0, 7) * 32 + b.rnd(0, 1), b.rnd(0, 7), 0, b.rnd(1, 20));
        void'(b.take_release(i, (i + cycle) % 8, 8'hFF));
      end
      tick();
    end
    release_all(8'hFF);
    ticks(40);
    for (int i = 0; i < 8; i++) begin
      status_read(i, 0);
      status_read(i, 2);
    end
    read_pools();
    $display("INFO slices: folds %0d, ingress busy %0d, take-overs %0d/%0d, overflows %0d",
             model.n_fold_ing, model.n_reason[2], model.n_takeover_ing, model.n_takeover_full_ing, model.coalescer_overflows());
    if (model.n_reason[2] == 0) fail("one-bank mix gave no ingress-busy denial");
  endtask

  // MANAGEMENT CHANNEL AND RESET CORNERS
  // commands streamed back to back; each reply is matched to its command in order
  task automatic status_batch(int n);
    bit [31:0] w [$];
    int lo, rc;
    int ids [$], tags [$], kinds [$];
    for (int k = 0; k < n; k++) begin
      int t = tag++;
      int kind = k % 3;
      tags.push_back(t);
      kinds.push_back(kind);
      if (kind == 0) push_words('{header(7, 0, k % 8, t, k % 6)});
      else if (kind == 1) push_words('{header(6, 0, 0, t, k % 5)});
      else push_words('{header(4, 0, k % 8, t, 32 * (k % 8) + k % 2)});
    end
    for (int k = 0; k < n; k++) begin
      wait_lo(lo);
      if (kinds[k] == 0) ids.push_back(model.new_value_check($sformatf("slice %0d status %0d", k % 8, k % 6), 0, k % 8, k % 6, lo));
      else if (kinds[k] == 1) ids.push_back(model.new_value_check($sformatf("pool %0d size/used", k % 5), 2, 0, k % 5, lo));
      else ids.push_back(model.new_xfer(3, k % 8, 0, 32 * (k % 8) + k % 2, 0, lo));
    end
    for (int k = 0; k < n; k++) begin
      int op = (kinds[k] == 0) ? 7 : (kinds[k] == 1) ? 6 : 4;
      int nw = (kinds[k] == 0) ? 1 : 2;
      wait_reply(w, rc);
      check_reply($sformatf("streamed command %0d", k), w, op, tags[k], 0, nw);
      if (kinds[k] == 2) begin
        if (w.size() == 3) model.xfer_reply(ids[k], rc, w[0][1:0], {w[2], w[1]});
        else model.xfer_reply(ids[k], rc, 2, 0);
      end else begin
        if (w.size() == nw + 1) model.value_reply(ids[k], rc, w[1], (nw == 2) ? w[2] : 0);
        else model.value_reply(ids[k], rc, -1, -1);
      end
    end
  endtask

  task automatic test_mgmt();
    int a;
    standard_tables(8, 2);
    b.u_pools = 3;
    b.gen_mode = 1;
    ticks(100);

    // ingress write to all slices while every pipe reads the word: old word denies, new admits
    quiesce();
    pool_write(3, 100);
    resume();
    a = {5'd20, 3'd3};
    ing_word[a] = make_ingress(0, 0, 0, 0);
    ing_write(0, 1, a, ing_word[a]);
    b.force_ing_addr = a;
    b.force_ing_pool = 3;
    b.force_ing_pipes = 8'hFF;
    ticks(20);
    ing_write(0, 1, a, make_ingress(4000, 0, 0, 0));
    ticks(20);
    b.force_ing_pipes = 0;
    ticks(20);

    // egress write while pipes 4 to 7 read the word
    b.force_egr_port = 2 * 32 + 1;
    b.force_egr_pipes = 8'hF0;
    hold_off(8'h0F, -1, 2 * 32 + 1, 1);
    ticks(20);
    egr_word[2 * 32 + 1] = make_egress(0, 1, 0, 30);
    egr_write(2 * 32 + 1, egr_word[2 * 32 + 1]);
    ticks(20);
    b.force_egr_pipes = 0;
    hold_off(8'h0F, -1, 2 * 32 + 1, 0);
    ticks(30);

    // table reads of every slice, and commands streamed with reply backpressure
    quiesce();
    for (int i = 0; i < 8; i++) begin
      int groups [4] = '{1, 2, 4, 7};
      table_read(1, i, i * 32 + i % 2);
      table_read(0, i, {5'(i), 3'(groups[i % 4])});
    end
    out_ready_pct = 25;
    status_batch(12);
    out_ready_pct = 100;

    // a core reset while a two-word reply stalls after its header
    begin
      bit [31:0] w [$];
      int rc, t = tag++;
      out_ready_pct = 100;
      push_words('{header(6, 0, 0, t, 2)});
      while (rpl.size() == 0) tick();
      out_ready_pct = 0;
      ticks(40);
      if (rpl.size() != 1) fail($sformatf("pool read: %0d reply words before the stall, expected 1", rpl.size()));
      core_reset(20, 0);
      ticks(20);
      out_ready_pct = 100;
      wait_reply(w, rc);
      while (lo_q.size() > 0) void'(lo_q.pop_front());
      if (w.size() != 3)
        fail($sformatf("pool read cut by a core reset: %0d reply words, expected 3", w.size()));
      else begin
        if (w[0] != {4'd6, 4'd0, t[7:0], 16'd0}) fail($sformatf("pool read cut by a core reset: header %08h", w[0]));
        if (w[1] != model.pool_size[2]) fail($sformatf("pool read cut by a core reset: size %0d, expected %0d", w[1], model.pool_size[2]));
        if (w[2] != {4'd6, 4'd0, t[7:0], 16'd2}) fail($sformatf("pool read cut by a core reset: end header %08h", w[2]));
      end
      status_read(-1, 0);
      pool_read(2);
    end

    // A second core reset while the first one's handshake is still closing, at several gaps and
    // lengths down to the four mgmt_clk cycles that a reset must be held.
    for (int n = 0; n < 7; n++) begin
      int gaps [7] = '{4, 9, 2, 6, 12, 0, 1};
      drop_core_pin();
      ticks(20);
      rst_n = 1;
      ticks(gaps[n]);
      core_reset((n < 2) ? 60 : (n < 5) ? 20 : 17, 0);
      status_read(gaps[n] % 8, 0);
    end

    // Pairs of core resets, both held for exactly the shortest time allowed, at every gap from
    // one cycle up to past the close of the first one's handshake. The channel must answer after
    // each pair.
    begin
      int shortest = int'($ceil((4.0 * mgmt_period + 0.3 * clk_period) / clk_period));
      for (int gap = 1; gap <= 16; gap++) begin
        drop_core_pin();
        ticks(shortest);
        rst_n = 1;
        ticks(gap);
        core_reset(shortest, 0);
        status_read(gap % 8, 0);
      end
    end

    // management reset while idle, asserted just after a mgmt_clk edge
    for (int k = 0; k < 2; k++) begin
      do tick(); while ($realtime - mgmt_rise > 1.5);
      mgmt_rst_n = 0;
      ticks(30);
      mgmt_rst_n = 1;
      status_read(k + 3, 4);
      pool_read(k);
    end

    // traffic after the resets, then every status register
    resume();
    ticks(200);
    b.gen_requests = 0;
    ticks(20);
    b.gen_mode = 0;
    release_all(8'hFF);
    ticks(30);
    for (int i = 0; i < 8; i++) status_read(i, 0);
    read_pools();
  endtask

  // DIRECTED CASES
  // Ingress ports 8 to 15 are lossless and admit every packet at the ingress. Background traffic
  // goes from each pipe to port 8 of its own owner, so every group finds its bank; owner 0 keeps
  // its incast words and denies at the cap.
  localparam int INCAST_CAP = 3;
  localparam int ALPHA_FREE = 200;       // pool 3, which only the alpha sweep tests against
  localparam int SUM_PORT = 18;          // egress port of the sum tests in every owner
  localparam int SUM_CAP = 1050;
  localparam int EDGE_PORT = 19;         // alpha code 7: the shared limit is the free count itself

  task automatic directed_tables();
    bit [255:0] ing_used = 0, egr_used = 0;
    int sizes [5] = '{50000, 50000, 50000, ALPHA_FREE, 5000};
    for (int a = 0; a < 256; a++) begin
      ing_word[a] = make_ingress(60000, 400, 9, 1);
      egr_word[a] = make_egress(9, 10, 60000, 65535);
      ing_used[a] = (a[7:3] >= 8 && a[7:3] < 16) && GROUPS[a[2:0]];
      egr_used[a] = (a[7:5] == 0) || (a[4:0] == 8);
    end
    // owner 0: every queue admits up to its cap of three cells, but for ports 16 and 17 (below)
    for (int p = 0; p < 32; p++) egr_word[p] = make_egress(10, 10, 0, INCAST_CAP);
    egr_used[4 * 32 + 1] = 1;
    // ports 16 and 17 of every owner: queue q has alpha code q and 8 + q
    for (int o = 0; o < 8; o++)
      for (int p = 0; p < 2; p++) begin
        bit [63:0] w = make_egress(0, 0, 0, 4000);
        for (int q = 0; q < 8; q++) w[4 * q +: 4] = 8 * p + q;
        egr_word[o * 32 + 16 + p] = w;
        egr_used[o * 32 + 16 + p] = 1;
      end
    for (int o = 0; o < 8; o++) begin
      egr_word[o * 32 + SUM_PORT] = make_egress(0, 15, 0, SUM_CAP);
      egr_used[o * 32 + SUM_PORT] = 1;
      egr_word[o * 32 + EDGE_PORT] = make_egress(7, 7, 0, 65535);
      egr_used[o * 32 + EDGE_PORT] = 1;
    end
    configure(sizes, ing_used, egr_used);
    b.u_group_mask = GROUPS;
  endtask

  // Incast of one-cell lossless packets onto one owner bank
  task automatic incast_at_cap();
    int counters [$];
    int busy0, cap0, admit0;
    busy0 = model.n_reason[6];
    cap0 = model.n_reason[5];
    admit0 = model.n_admit;
    for (int p = 0; p < 32; p++)
      for (int q = 0; q < 8; q++)
        if (((p ^ q) & 3) == 0) begin
          counters.push_back(p * 8 + q);
          b.held_cap[0][b.queue_index(b.request(0, 0, p, q, 0, 0))] = egr_word[p][63:48];
        end
    b.cap_admits = 0;
    b.cap_check = 1;
    for (int k = 0; k < 400; k++) begin
      for (int i = 0; i < 8; i++) begin
        int groups [4] = '{1, 2, 4, 7};
        int c = counters[(8 * k + i) % 64];
        int pg = groups[k % 4];
        b.nx_ev[i] = 1;
        b.nx_ed[i] = b.request(8 + i, pg, c / 8, c % 8, b.pool_of(8 + i, pg), 1);
      end
      if (k % 3 == 0) void'(b.take_release((k / 3) % 8, 0, 8'hFF));
      tick();
    end
    ticks(12);
    release_all(8'h01);
    ticks(30);
    b.cap_check = 0;
    for (int i = 0; i < 8; i++) begin
      status_read(i, 0);
      if (read_value != 0) fail($sformatf("incast: slice %0d counts %0d ingress coalescer overflows", i, read_value));
      status_read(i, 1);
      if (read_value != 0) fail($sformatf("incast: slice %0d counts %0d owner queue overflows", i, read_value));
    end
    $display("INFO incast at the cap: %0d admitted, %0d egress busy, %0d egress cap of 3200",
             model.n_admit - admit0, model.n_reason[6] - busy0, model.n_reason[5] - cap0);
    if (b.cap_admits == 0 || model.n_reason[6] == busy0 || model.n_reason[5] == cap0)
      fail("incast: the run did not reach both the busy and the cap denials");
  endtask

  // background requests, no releases: a core reset ends each use
  task automatic background(bit on);
    b.u_port_base = 8;
    b.u_ports = 8;
    b.u_owner = -2;
    b.u_local_base = 8;
    b.u_local = 1;
    b.gen_mode = on;
    b.gen_requests = on;
    b.gen_releases = 0;
  endtask

  // Management reset while an ingress write waits in a busy slice
  task automatic mgmt_reset_pending();
    bit [31:0] w [$];
    int a = {5'd12, 3'd7};
    int lo, rc, id, delay, t;
    bit [63:0] first = make_ingress(60000, 400, 9, 1);
    bit [63:0] second = make_ingress(60000, 300, 8, 1);
    hold_off(8'h40, a, -1, 1);
    background(1);
    ticks(20);

    // the same write without a reset gives the load edge after the command
    t = tag++;
    push_words('{header(1, 0, 6, t, a), first[31:0], first[63:32]});
    wait_lo(lo);
    id = model.new_xfer(0, 6, 0, a, first, lo);
    wait_reply(w, rc);
    check_reply("busy-slice ingress write", w, 1, t, 0, 0);
    model.xfer_reply(id, rc, w[0][1:0], 0);
    ticks(model.lag + 30);
    delay = model.xf_load[id] - lo;
    if (model.xf_load[id] < 0) fail("busy-slice ingress write: the model fixed no load edge");

    // the write, then a queued pool read, and a management reset five cycles after the load
    t = tag++;
    push_words('{header(1, 0, 6, t, a), second[31:0], second[63:32]});
    push_words('{header(6, 0, 0, tag++, 1)});
    wait_lo(lo);
    id = model.new_xfer(0, 6, 0, a, second, lo);
    while (cycle < lo + delay + 5) tick();
    if (mq.size() != 0) fail("management reset: the pool read was not taken before the reset");
    mgmt_reset(30);
    $display("INFO management reset: load %0d cycles after the command, reset at cycle %0d", delay, cycle - 30);

    // the read gets its own reply, with the data of the write that was already in the slice
    table_read(0, 6, a);
    if (read_data !== second) fail($sformatf("management reset: ingress word %02h reads %016h, expected %016h", a, read_data, second));
    background(0);
    hold_off(8'h40, a, -1, 0);
    core_reset(24, 0);
  endtask

  // Egress write with a core reset five cycles after its load
  task automatic egress_reset_pending();
    bit [31:0] w [$];
    int port = 4 * 32 + 1;
    int lo, rc, id, delay, t;
    bit [63:0] first = make_egress(3, 5, 100, 2000);
    bit [63:0] second = make_egress(6, 8, 200, 3000);
    background(1);
    ticks(20);

    // without a reset every slice takes the word in one slot
    t = tag++;
    push_words('{header(3, 0, 0, t, port), first[31:0], first[63:32]});
    wait_lo(lo);
    id = model.new_xfer(2, 0, 1, port, first, lo);
    wait_reply(w, rc);
    check_reply("egress write", w, 3, t, 0, 0);
    model.xfer_reply(id, rc, w[0][1:0], 0);
    ticks(model.lag + 30);
    delay = model.xf_load[id] - lo;
    if (model.xf_load[id] < 0) fail("egress write: the model fixed no load edge");
    for (int i = 0; i < 8; i++) begin
      table_read(1, i, port);
      if (read_data !== first) fail($sformatf("egress write: slice %0d reads %016h, expected %016h", i, read_data, first));
    end

    t = tag++;
    push_words('{header(3, 0, 0, t, port), second[31:0], second[63:32]});
    wait_lo(lo);
    id = model.new_xfer(2, 0, 1, port, second, lo);
    while (cycle < lo + delay + 5) tick();
    $display("INFO egress reset: load %0d cycles after the command, reset at cycle %0d", delay, cycle);
    background(0);
    core_reset(24, 0);
    wait_reply(w, rc);
    check_reply("egress write ended by a core reset", w, 3, t, 2, 0);
    model.xfer_reply(id, rc, w[0][1:0], 0);
    for (int i = 0; i < 8; i++) begin
      table_read(1, i, port);
      if (read_data !== first) fail($sformatf("egress write ended by a core reset: slice %0d reads %016h, expected the old %016h", i, read_data, first));
    end
  endtask

  // Every alpha code at every owner: queue minimum 0 and pool 3 free at 200 cells put the shared
  // limit between 1 and 1,600 cells. Lossless packets of 1, 1, 2, 4 ... 1,024 cells bring the
  // count past the limit, and their egress class (shared or lossless) shows where it lies.
  task automatic alpha_sweep();
    int lengths [12] = '{1, 1, 2, 4, 8, 16, 32, 64, 128, 256, 512, 1024};
    int shared0 = model.n_eclass[1], lossless0 = model.n_eclass[2];
    for (int k = 0; k < 16 * 12; k++) begin
      int q = k % 16;
      for (int i = 0; i < 8; i++) begin
        b.nx_ev[i] = 1;
        b.nx_ed[i] = b.request(12, 4, i * 32 + 16 + q / 8, q % 8, 3, lengths[k / 16]);
      end
      tick();
    end
    ticks(12);
    for (int k = 0; k < 16 * 12; k++) begin
      for (int i = 0; i < 8; i++) void'(b.take_release(i, i, 8'hFF));
      tick();
    end
    ticks(20);
    $display("INFO alpha sweep: %0d decisions with the shared egress class, %0d lossless",
             model.n_eclass[1] - shared0, model.n_eclass[2] - lossless0);
    if (model.n_eclass[1] == shared0 || model.n_eclass[2] == lossless0)
      fail("alpha sweep: the packets did not reach both sides of the shared limit");
  endtask

  // Single-member groups of 1,100 cells against a cap of 1,050: every one that is tested is
  // denied "egress cap", and the sum past 1,024 is the only thing that fails it. Eight lanes
  // bring eight groups to one bank of one owner, three are tested (ages 0 to 2) and five are
  // denied busy. The bank pointer moves on by three lanes a round, so eight rounds test every
  // lane at every age, on every bank of every owner.
  task automatic cap_rounds();
    int cap0 = model.n_reason[5], busy0 = model.n_reason[6], admit0 = model.n_admit;
    for (int t = 0; t < 8 * 32; t++) begin
      int o = t % 8;
      int bank = (t / 8) % 4;
      for (int i = 0; i < 8; i++) begin
        int q = (bank ^ SUM_PORT) & 3;
        b.nx_ev[i] = 1;
        b.nx_ed[i] = b.request(8 + i, 1, o * 32 + SUM_PORT, q | (i & 4), i % 4, 1100);
      end
      tick();
    end
    ticks(model.lag + 12);
    $display("INFO cap rounds: %0d egress cap, %0d egress busy, %0d admitted",
             model.n_reason[5] - cap0, model.n_reason[6] - busy0, model.n_admit - admit0);
    if (model.n_reason[5] - cap0 != 3 * 256 || model.n_reason[6] - busy0 != 5 * 256 || model.n_admit != admit0)
      fail("cap rounds: expected three cap denials and five busy denials in every round");
  endtask

  // A group of one-cell members on all eight lanes adds 8 to its counter. A packet of cap - 8
  // then fits exactly and one more cell does not, on every bank of every owner.
  task automatic exact_fit();
    int lengths [2] = '{SUM_CAP - 8, 1};
    for (int t = 0; t < 32; t++) begin
      for (int i = 0; i < 8; i++) begin
        b.nx_ev[i] = 1;
        b.nx_ed[i] = b.request(8 + i, 2, (t % 8) * 32 + SUM_PORT, ((t / 8) ^ SUM_PORT) & 3, 0, 1);
      end
      tick();
    end
    ticks(12);
    for (int n = 0; n < 2; n++)
      for (int bank = 0; bank < 4; bank++) begin
        for (int i = 0; i < 8; i++) begin
          b.nx_ev[i] = 1;
          b.nx_ed[i] = b.request(8 + i, 2, i * 32 + SUM_PORT, (bank ^ SUM_PORT) & 3, 0, lengths[n]);
          b.dec_seen[i] = 0;
        end
        tick();
        ticks(12);
        for (int i = 0; i < 8; i++)
          if (!b.dec_seen[i] || b.last_dec[i][0] != (n == 0) || (n == 1 && b.last_dec[i][8:6] != 5))
            fail($sformatf("exact fit: owner %0d bank %0d, %0d cells on 8 gives decision %04h", i, bank, lengths[n], b.last_dec[i]));
      end
    release_all(8'hFF);
    ticks(20);
  endtask

  // Each service pool keeps its free count F (nothing charges pools here), and alpha code 7 puts
  // the shared limit at F. One queue per pool at every owner is filled to F - 1 cells by groups of
  // eight, and then two one-cell packets are shared and lossless. Every bit of F, as the top
  // counts it and as each owner registers it, is on one side of that edge.
  task automatic shared_edges();
    int groups [4] = '{1, 2, 4, 7};
    int fill [4];
    for (int p = 0; p < 4; p++) fill[p] = model.pool_size[p] - 1;
    for (int p = 0; p < 4; p++)
      for (int o = 0; o < 8; o++) begin
        int left = fill[p];
        while (left >= 8 * 2047) begin
          for (int i = 0; i < 8; i++) begin
            b.nx_ev[i] = 1;
            b.nx_ed[i] = b.request(8 + i, groups[p], o * 32 + EDGE_PORT, p, p, 2047);
          end
          left -= 8 * 2047;
          tick();
        end
        while (left > 0) begin
          int len = (left > 2047) ? 2047 : left;
          b.nx_ev[0] = 1;
          b.nx_ed[0] = b.request(8, groups[p], o * 32 + EDGE_PORT, p, p, len);
          left -= len;
          tick();
        end
      end
    ticks(12);
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 2; n++) begin
        for (int i = 0; i < 8; i++) begin
          b.nx_ev[i] = 1;
          b.nx_ed[i] = b.request(8 + i, groups[p], i * 32 + EDGE_PORT, p, p, 1);
          b.dec_seen[i] = 0;
        end
        tick();
        ticks(12);
        for (int i = 0; i < 8; i++)
          if (!b.dec_seen[i] || b.last_dec[i][0] != 1 || b.last_dec[i][4:3] != n + 1)
            fail($sformatf("shared edge: owner %0d pool %0d at %0d cells gives decision %04h",
                           i, p, fill[p] + n, b.last_dec[i]));
      end
    release_all(8'hFF);
    ticks(20);
  endtask

  // A table read of slice 0 loads the data of the last write command as its pending word, and a
  // request to the read word must still get the table's own word once the read is served. The
  // pending words differ from the read words in every 16-bit field, and the four requests put a
  // decision on each field: minimum, headroom limit and alpha at the ingress, and alpha of queues
  // 0 and 4, minimum and cap at the egress.
  localparam int READ_PORT = 24;        // ingress port of the read word, group 0
  localparam int READ_EGRESS = 1 * 32 + 20;

  task automatic read_after_write();
    int ing_addr = READ_PORT * 8;
    egr_word[READ_EGRESS] = make_egress(0, 0, 0, 65535);
    egr_write(READ_EGRESS, egr_word[READ_EGRESS]);
    egr_word[READ_EGRESS + 1] = make_egress(15, 15, 5000, 0);
    egr_write(READ_EGRESS + 1, egr_word[READ_EGRESS + 1]);
    table_read(1, 0, READ_EGRESS);
    ing_write(0, 0, ing_addr, make_ingress(0, 100, 0, 1));
    ing_write(0, 0, ing_addr + 8, make_ingress(5, 0, 10, 0));
    table_read(0, 0, ing_addr);
    for (int n = 0; n < 4; n++) begin
      b.nx_ev[0] = 1;
      b.nx_ed[0] = b.request(READ_PORT, 0, READ_EGRESS, 4 * (n / 2), 3, 1);
      b.dec_seen[0] = 0;
      tick();
      ticks(12);
      if (!b.dec_seen[0] || b.last_dec[0][0] != 1 || b.last_dec[0][2:1] != ((n == 0) ? 1 : 2) ||
          b.last_dec[0][4:3] != ((n % 2) ? 2 : 1))
        fail($sformatf("read after write: request %0d gives decision %04h", n, b.last_dec[0]));
    end
    release_all(8'h02);
    ticks(20);
  endtask

  // Headroom cells on one word of ingress bank 1, then a word of that bank with none, read one to
  // three cycles later while the first word's update is still in the store stage. The second word
  // has a headroom limit of 10 cells, so a forwarded headroom count would deny its next packet.
  task automatic headroom_neighbour();
    int neighbours [3][2] = '{'{20, 1}, '{22, 3}, '{23, 2}};
    ing_write(0, 0, 21 * 8, make_ingress(0, 1000, 0, 1));
    for (int g = 0; g < 3; g++)
      ing_write(0, 0, neighbours[g][0] * 8 + neighbours[g][1], make_ingress(0, 10, 0, 1));
    b.nx_ev[0] = 1;
    b.nx_ed[0] = b.request(21, 0, 1 * 32 + 8, 0, 3, 1);
    tick();
    ticks(12);
    for (int g = 0; g < 3; g++) begin
      b.nx_ev[0] = 1;
      b.nx_ed[0] = b.request(21, 0, 1 * 32 + 8, 0, 3, 300);
      tick();
      ticks(g);
      b.nx_ev[0] = 1;
      b.nx_ed[0] = b.request(neighbours[g][0], neighbours[g][1], 1 * 32 + 8, 1, 3, 8);
      tick();
      ticks(12);
      b.nx_ev[0] = 1;
      b.nx_ed[0] = b.request(neighbours[g][0], neighbours[g][1], 1 * 32 + 8, 1, 3, 1);
      b.dec_seen[0] = 0;
      tick();
      ticks(12);
      if (!b.dec_seen[0] || b.last_dec[0][0] != 1 || b.last_dec[0][2:1] != 2)
        fail($sformatf("headroom neighbour: word %0d/%0d, %0d cycles after the headroom charge, gives %04h",
                       neighbours[g][0], neighbours[g][1], g + 1, b.last_dec[0]));
    end
    release_all(8'h02);
    ticks(20);
  endtask

  // Lane k sends one cell to port 8 of owner 0 and every other lane three cells to port 0, on the
  // same queue and bank, so the two counters differ in port bit 3 alone. Lane k forms a group of
  // its own whose prefix is empty, so it is admitted under the cap of 3.
  task automatic split_groups();
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        b.nx_ev[i] = 1;
        b.nx_ed[i] = b.request(8 + i, 1, (i == k) ? 8 : 0, k, 0, (i == k) ? 1 : 3);
        b.dec_seen[i] = 0;
      end
      tick();
      ticks(12);
      if (!b.dec_seen[k] || b.last_dec[k][0] != 1)
        fail($sformatf("split groups: lane %0d alone on port 8 gives %04h", k, b.last_dec[k]));
    end
    release_all(8'h01);
    ticks(20);
  endtask

  // A single packet of 33 cells against a cap of 3 on every lane and bank of owner 0; 33 sets bit
  // 5 of the lane's sum, which is then the only bit above the cap.
  task automatic single_over_cap();
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 8; i++) begin
        b.nx_ev[i] = 1;
        b.nx_ed[i] = b.request(8 + i, 1, 4, bank, 0, 33);
        b.dec_seen[i] = 0;
        tick();
        ticks(10);
        if (!b.dec_seen[i] || b.last_dec[i][8:6] != 5)
          fail($sformatf("single over cap: lane %0d bank %0d gives %04h", i, bank, b.last_dec[i]));
      end
    ticks(12);
  endtask

  // Three groups reach one bank of owner 0 in one cycle and two more in the next, so the last of
  // the three is tested at age 2 while two groups of alpha code 10 wait at age 1. The three hold
  // 250 cells against shared limits of 1 to 200 cells in pool 3 (alpha 0 to 7), so their one-cell
  // packets must be lossless; code 10 would put the limit at 1,600.
  task automatic mixed_ages();
    int lossless0 = model.n_eclass[2];
    for (int bank = 0; bank < 4; bank++) begin
      int ports [3] = '{16, 16, 19};
      int queues [3];
      queues[0] = bank;
      queues[1] = 4 + bank;
      queues[2] = bank ^ 3;
      for (int n = 0; n < 3; n++) begin
        b.nx_ev[0] = 1;
        b.nx_ed[0] = b.request(8, 1, ports[n], queues[n], 3, 250);
        tick();
      end
      ticks(12);
      for (int n = 0; n < 3; n++) begin
        b.nx_ev[n] = 1;
        b.nx_ed[n] = b.request(8 + n, 1, ports[n], queues[n], 3, 1);
      end
      tick();
      for (int n = 0; n < 2; n++) begin
        b.nx_ev[3 + n] = 1;
        b.nx_ed[3 + n] = b.request(11 + n, 1, 2 + n, bank ^ (2 + n), 3, 1);
      end
      tick();
      ticks(12);
      for (int n = 0; n < 3; n++)
        if (b.last_dec[n][0] != 1 || b.last_dec[n][4:3] != 2)
          fail($sformatf("mixed ages: bank %0d group %0d gives %04h", bank, n, b.last_dec[n]));
      release_all(8'h01);
      ticks(16);
    end
    if (model.n_eclass[2] - lossless0 < 12) fail("mixed ages: fewer lossless admissions than groups tested");
  endtask

  // Slice 0 only: releases and refunds on ingress bank 2 while every request also asks for it, so
  // the source coalescer runs full and its places are reused out of order. Each request is
  // denied "egress cap" (4 cells against 3) and refunds its length.
  task automatic source_churn();
    int bank2 [8] = '{2, 7, 4, 1, 2, 7, 4, 1};      // group of port 8 + n on ingress bank 2
    int bank0 [8] = '{4, 1, 2, 7, 4, 1, 2, 7};
    for (int k = 0; k < 112; k++) begin
      int n = k % 8;
      b.nx_ev[0] = 1;
      b.nx_ed[0] = b.request(8 + n, (k < 64) ? bank2[n] : bank0[n], (1 + k % 7) * 32 + 8, 0, 0, 1);
      tick();
    end
    ticks(12);
    for (int k = 0; k < 160; k++) begin
      int n = b.rnd(0, 7);
      b.nx_ev[0] = 1;
      b.nx_ed[0] = b.request(8 + n, (b.rnd(0, 4) != 0) ? bank2[n] : bank0[n], 20 + b.rnd(0, 11), b.rnd(0, 7), 0, 4);
      void'(b.take_release(0, 1 + k % 7, 8'hFF));
      tick();
    end
    ticks(20);
    status_read(0, 0);
    $display("INFO source churn: %0d take-overs with the source coalescer full, %0d inputs waited in the source queue, %0d queue overflows",
             model.n_takeover_full_ing, model.n_sq_wait, read_value);
    if (read_value != 0) fail($sformatf("source churn: slice 0 status 0 reads %0d source queue overflows, expected 0", read_value));
    release_all(8'hFF);
    ticks(20);
  endtask

  // ONE INGRESS BANK AT THE SOURCE (doc/interface.rst, Source pipeline and Coalescer rules)
  // Releases and refunds reach the ingress coalescer through the source queue, and no release or
  // refund may be lost there. Every ingress word that these parts read has a minimum reservation
  // of 65,535, no headroom, alpha code 0 and is lossy, so every charge is a minimum one. Owner 1
  // (egress ports 32 to 63) has a hard cap of 0 and denies every half "egress cap", so the source
  // refunds it. The ports of the admitted packets (0 to 7 of owner 2, 0 to 3 of owners 0 and 3 to
  // 7) have a hard cap of 65,535 and queue minimum 0, and every pool holds 948,575 cells.
  // The bench cannot read a counter, so a probe reads its U: the traffic holds only pool 0 cells,
  // and a one-cell probe for pool 1 is denied "ingress limit" while U > 0. With U = 0 it passes the
  // ingress test, is denied at owner 1 and refunds its cell.
  localparam int OB_POOL = 948575;
  localparam int OB_REFUND_OWNER = 1;
  bit one_bank_ready = 0;
  int mix_pct = 100;                     // request rate of the random parts at each pipe, in percent
  // +source_quiet moves the releases of the trains past their refunds and cuts the request rate
  // of the random parts to a quarter, so that inputs seldom need to wait and the checks that the
  // parts reach their corners must fail (part 15 at seed 1 needs +mix_pct=20 as well)
  int release_at = 40;                   // first release cycle of the trains

  task automatic one_bank_tables();
    bit [255:0] ing_used = 0, egr_used = 0;
    int sizes [5] = '{OB_POOL, OB_POOL, OB_POOL, OB_POOL, OB_POOL};
    // counters, coalescers, source queues and status registers start clear
    core_reset(24, 0);
    if (one_bank_ready) return;
    for (int a = 0; a < 256; a++) begin
      // the words of ingress bank 0 at every port, and every word of ports 0 to 3
      if (((a[7:3] ^ a[2:0]) & 3) == 0 || a[7:3] < 4) begin
        ing_word[a] = make_ingress(65535, 0, 0, 0);
        ing_used[a] = 1;
      end
      if (a[7:5] == OB_REFUND_OWNER) begin
        egr_word[a] = make_egress(0, 15, 0, 0);
        egr_used[a] = 1;
      end else if (a[4:0] < ((a[7:5] == 2) ? 8 : 4)) begin
        egr_word[a] = make_egress(0, 10, 0, 65535);
        egr_used[a] = 1;
      end
    end
    configure(sizes, ing_used, egr_used);
    one_bank_ready = 1;
  endtask

  function automatic int bank0_word(int port, int upper);
    return port * 8 + (port & 3) + 4 * upper;
  endfunction

  // One-cell probes for pool 1 towards owner 1, one counter every other cycle on the pipes of the
  // mask. Each must pass the ingress test, which it does only on a counter with U = 0.
  task automatic probe_zero(string what, bit [7:0] pipes, int addrs [$]);
    int bad = 0;
    for (int i = 0; i < 8; i++) begin
      b.dec_log[i].delete();
      b.dec_req[i].delete();
    end
    b.log_decisions = 1;
    foreach (addrs[n]) begin
      for (int i = 0; i < 8; i++)
        if (pipes[i]) begin
          b.nx_ev[i] = 1;
          b.nx_ed[i] = b.request(addrs[n] / 8, addrs[n] % 8, OB_REFUND_OWNER * 32 + addrs[n] / 8, 1, 1, 1);
        end
      tick();
      tick();
    end
    ticks(12);
    b.log_decisions = 0;
    for (int i = 0; i < 8; i++) begin
      if (!pipes[i]) continue;
      if (b.dec_log[i].size() != addrs.size())
        fail($sformatf("%s: pipe %0d gave %0d decisions to %0d probes", what, i, b.dec_log[i].size(), addrs.size()));
      for (int n = 0; n < b.dec_log[i].size(); n++) begin
        bit [15:0] d = b.dec_log[i][n];
        bit [31:0] r = b.dec_req[i][n];
        if (d[8:6] < 4) begin
          string why = "with no ingress test";
          if (d[8:6] == 1) why = "so U > 0";
          bad++;
          if (bad <= 10)
            fail($sformatf("%s: pipe %0d, probe of ingress counter (port %0d, group %0d) after every packet was released gives %04h, %s",
                           what, i, r[4:0], r[15:13], d, why));
        end
      end
    end
    $display("INFO %s: %0d ingress counters probed on pipes %02h, %0d probes not at zero", what, addrs.size(), pipes, bad);
  endtask

  // The one-bank case: pipeline 0 alone, every input on ingress bank 0. Sixteen packets are
  // admitted in cycles 0 to 15 and released one a cycle in cycles 40 to 55, while every cycle from
  // 40 to 79 sends a packet to owner 1 that its cap denies, so each one that had an ingress access
  // is refunded. From six entries on the bank drains one entry an edge, releases and refunds come
  // two an edge, and from edge 50 on they wait in the source queue; before the queue the refunds of
  // the requests of cycles 41 to 45 were lost, and their counters kept a cell each.
  task automatic one_bank_refunds();
    bit [31:0] first [16];
    int wait0, held0;
    int addrs [$];
    one_bank_tables();
    wait0 = model.n_sq_wait;
    held0 = model.n_sq_held;
    for (int t = 0; t < ((release_at + 16 > 80) ? release_at + 16 : 80); t++) begin
      if (t < 16) begin
        int p = t / 2;
        first[t] = b.request(p, (p & 3) + 4 * (t % 2), 64 + p, 0, 0, 1);
        b.nx_ev[0] = 1;
        b.nx_ed[0] = first[t];
      end else if (t >= 40 && t < 80) begin
        int k = t - 40;
        int port = 8 + k % 24;
        b.nx_ev[0] = 1;
        b.nx_ed[0] = b.request(port, (port & 3) + ((k >= 24) ? 4 : 0), 32 + port, 1, 0, 1);
      end
      if (t >= release_at && t < release_at + 16) b.release_now(0, first[t - release_at]);
      tick();
    end
    ticks(40);
    status_read(0, 0);
    if (read_value != 0)
      fail($sformatf("one-bank refunds: slice 0 status 0 reads %0d source queue overflows, expected 0", read_value));
    for (int p = 0; p < 32; p++)
      for (int u = 0; u < 2; u++) addrs.push_back(bank0_word(p, u));
    probe_zero("one-bank refunds", 8'h01, addrs);
    ticks(model.lag);
    $display("INFO one-bank refunds: %0d inputs waited in the source queue, %0d edges ended with inputs waiting",
             model.n_sq_wait - wait0, model.n_sq_held - held0);
    if (model.n_sq_wait == wait0) fail("one-bank refunds: no release or refund waited in the source queue");
  endtask

  // Random rounds at every pipe, each slice on its own. A round picks 8 to 20 counters of ingress
  // bank 0 for each pipe, admits 8 to 24 packets on them, waits 0 to 20 cycles, and then runs 30 to
  // 70 cycles in which each pipe sends a request on its counters in mix_pct percent of the cycles,
  // refund_pct percent of them towards owner 1 and refunded, and releases one packet a cycle that
  // it holds. Releases go out at most one to an owner a cycle, so they keep the release bound.
  // With spells set, a round picks 32 to 64 counters and admits 16 to 32 packets, so that the
  // releases keep naming new counters, and each pipe alternates spells of 4 to 10 cycles on its
  // bank-0 counters with spells of 8 to 14 cycles of refunded requests on the other banks of ports
  // 0 to 3. Their refunds queue behind the releases while their banks keep giving ingress accesses.

  // kind 0: admitted at owners 0 and 2 to 7; 1: refunded by owner 1
  function automatic bit [31:0] mix_request(int a, int kind);
    int o = OB_REFUND_OWNER;
    if (kind == 0) begin
      o = b.rnd(0, 6);
      if (o >= OB_REFUND_OWNER) o++;
    end
    return b.request(a / 8, a % 8, o * 32 + b.rnd(0, (o == 2) ? 7 : 3), b.rnd(0, 7), 0, b.rnd(1, 20));
  endfunction

  // one stored packet for each pipe that holds one, no two to one owner
  function automatic void mix_releases(int t);
    bit [7:0] taken = 0;
    for (int m = 0; m < 8; m++) begin
      int i = (m + t) % 8;
      for (int k = 0; k < 8; k++) begin
        int o = (i + t + k) % 8;
        if (!taken[o] && b.store[i][o].size() > 0) begin
          void'(b.take_release(i, o, 8'hFF));
          taken[o] = 1;
          break;
        end
      end
    end
  endfunction

  // a random order of the 64 counters of ingress bank 0
  typedef int int_queue [$];

  function automatic int_queue bank0_shuffle();
    int keys [$];
    for (int p = 0; p < 32; p++)
      for (int u = 0; u < 2; u++) keys.push_back(bank0_word(p, u));
    keys.shuffle();
    return keys;
  endfunction

  task automatic source_rounds(int rounds, int refund_pct, bit spells);
    int others [$];
    for (int a = 0; a < 32; a++)
      if (((a[7:3] ^ a[2:0]) & 3) != 0) others.push_back(a);
    for (int r = 0; r < rounds; r++) begin
      int keys [8][$];
      int spell [8];
      bit away [8];
      int fill = spells ? b.rnd(16, 32) : b.rnd(8, 24), gap = b.rnd(0, 20), mix = b.rnd(30, 70);
      for (int i = 0; i < 8; i++) begin
        int n = spells ? b.rnd(32, 64) : b.rnd(8, 20);
        keys[i] = bank0_shuffle();
        while (keys[i].size() > n) void'(keys[i].pop_back());
        spell[i] = b.rnd(4, 10);
        away[i] = 0;
      end
      for (int t = 0; t < fill; t++) begin
        for (int i = 0; i < 8; i++) begin
          b.nx_ev[i] = 1;
          b.nx_ed[i] = mix_request(keys[i][b.rnd(0, keys[i].size() - 1)], 0);
        end
        tick();
      end
      ticks(gap);
      for (int t = 0; t < mix; t++) begin
        for (int i = 0; i < 8; i++) begin
          if (spells) begin
            spell[i]--;
            if (spell[i] == 0) begin
              away[i] = !away[i];
              spell[i] = away[i] ? b.rnd(8, 14) : b.rnd(4, 10);
            end
          end
          if (b.rnd(1, 100) <= mix_pct) begin
            b.nx_ev[i] = 1;
            if (away[i]) b.nx_ed[i] = mix_request(others[b.rnd(0, others.size() - 1)], 1);
            else b.nx_ed[i] = mix_request(keys[i][b.rnd(0, keys[i].size() - 1)], (b.rnd(1, 100) <= refund_pct) ? 1 : 0);
          end
        end
        mix_releases(t);
        tick();
      end
    end
    ticks(12);
    release_all(8'hFF);
    ticks(40);
  endtask

  // The timeline of the one-bank case at pipes 0 and 2 to 7, on counters of ingress bank 0 drawn
  // at random for each pipe: packets admitted one a cycle from cycle 0 and released one a cycle
  // from cycle 40, and a packet refunded by owner 1 in each cycle from 40 to 79. The admitted
  // packets of the seven pipes go to seven owners, a different one for each pipe in every cycle,
  // so that no owner gets two releases a cycle.
  // Mode 1 (twin), 16 packets: packet 9 is on the counter of packet 3. Its release comes at the
  // edge at which the entry of packet 3 drains from 7 entries and takes over its place, and the
  // refund of that edge fills the last free place. The next cycle starts with 8 entries, and the
  // release of packet 10, a new key, must wait; before the source queue it was lost.
  // Mode 2 (reserve), 32 packets on distinct counters: from cycle 45, 46 or 47 on, drawn for each
  // pipe, the refunded requests ask for the other banks of ports 0 to 3. Bank 0 drains one entry
  // an edge while a release with a new key comes every edge, so the refunds of cycles 40 to 46
  // stay in the source queue, and the refunds of the other banks queue up behind them while their
  // banks, empty, keep giving the requests ingress accesses. q + a then grows by one an edge until
  // the reserve denies requests.
  task automatic refund_train(int mode);
    int owners [7] = '{0, 2, 3, 4, 5, 6, 7};
    int keys [8][$];
    int others [$];
    int turn [8];
    int packets = (mode == 2) ? 32 : 16;
    int last = (release_at + packets > 80) ? release_at + packets : 80;
    bit [31:0] first [8][32];
    for (int a = 0; a < 32; a++)
      if (((a[7:3] ^ a[2:0]) & 3) != 0) others.push_back(a);
    for (int i = 0; i < 8; i++) begin
      keys[i] = bank0_shuffle();
      turn[i] = (mode == 2) ? b.rnd(45, 47) : 80;
    end
    for (int t = 0; t < last; t++) begin
      for (int i = 0; i < 8; i++) begin
        int n = (i == 0) ? 0 : i - 1;
        if (i == 1) continue;              // seven pipes for the seven owners that admit
        if (t < packets) begin
          int o = owners[(n + t) % 7];
          int a = keys[i][(mode == 1 && t == 9) ? 3 : t];
          first[i][t] = b.request(a / 8, a % 8, o * 32 + b.rnd(0, 3), b.rnd(0, 7), 0, b.rnd(1, 20));
          b.nx_ev[i] = 1;
          b.nx_ed[i] = first[i][t];
        end else if (t >= turn[i] && t < 80) begin
          b.nx_ev[i] = 1;
          b.nx_ed[i] = mix_request(others[b.rnd(0, others.size() - 1)], 1);
        end else if (t >= 40 && t < 80) begin
          b.nx_ev[i] = 1;
          b.nx_ed[i] = mix_request(keys[i][packets + (t - 40)], 1);
        end
        if (t >= release_at && t < release_at + packets) b.release_now(i, first[i][t - release_at]);
      end
      tick();
    end
    ticks(60);
  endtask

  // every ingress counter of bank 0, and with others every counter of ports 0 to 3
  function automatic void zero_list(ref int addrs [$], input bit others);
    addrs.delete();
    for (int p = 0; p < 32; p++)
      for (int u = 0; u < 2; u++) addrs.push_back(bank0_word(p, u));
    if (others)
      for (int a = 0; a < 32; a++)
        if (((a[7:3] ^ a[2:0]) & 3) != 0) addrs.push_back(a);
  endfunction

  task automatic status0_all(string what);
    for (int i = 0; i < 8; i++) begin
      status_read(i, 0);
      if (read_value != 0)
        fail($sformatf("%s: slice %0d status 0 reads %0d source queue overflows, expected 0", what, i, read_value));
    end
  endtask

  // Part b: every request and release of each pipe on ingress bank 0, half of the requests refunded.
  // The coalescer runs full, take-overs keep it full, and inputs with new keys wait behind them.
  task automatic one_bank_random();
    int wait0, full0, rel0, qa0, sfw0, tf0;
    int addrs [$];
    one_bank_tables();
    wait0 = model.n_sq_wait;
    sfw0 = model.n_sq_full_wait;
    tf0 = model.n_takeover_full_ing;
    full0 = model.n_full_takeover_wait;
    rel0 = model.n_full_takeover_rel;
    qa0 = model.n_qa_busy;
    model.sq_max = 0;
    refund_train(1);
    source_rounds(10, 60, 0);
    status0_all("one-bank random");
    zero_list(addrs, 0);
    probe_zero("one-bank random", 8'hFF, addrs);
    ticks(model.lag);
    $display("INFO one-bank random: %0d inputs waited, at most %0d at once; %0d waited after a take-over left the coalescer full (%0d of them releases); %0d requests denied by q + a >= %0d",
             model.n_sq_wait - wait0, model.sq_max, model.n_full_takeover_wait - full0, model.n_full_takeover_rel - rel0,
             model.n_qa_busy - qa0, adm_model::SQ_RESERVE);
    $display("INFO one-bank random: %0d inputs waited with the coalescer full at the edge start, %0d take-overs with all 8 places in use",
             model.n_sq_full_wait - sfw0, model.n_takeover_full_ing - tf0);
    if (model.n_sq_wait == wait0) fail("one-bank random: no release or refund waited in the source queue");
    if (model.n_full_takeover_rel == rel0)
      fail("one-bank random: no release with a new key waited after a take-over left eight entries at the cycle start");
  endtask

  // Part c: pipes alternate spells on bank 0 with spells on the other banks, so that the refunds of
  // their bank-0 spells and their releases fill the coalescer while their requests still have
  // ingress accesses. The reserve must then deny requests, and no input may be lost.
  task automatic source_reserve();
    int wait0, qa0;
    int addrs [$];
    one_bank_tables();
    wait0 = model.n_sq_wait;
    qa0 = model.n_qa_busy;
    model.sq_max = 0;
    model.qa_max = 0;
    refund_train(2);
    $display("INFO source reserve: the train gives %0d requests denied by q + a >= %0d", model.n_qa_busy - qa0, adm_model::SQ_RESERVE);
    source_rounds(6, 80, 1);
    status0_all("source reserve");
    zero_list(addrs, 1);
    probe_zero("source reserve", 8'hFF, addrs);
    ticks(model.lag);
    $display("INFO source reserve: %0d requests denied by q + a >= %0d (%0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d by slice in the run), largest q + a %0d, %0d inputs waited, at most %0d at once",
             model.n_qa_busy - qa0, adm_model::SQ_RESERVE, model.n_qa_busy_slice[0], model.n_qa_busy_slice[1], model.n_qa_busy_slice[2],
             model.n_qa_busy_slice[3], model.n_qa_busy_slice[4], model.n_qa_busy_slice[5], model.n_qa_busy_slice[6],
             model.n_qa_busy_slice[7], model.qa_max, model.n_sq_wait - wait0, model.sq_max);
    if (model.n_qa_busy == qa0) fail($sformatf("source reserve: no request was denied by q + a >= %0d", adm_model::SQ_RESERVE));
    if (model.sq_max < 2) fail("source reserve: the source queue never held two inputs");
  endtask

  function automatic int error_count();
    return errors + b.errors + model.errors;
  endfunction

  // The pool and held-reset cases are data in tests/cases/cases.txt.
  task automatic test_directed();
    int part = 0;
    string names [16] = '{"incast at the cap", "management reset", "egress reset", "alpha sweep", "cap rounds", "exact fit",
                          "shared edges", "read after write", "headroom neighbour", "split groups", "single over cap",
                          "mixed ages", "source churn", "one-bank refunds", "one-bank random", "source reserve"};
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("mix_pct=%d", mix_pct));
    if ($test$plusargs("source_quiet")) begin
      release_at = 90;
      mix_pct = mix_pct / 4;
    end
    directed_tables();
    for (int n = 1; n <= 16; n++) begin
      int start_errors = error_count();
      if (part != 0 && part != n) continue;
      case (n)
        1: incast_at_cap();
        2: mgmt_reset_pending();
        3: egress_reset_pending();
        4: alpha_sweep();
        5: cap_rounds();
        6: exact_fit();
        7: shared_edges();
        8: read_after_write();
        9: headroom_neighbour();
        10: split_groups();
        11: single_over_cap();
        12: mixed_ages();
        13: source_churn();
        // these rewrite the tables, so they come last
        14: one_bank_refunds();
        15: one_bank_random();
        16: source_reserve();
      endcase
      ticks(model.lag + 4);
      $display("INFO directed %0d %s: %s, %0d errors", n, names[n - 1], (error_count() == start_errors) ? "pass" : "FAIL",
               error_count() - start_errors);
    end
  endtask

  // POOL OVERDRAW NEAR 2^20
  // All five pools are sized 1,048,575. Every ingress word has minimum 0, headroom limit 65,535,
  // alpha code 10 and is lossless; every egress word has alpha code 10 on every queue, queue minimum
  // 65,535 and cap 65,535. Every pipe charges pool 0 in every cycle with 2,045 to 2,047 cells,
  // spread over all 256 ingress counters and, one half an owner a cycle so that no egress test
  // denies, over every egress port and queue, with no release. Shared cells fill pool 0 and
  // headroom cells then fill pool 4, each overdrawn by the charges of the five cycles that its
  // free count trails, at most 8 x 5 x 2047 = 81,880 cells; the used count follows them past
  // 2^20 - 1 and never saturates there. The packets of every third ingress counter (a third of
  // them) are then released, the charging starts again, and finally every packet is released: the
  // used counts return to 0 and the top counts no pool underflow. Each look reads every pool
  // against the model and against the cells that the model's ingress counters hold in it.
  localparam int OVER_SIZE = 20'hFFFFF;
  localparam int OVER_MAX = 8 * 5 * 2047;

  function automatic bit [31:0] overdraw_request(int i, int k);
    int n = (k + 37 * i) % 256;                  // ingress counter: port n / 8, group n % 8
    int e = (k / 8 + 29 * i) % 256;              // egress counter: port e % 32, queue e / 32
    return b.request(n / 8, n % 8, ((i + k) % 8) * 32 + e % 32, e / 32, 0, b.rnd(2045, 2047));
  endfunction

  task automatic overdraw_charge(int cycles, ref int k);
    for (int n = 0; n < cycles; n++) begin
      for (int i = 0; i < 8; i++) begin
        b.nx_ev[i] = 1;
        b.nx_ed[i] = overdraw_request(i, k);
      end
      k++;
      tick();
    end
    ticks(12);
  endtask

  // over[p]: pool p must be overdrawn at this look (its read above the size)
  task automatic overdraw_look(string when, bit [4:0] over, bit empty = 0);
    int held [5];
    int used [5];
    ticks(model.lag + 4);
    for (int p = 0; p < 5; p++) held[p] = 0;
    for (int i = 0; i < 8; i++)
      for (int a = 0; a < 256; a++) begin
        held[model.ing_p[i][a]] += model.ing_s[i][a];
        held[4] += model.ing_h[i][a];
      end
    for (int p = 0; p < 5; p++) begin
      pool_read(p);
      used[p] = read_used;
      if (read_size != OVER_SIZE)
        fail($sformatf("pool overdraw, %s: pool %0d size %0d, expected %0d", when, p, read_size, OVER_SIZE));
      if (read_used != held[p])
        fail($sformatf("pool overdraw, %s: pool %0d used %0d, but the ingress counters hold %0d cells in it", when, p, read_used, held[p]));
      if (read_used > OVER_SIZE + OVER_MAX)
        fail($sformatf("pool overdraw, %s: pool %0d used %0d, %0d cells over its size, more than %0d",
                       when, p, read_used, read_used - OVER_SIZE, OVER_MAX));
      if (empty && read_used != 0)
        fail($sformatf("pool overdraw, %s: pool %0d used %0d, expected 0", when, p, read_used));
      if (over[p] && read_used <= OVER_SIZE)
        fail($sformatf("pool overdraw, %s: pool %0d used %0d, expected above its size %0d (the used count follows every charge)",
                       when, p, read_used, OVER_SIZE));
      if (model.max_used[p] > OVER_SIZE + OVER_MAX)
        fail($sformatf("pool overdraw, %s: pool %0d reached %0d cells, %0d over its size, more than %0d",
                       when, p, model.max_used[p], model.max_used[p] - OVER_SIZE, OVER_MAX));
    end
    $display("INFO pool overdraw, %s: used %0d/%0d/%0d/%0d/%0d; largest since the last look %0d in pool 0 (%0d over), %0d in pool 4 (%0d over)",
             when, used[0], used[1], used[2], used[3], used[4], model.max_used[0], model.max_used[0] - OVER_SIZE,
             model.max_used[4], model.max_used[4] - OVER_SIZE);
    for (int p = 0; p < 5; p++) model.max_used[p] = 0;
  endtask

  task automatic pool_overdraw();
    bit [255:0] all = '1;
    int sizes [5] = '{OVER_SIZE, OVER_SIZE, OVER_SIZE, OVER_SIZE, OVER_SIZE};
    int k = 0, released = 0, kept = 0;
    bit [31:0] keep [8][8][$];
    core_reset(24, 0);
    for (int a = 0; a < 256; a++) begin
      ing_word[a] = make_ingress(0, 65535, 10, 1);
      egr_word[a] = make_egress(10, 10, 65535, 65535);
    end
    configure(sizes, all, all);
    for (int p = 0; p < 5; p++) model.max_used[p] = 0;

    overdraw_charge(900, k);
    overdraw_look("after 900 cycles of charges", 5'b10001);

    // the packets of every third ingress counter
    for (int i = 0; i < 8; i++)
      for (int o = 0; o < 8; o++) begin
        bit [31:0] rel [$];
        foreach (b.store[i][o][x]) begin
          bit [31:0] r = b.store[i][o][x];
          if ({r[4:0], r[15:13]} % 3 == 0) rel.push_back(r);
          else keep[i][o].push_back(r);
        end
        released += rel.size();
        kept += keep[i][o].size();
        b.store[i][o] = rel;
      end
    release_spread(8'hFF);
    for (int i = 0; i < 8; i++)
      for (int o = 0; o < 8; o++) b.store[i][o] = keep[i][o];
    $display("INFO pool overdraw: %0d packets released, %0d kept", released, kept);
    if (released * 100 < 28 * (released + kept) || released * 100 > 40 * (released + kept))
      fail($sformatf("pool overdraw: %0d of %0d packets released, not about a third", released, released + kept));
    overdraw_look("after a third of the packets was released", 5'b00000);

    overdraw_charge(600, k);
    overdraw_look("after 600 more cycles of charges", 5'b10001);

    release_spread(8'hFF);
    overdraw_look("after every packet was released", 5'b00000, 1);
    status_read(-1, 0);
    if (read_value != 0) fail($sformatf("pool overdraw: the top counts %0d pool underflows, expected 0", read_value));
  endtask

  // CASES FROM FILES
  task automatic test_cases();
    int fd, n, v1, v2, v3;
    int line_number = 0;
    string list, kind, line, extra;
    bit [255:0] ing_used = 0, egr_used = 0;
    int sizes [5] = '{50000, 50000, 50000, 50000, 5000};
    if (!$value$plusargs("cases=%s", list)) list = "tests/cases/cases.txt";
    fd = $fopen(list, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", list));
      return;
    end
    // tables: ingress and egress words default to a permissive profile, lines override them
    for (int a = 0; a < 256; a++) begin
      ing_word[a] = make_ingress(100, 400, 9, a[0]);
      egr_word[a] = make_egress(8, 9, 100, 4000);
    end
    // only the words that the requests of the list read are written
    while (!$feof(fd)) begin
      bit [31:0] w32;
      if ($fgets(line, fd) == 0) break;
      n = $sscanf(line, "%s %d %h", kind, v1, w32);
      if (n == 3 && (kind == "enq" || kind == "rel")) begin
        ing_used[{w32[4:0], w32[15:13]}] = 1;
        egr_used[w32[12:5]] = 1;
      end
    end
    $fclose(fd);
    fd = $fopen(list, "r");
    while (!$feof(fd)) begin
      bit [63:0] d;
      bit [31:0] w32;
      if ($fgets(line, fd) == 0) break;
      line_number++;
      if (line.len() < 2 || line.substr(0, 0) == "#") continue;
      n = $sscanf(line, "%s", kind);
      if (kind == "ingress") begin
        n = $sscanf(line, "%s %h %h", kind, v1, d);
        ing_word[v1] = d;
      end else if (kind == "egress") begin
        n = $sscanf(line, "%s %h %h", kind, v1, d);
        egr_word[v1] = d;
      end else if (kind == "pool") begin
        n = $sscanf(line, "%s %d %d", kind, v1, v2);
        sizes[v1] = v2;
      end else if (kind == "start") begin
        configure(sizes, ing_used, egr_used);
      end else if (kind == "enq") begin
        n = $sscanf(line, "%s %d %h", kind, v1, w32);
        b.nx_ev[v1] = 1;
        b.nx_ed[v1] = w32;
      end else if (kind == "rel") begin
        n = $sscanf(line, "%s %d %h", kind, v1, w32);
        b.nx_rv[v1] = 1;
        b.nx_rd[v1] = w32;
      end else if (kind == "tick") begin
        n = $sscanf(line, "%s %d", kind, v1);
        ticks(v1 < 1 ? 1 : v1);
      end else if (kind == "status") begin
        n = $sscanf(line, "%s %d %d %s", kind, v1, v2, extra);
        status_read(v1, v2);
        if (n == 4 && ((extra == "+") ? (read_value < 1) : (read_value != extra.atoi())))
          fail($sformatf("%s line %0d: status %0d/%0d reads %0d, expected %s", list, line_number, v1, v2, read_value, extra));
      end else if (kind == "pools") begin
        read_pools();
      end else if (kind == "used") begin
        n = $sscanf(line, "%s %d %d", kind, v1, v2);
        pool_read(v1);
        if (read_used != v2)
          fail($sformatf("%s line %0d: pool %0d used %0d, expected %0d", list, line_number, v1, read_used, v2));
      end else if (kind == "expect") begin
        bit [15:0] want;
        n = $sscanf(line, "%s %d %h", kind, v1, want);
        if (!b.dec_seen[v1])
          fail($sformatf("%s line %0d: pipe %0d has no decision since the last check", list, line_number, v1));
        else if (b.last_dec[v1] != want)
          fail($sformatf("%s line %0d: pipe %0d decision %04h, expected %04h", list, line_number, v1, b.last_dec[v1], want));
        b.dec_seen[v1] = 0;
      end else if (kind == "write") begin
        n = $sscanf(line, "%s %h %h", kind, v1, d);
        ing_word[v1] = d;
        ing_write(0, 1, v1, d);
      end else if (kind == "reset") begin
        core_reset(24, 0);
      end else if (kind == "past_bound") begin
        n = $sscanf(line, "%s %d", kind, v1);
        b.bound_waived = (v1 != 0);
      end else begin
        fail($sformatf("%s line %0d: unknown command %s", list, line_number, kind));
      end
    end
    $fclose(fd);
    ticks(30);
    if (list == "tests/cases/cases.txt") pool_overdraw();

    // the default list must keep reaching the coalescer corners it was written for
    $display("INFO cases: %0d owner folds, %0d with another entry on the bank, take-overs %0d/%0d at the source and %0d/%0d at the owner (all/full)",
             model.n_fold_egr, model.n_fold_drain_race, model.n_takeover_ing, model.n_takeover_full_ing,
             model.n_takeover_egr, model.n_takeover_full_egr);
    $display("INFO cases: at the source %0d inputs waited with the coalescer full, %0d of them after a take-over had left it full",
             model.n_sq_full_wait, model.n_full_takeover_wait);
    if (list == "tests/cases/cases.txt") begin
      if (model.n_fold_drain_race == 0) fail("no owner fold met a waiting entry on its bank");
      if (model.n_takeover_full_ing == 0) fail("no take-over with the source coalescer full");
      if (model.n_full_takeover_wait == 0) fail("no input with a new key waited after a take-over left the source coalescer full");
      if (model.n_takeover_full_egr == 0) fail("no take-over with the owner coalescer full");
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("trace_from=%d", b.trace_from));
    void'($value$plusargs("trace_to=%d", b.trace_to));
    if ($test$plusargs("model_debug")) model.debug = 1;
    b.release_burst = RELEASE_BURST;
    void'($value$plusargs("release_burst=%d", b.release_burst));
    if ($test$plusargs("bound_strict")) b.bound_strict = 1;
    void'($value$plusargs("dbg_owner=%d", model.dbg_owner));
    void'($value$plusargs("max_reports=%d", model.max_reports));
    void'($value$plusargs("dbg_idx=%d", model.dbg_idx));
    for (int i = 0; i < 8; i++)
      for (int a = 0; a < 256; a++) b.ex_ing[i][a] = 0;
    for (int i = 0; i < 8; i++)
      for (int a = 0; a < 256; a++) b.ex_egr[i][a] = 0;
    power_up();
    case (test)
      "workload": test_workload();
      "incast":   test_incast();
      "headroom": test_headroom();
      "config":   test_config();
      "release":  test_release();
      "bound":    test_bound();
      "reset":    test_reset();
      "cases":    test_cases();
      "owners":   test_owners();
      "slices":   test_slices();
      "mgmt":     test_mgmt();
      "directed": test_directed();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    ticks(model.lag + 4);
    $display("INFO release bound, at most w + %0d in any w cycles: worst window %s", b.release_burst, b.window_text(0));
    if (b.worst_count[1] > b.worst_count[0] || b.worst_excess[1] > b.worst_excess[0])
      $display("INFO release bound, with the parts past it on purpose: worst window %s", b.window_text(1));
    if (b.worst_excess[0] > b.release_burst)
      fail($sformatf("releases past the bound outside the parts that waive it: %s", b.window_text(0)));
    model.drain();
    if (!model.idle()) begin
      fail("model still holds open transfers or reads at the end");
      model.report_open();
    end
    $display("INFO %s: source queues: %0d requests denied by q + a >= %0d, %0d inputs waited, at most %0d at once, %0d lost",
             test, model.n_qa_busy, adm_model::SQ_RESERVE, model.n_sq_wait, model.sq_max, model.n_sq_overflow);
    $display("INFO %s: %0d decisions, %0d admitted, reasons %0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d, cycles %0d",
             test, model.n_dec, model.n_admit, model.n_reason[0], model.n_reason[1], model.n_reason[2],
             model.n_reason[3], model.n_reason[4], model.n_reason[5], model.n_reason[6], model.n_reason[7], cycle);
    if (model.n_dec == 0) fail("no decision checked");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && b.errors == 0 && model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d bench errors, %0d model mismatches", errors + b.errors, model.errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog timeout");
    $finish;
  end

endmodule
