class adm_model;

  localparam int RING = 256;            // cycles of history kept
  localparam int WIN = 512;             // load edges considered for one transfer
  localparam int NSUB = 32;
  localparam int NVC = 64;
  localparam int SAT = 20'hFFFFF;
  localparam int USED_MAX = 21'h1FFFFF;  // pool used counts are 21 bits and never saturate high

  int lag = 48;                         // model trails the design by this many cycles
  int egress_accept = 4;
  int errors = 0;
  bit debug = 0;
  int dbg_owner = -1;
  int dbg_idx = -1;
  int max_reports = 30;
  int reports = 0;

  // LOGS WRITTEN BY THE BENCH
  bit [7:0]  log_enq [RING];
  bit [31:0] log_enq_data [RING][8];
  bit [7:0]  log_rel [RING];
  bit [31:0] log_rel_data [RING][8];
  bit [7:0]  log_ready [RING];
  bit [7:0]  log_dv [RING];
  bit [15:0] log_dd [RING][8];
  bit        log_pin_low [RING];        // the top's rst_n as sampled at each edge, low = 1
  int        last_rst = -1;             // last edge at which the slices were reset
  int        last_cycle = -1;
  int        edge_done = -1;
  int        horizon_done = -1;

  // THRESHOLD TABLES AND POOL SIZES
  bit [63:0] itab [8][256];
  bit        idef [8][256];
  bit [63:0] etab [8][256];
  bit        edef [8][256];
  int        pool_size [5];
  bit        size_def [5];
  bit        size_busy [5];

  // COUNTERS, INDEXED BY {BANK, WORD}
  int ing_u [8][256];
  int ing_s [8][256];
  int ing_h [8][256];
  int ing_p [8][256];
  int egr_u [8][256];

  // INGRESS COALESCER
  bit ic_v [8][8];
  bit ic_leave [8][8];
  int ic_idx [8][8];
  int ic_open [8][8];
  int ic_r [8][8];

  // SOURCE QUEUE IN FRONT OF THE INGRESS COALESCER, AND THE REFUND RESERVE
  // Releases and refunds wait here, oldest first, until they move into the coalescer. A request
  // is denied "ingress busy" when the inputs waiting here (q) and its slice's ingress accesses at
  // the last eight read edges (a) reach SQ_RESERVE at the start of its read cycle.
  localparam int SQ_DEPTH = 12;
  localparam int SQ_RESERVE = 10;
  int sq_n [8];
  int sq_idx [8][SQ_DEPTH];
  int sq_r [8][SQ_DEPTH];
  bit ing_acc [RING][8];                // the request of this read edge had an ingress access
  bit ic_full_takeover [8];             // the last edge ended with 8 entries after a take-over
  bit ic_took_over [8];                 // an input took over a leaving entry's place at this edge

  // EGRESS COALESCER AND THE LANE UPDATE QUEUES IN FRONT OF IT
  bit ec_v [8][8];
  bit ec_leave [8][8];
  int ec_idx [8][8];
  int ec_open [8][8];
  int ec_rel [8][8];
  int lq_n [8][8];                      // [owner][lane]
  int lq_idx [8][8][4];
  int lq_rel [8][8][4];
  int tp [8];                           // transfer pointer
  bit pf_v [8][4];                      // fold due at this edge, [owner][bank]
  int pf_idx [8][4];

  // SOURCE PIPELINE, BY REQUEST CYCLE
  bit        rq_v [RING][8];
  bit [31:0] rq_data [RING][8];
  int        rq_iclass [RING][8];
  int        rq_reason [RING][8];
  bit        rq_refund [RING][8];
  bit        rl_v [RING][8];
  bit [31:0] rl_data [RING][8];

  // OWNER LANES, BY ARRIVAL EDGE [edge][owner][lane]
  bit        ar_v [RING][8][8];
  bit [57:0] ar_half [RING][8][8];
  int        ar_group [RING][8][8];
  bit        ar_wait [RING][8][8];
  int        ar_rsp [RING][8][8];
  int        rr [8][4];
  int        bank_ptr [8];

  // POOLS
  int pchg [RING][5];
  int used_after [RING][5];
  int max_used [5];                     // largest used count of each pool since the last look

  // STATUS REGISTERS
  int st [8][5];
  int top_st;

  // CONFIGURATION TRANSFERS
  // A threshold transfer crosses from mgmt_clk, so its load edge w is not fixed. Every edge from
  // the command's last word on is kept as a candidate; each candidate predicts its own commit slot
  // and forced "table busy" decisions. Candidates that disagree with the decisions seen at the
  // ports, with the reply, or with a core reset are dropped, and whatever the model predicts must
  // hold for every candidate left. An empty set is a design error.
  bit        sb_act [NSUB];
  int        sb_kind [NSUB];            // 0 ingress write, 1 ingress read, 2 egress write, 3 egress read
  bit [7:0]  sb_mask [NSUB];
  bit [7:0]  sb_addr [NSUB];
  bit [63:0] sb_data [NSUB];
  int        sb_lo [NSUB];
  int        sb_xfer [NSUB];
  int        sb_serial [NSUB];          // subs of one transfer share a load edge
  int        serial = 0;
  bit        sb_alive [NSUB][WIN];
  int        sb_commit [NSUB][WIN];     // -1 pending or not loaded, -2 dropped by a core reset
  bit        sb_forced [NSUB][WIN];
  int        sb_nalive [NSUB];
  bit        sb_settled [NSUB];
  bit        sb_applied [NSUB];
  bit        sb_empty_reported [NSUB];

  int        xf_reply [NSUB];           // reply cycle per transfer id slot
  int        xf_status [NSUB];
  bit [63:0] xf_rdata [NSUB];
  bit        xf_checked [NSUB];
  bit        xf_used [NSUB];
  int        xf_kind [NSUB];
  bit [7:0]  xf_addr [NSUB];
  int        xf_slice [NSUB];
  int        xf_load [NSUB];            // load edge of the first candidate left, once settled

  // VALUE CHECKS (status and pool reads)
  bit vc_act [NVC];
  int vc_kind [NVC];                    // 0 slice status, 1 top status, 2 pool size and used
  int vc_slice [NVC];
  int vc_index [NVC];
  int vc_lo [NVC];
  int vc_reply [NVC];
  int vc_value [NVC];
  int vc_value2 [NVC];
  string vc_name [NVC];

  // STATISTICS
  int n_dec = 0;
  int n_admit = 0;
  int n_reason [8];
  int n_iclass [4];
  int n_eclass [4];
  int n_tb_inferred = 0;
  int n_bypass = 0;
  int n_fold_ing = 0;
  int n_fold_egr = 0;
  int n_takeover_ing = 0;
  int n_takeover_egr = 0;
  int n_fold_drain_race = 0;
  int n_takeover_full_ing = 0;
  int n_takeover_full_egr = 0;
  int n_pool_uf_multi = 0;              // edges with more than one pool saturating
  int n_group_multi = 0;
  int n_urgent_ing = 0;
  int n_urgent_egr = 0;
  int n_qa_busy = 0;                    // requests denied "ingress busy" by q + a >= SQ_RESERVE
  int n_qa_busy_slice [8];
  int qa_max = 0;                       // largest q + a at the start of a read cycle with a request
  int n_sq_wait = 0;                    // releases and refunds that did not move at the edge they came
  int n_sq_full_wait = 0;               // edges at which an input waited with the coalescer full at the start
  int n_sq_pair_wait = 0;               // edges at which an input waited because two had moved
  int n_sq_held = 0;                    // edges that end with the source queue holding inputs
  int sq_max = 0;                       // most inputs in one source queue at the end of an edge
  int n_full_takeover_wait = 0;         // a take-over left 8 entries, and at the next edge an input with a new key waited
  int n_full_takeover_rel = 0;          // ... and that input was the edge's release, with no input ahead of it
  int n_sq_overflow = 0;                // inputs lost to a full source queue (the rule says none)

  function new();
    for (int i = 0; i < 8; i++)
      for (int a = 0; a < 256; a++) begin
        idef[i][a] = 0;
        edef[i][a] = 0;
      end
    for (int p = 0; p < 5; p++) begin
      size_def[p] = 0;
      size_busy[p] = 0;
      pool_size[p] = 0;
    end
    for (int s = 0; s < NSUB; s++) begin
      sb_act[s] = 0;
      xf_used[s] = 0;
    end
    for (int v = 0; v < NVC; v++) vc_act[v] = 0;
    for (int n = 0; n < 8; n++) pw_act[n] = 0;
    for (int p = 0; p < 5; p++) max_used[p] = 0;
    for (int k = 0; k < RING; k++) begin
      log_enq[k] = 0;
      log_rel[k] = 0;
      log_ready[k] = 0;
      log_dv[k] = 0;
      log_pin_low[k] = 1;               // both resets are asserted at power-up
    end
    for (int r = 0; r < 8; r++) begin
      n_reason[r] = 0;
      n_qa_busy_slice[r] = 0;
    end
    for (int r = 0; r < 4; r++) begin
      n_iclass[r] = 0;
      n_eclass[r] = 0;
    end
    clear_core();
  endfunction

  // ARITHMETIC AND INDEXING
  function automatic int ri(int x);
    return ((x % RING) + RING) % RING;
  endfunction

  function automatic int sadd(int a, int b);
    int s = a + b;
    return (s > SAT) ? SAT : s;
  endfunction

  function automatic int ssub(int a, int b, ref bit uf);
    if (b > a) begin
      uf = 1;
      return 0;
    end
    return a - b;
  endfunction

  function automatic int counter_index(int port, int cls);
    int bank = (port & 3) ^ (cls & 3);
    int word = ((port & 31) << 1) | ((cls >> 2) & 1);
    return bank * 64 + word;
  endfunction

  function automatic int shared_limit(int code, int f);
    int e = (code > 10) ? 10 : code;
    if (e >= 7) return f << (e - 7);
    return f >> (7 - e);
  endfunction

  // free count seen by a test that ends at edge t
  function automatic int free_count(int p, int t);
    int u = used_after[ri(t - 2)][p];
    if (size_busy[p]) fail($sformatf("pool %0d size read by a test while its size write is in flight (edge %0d)", p, t));
    if (!size_def[p]) fail($sformatf("pool %0d size read before it was written (edge %0d)", p, t));
    return (u >= pool_size[p]) ? 0 : pool_size[p] - u;
  endfunction

  function void fail(string msg);
    errors++;
    if (reports < max_reports) $display("MISMATCH %s", msg);
    else if (reports == max_reports) $display("MISMATCH (further reports suppressed)");
    reports++;
  endfunction

  function automatic int sat16(int x);
    return (x > 65535) ? 65535 : x;
  endfunction

  // CORE RESET
  function void clear_core();
    for (int i = 0; i < 8; i++) begin
      for (int a = 0; a < 256; a++) begin
        ing_u[i][a] = 0;
        ing_s[i][a] = 0;
        ing_h[i][a] = 0;
        ing_p[i][a] = 0;
        egr_u[i][a] = 0;
      end
      for (int n = 0; n < 8; n++) begin
        ic_v[i][n] = 0;
        ic_leave[i][n] = 0;
      end
      sq_n[i] = 0;
      ic_full_takeover[i] = 0;
      ic_took_over[i] = 0;
      for (int n = 0; n < 8; n++) begin
        ec_v[i][n] = 0;
        ec_leave[i][n] = 0;
        lq_n[i][n] = 0;
      end
      for (int b = 0; b < 4; b++) begin
        rr[i][b] = 0;
        pf_v[i][b] = 0;
      end
      tp[i] = 0;
      // the bank pointer leaves reset at 0 and advances through the 64 sweep edges, so it reads 3
      // at the first edge after dec_ready rises
      bank_ptr[i] = 3;
      for (int x = 0; x < 5; x++) st[i][x] = 0;
    end
    top_st = 0;
    for (int k = 0; k < RING; k++) begin
      for (int i = 0; i < 8; i++) begin
        rq_v[k][i] = 0;
        rq_refund[k][i] = 0;
        rl_v[k][i] = 0;
        ing_acc[k][i] = 0;
        for (int s = 0; s < 8; s++) begin
          ar_v[k][i][s] = 0;
          ar_wait[k][i][s] = 0;
          ar_rsp[k][i][s] = -1;
        end
      end
      for (int p = 0; p < 5; p++) begin
        pchg[k][p] = 0;
        used_after[k][p] = 0;
      end
    end
  endfunction

  // TABLE ACCESS FROM THE BENCH (power-up configuration with no traffic)
  function void load_ingress(int slice, int addr, bit [63:0] data);
    itab[slice][addr] = data;
    idef[slice][addr] = 1;
  endfunction

  function void load_egress(int slice, int addr, bit [63:0] data);
    etab[slice][addr] = data;
    edef[slice][addr] = 1;
  endfunction

  function void load_pool_size(int p, int size);
    pool_size[p] = size;
    size_def[p] = 1;
  endfunction

  // BENCH INTERFACE
  function void record(int k, bit [7:0] enq, bit [255:0] enq_data, bit [7:0] rel, bit [255:0] rel_data,
                       bit [7:0] ready, bit [7:0] dv, bit [127:0] dd);
    int x = ri(k);
    log_enq[x] = enq & ready;
    log_rel[x] = rel & ready;
    log_ready[x] = ready;
    log_dv[x] = dv;
    for (int i = 0; i < 8; i++) begin
      log_enq_data[x][i] = enq_data[32*i +: 32];
      log_rel_data[x][i] = rel_data[32*i +: 32];
      log_dd[x][i] = dd[16*i +: 16];
    end
    last_cycle = k;
  endfunction

  // CORE RESET TIMING
  // The top's rst_n passes two flip-flops on clk for both of its edges, so the slices' rst_n in
  // cycle k is the pin as sampled at edge k - 2. If edge c is the first edge that samples the pin
  // low, every slice is reset at edge c + 2 and at each later edge while its rst_n stays low; after
  // the last such edge L the sweep clears word k at edge L + k + 1 and dec_ready rises at edge
  // L + 64. dec_ready is therefore low in cycle k exactly when a slice was reset at one of the 64
  // edges k - 64 to k - 1, so it falls in cycle c + 3 and rises in cycle L + 65.
  function void record_pin(int k, bit low);
    log_pin_low[ri(k)] = low;
  endfunction

  function automatic bit slice_reset(int e);
    return log_pin_low[ri(e - 2)];
  endfunction

  function void advance();
    while (horizon_done < last_cycle - 8) begin
      horizon_done++;
      horizon_slot(horizon_done);
    end
    while (edge_done < last_cycle - lag) begin
      edge_done++;
      process_edge(edge_done);
    end
  endfunction

  function void drain();
    while (horizon_done < last_cycle - 8) begin
      horizon_done++;
      horizon_slot(horizon_done);
    end
    while (edge_done < last_cycle - 1) begin
      edge_done++;
      process_edge(edge_done);
    end
  endfunction

  // TRANSFERS FROM THE BENCH
  function int new_xfer(int kind, int slice, bit all_slices, int addr, bit [63:0] data, int lo);
    int id = -1;
    bit [7:0] mask;
    for (int s = 0; s < NSUB; s++)
      if (!xf_used[s] && id < 0) id = s;
    if (id < 0) begin
      fail("bench: too many transfers in flight");
      return 0;
    end
    xf_used[id] = 1;
    xf_reply[id] = -1;
    xf_status[id] = -1;
    xf_checked[id] = 0;
    xf_kind[id] = kind;
    xf_addr[id] = addr;
    xf_slice[id] = slice;
    xf_load[id] = -1;
    if (kind == 2 || (kind == 0 && all_slices)) mask = 8'hFF;
    else mask = 8'h01 << slice;
    // An ingress write to all slices is loaded at one edge everywhere but commits in each slice's
    // own slot, so each slice keeps its own candidates and a load edge ruled out in one slice is
    // ruled out in all of them.
    serial++;
    if (kind == 0) begin
      for (int i = 0; i < 8; i++)
        if (mask[i]) new_sub(id, kind, 8'h01 << i, addr, data, lo);
    end else begin
      new_sub(id, kind, mask, addr, data, lo);
    end
    return id;
  endfunction

  function void new_sub(int id, int kind, bit [7:0] mask, int addr, bit [63:0] data, int lo);
    int s = -1;
    for (int n = 0; n < NSUB; n++)
      if (!sb_act[n] && s < 0) s = n;
    if (s < 0) begin
      fail("bench: transfer table full");
      return;
    end
    sb_act[s] = 1;
    sb_kind[s] = kind;
    sb_mask[s] = mask;
    sb_addr[s] = addr;
    sb_data[s] = data;
    sb_lo[s] = lo;
    sb_xfer[s] = id;
    sb_serial[s] = serial;
    sb_settled[s] = 0;
    sb_applied[s] = (kind == 1 || kind == 3);
    sb_empty_reported[s] = 0;
    for (int k = 0; k < WIN; k++) begin
      sb_alive[s][k] = 1;
      sb_commit[s][k] = -1;
      sb_forced[s][k] = 0;
    end
    sb_nalive[s] = WIN;
  endfunction

  function void xfer_reply(int id, int cycle, int status, bit [63:0] rdata);
    xf_reply[id] = cycle;
    xf_status[id] = status;
    xf_rdata[id] = rdata;
  endfunction

  // request address in the table of a transfer kind
  function automatic int req_addr(int kind, bit [31:0] d);
    if (kind <= 1) return {d[4:0], d[15:13]};
    return d[12:5];
  endfunction

  // HORIZON: prune candidates with the decisions seen for slot t
  function void horizon_slot(int t);
    bit reset_edge = slice_reset(t);    // a pending transfer is dropped only where the slices are reset
    for (int s = 0; s < NSUB; s++) begin
      if (!sb_act[s] || sb_settled[s]) continue;
      if (t <= sb_lo[s]) continue;
      // The reply follows the commit. The bench may learn of the reply a few slots after this pass
      // has reached it, so the rule is applied at every slot from the reply on.
      if (xf_reply[sb_xfer[s]] >= 0 && t >= xf_reply[sb_xfer[s]]) begin
        for (int k = 0; k < WIN; k++)
          if (sb_alive[s][k] && (sb_commit[s][k] == -1 || sb_commit[s][k] >= xf_reply[sb_xfer[s]])) kill(s, k);
        if (xf_status[sb_xfer[s]] == 2) begin
          for (int k = 0; k < WIN; k++)
            if (sb_alive[s][k] && sb_commit[s][k] >= 0) kill(s, k);
        end else begin
          for (int k = 0; k < WIN; k++)
            if (sb_alive[s][k] && sb_commit[s][k] == -2) kill(s, k);
        end
      end
      for (int k = 0; k < WIN; k++) begin
        int w = sb_lo[s] + k;
        bit [7:0] pred = 0;
        if (!sb_alive[s][k]) continue;
        if (sb_commit[s][k] == -1) begin
          if (reset_edge) begin
            sb_commit[s][k] = -2;
          end else if (w < t) begin
            bit commit = 0;
            for (int i = 0; i < 8; i++) begin
              bit present, match;
              if (!sb_mask[s][i]) continue;
              present = log_enq[ri(t - 1)][i];
              match = present && (req_addr(sb_kind[s], log_enq_data[ri(t - 1)][i]) == sb_addr[s]);
              if (sb_kind[s] == 2) begin
                if (t == w + 16) begin
                  commit = 1;
                  pred[i] = present && !match;
                end
              end else begin
                if (!present || match) commit = 1;
                else if (t == w + 16) begin
                  commit = 1;
                  pred[i] = 1;
                end
              end
            end
            if (commit) begin
              sb_commit[s][k] = t;
              sb_forced[s][k] = (pred != 0);
            end
          end
        end
        for (int i = 0; i < 8; i++) begin
          bit seen;
          if (!sb_mask[s][i]) continue;
          seen = log_dv[ri(t + 8)][i] && (log_dd[ri(t + 8)][i][8:6] == 3) && log_enq[ri(t - 1)][i];
          if (seen != pred[i]) begin
            kill(s, k);
            break;
          end
        end
      end
      if (sb_nalive[s] == 0 && !sb_empty_reported[s]) begin
        sb_empty_reported[s] = 1;
        fail($sformatf("transfer kind %0d addr %02h slices %02h (command at cycle %0d): no load edge fits the table-busy decisions seen up to slot %0d",
                       sb_kind[s], sb_addr[s], sb_mask[s], sb_lo[s], t));
      end
      begin
        bit open = 0;
        for (int k = 0; k < WIN; k++)
          if (sb_alive[s][k] && sb_commit[s][k] == -1) open = 1;
        if (!open && sb_nalive[s] > 0 && (sb_kind[s] == 1 || sb_kind[s] == 3 || xf_reply[sb_xfer[s]] >= 0 || !any_dropped(s)))
          sb_settled[s] = 1;
        if (sb_nalive[s] == 0) sb_settled[s] = 1;
      end
    end
  endfunction

  function automatic bit any_dropped(int s);
    for (int k = 0; k < WIN; k++)
      if (sb_alive[s][k] && sb_commit[s][k] == -2) return 1;
    return 0;
  endfunction

  function void kill(int s, int k);
    if (sb_alive[s][k]) begin
      sb_alive[s][k] = 0;
      sb_nalive[s]--;
    end
    for (int n = 0; n < NSUB; n++) begin
      if (n == s || !sb_act[n] || sb_serial[n] != sb_serial[s] || !sb_alive[n][k]) continue;
      sb_alive[n][k] = 0;
      sb_nalive[n]--;
      if (sb_nalive[n] == 0 && !sb_empty_reported[n]) begin
        sb_empty_reported[n] = 1;
        if (sb_nalive[s] > 0)
          fail($sformatf("ingress write %02h to all slices: slice %0d has no load edge left in common with the other slices",
                         sb_addr[n], $clog2(sb_mask[n])));
      end
    end
  endfunction

  // table busy predicted for the request of slot s on slice i
  function automatic bit table_busy(int i, int s);
    for (int n = 0; n < NSUB; n++) begin
      if (!sb_act[n] || !sb_mask[n][i]) continue;
      for (int k = 0; k < WIN; k++)
        if (sb_alive[n][k]) begin
          if (sb_commit[n][k] == s && sb_forced[n][k]) begin
            bit present = log_enq[ri(s - 1)][i];
            bit match = present && (req_addr(sb_kind[n], log_enq_data[ri(s - 1)][i]) == sb_addr[n]);
            if (sb_kind[n] == 2) begin
              if (present && !match) return 1;
            end else if (present) return 1;
          end
          break;                        // every candidate left agrees on the busy slots seen
        end
    end
    return 0;
  endfunction

  // write transfer that a request of slot s may read: returns sub index, -1 if none
  function automatic int pending_sub(int i, int table_kind, int addr);
    for (int n = 0; n < NSUB; n++) begin
      if (!sb_act[n] || !sb_mask[n][i] || sb_applied[n]) continue;
      if (sb_kind[n] != table_kind) continue;
      if (sb_addr[n] != addr) continue;
      return n;
    end
    return -1;
  endfunction

  // whether every candidate left has loaded before slot s (1), none has (0), or they differ (2)
  function automatic int loaded_before(int n, int s);
    bit yes = 0, no = 0;
    for (int k = 0; k < WIN; k++)
      if (sb_alive[n][k]) begin
        if (sb_lo[n] + k < s && sb_commit[n][k] != -2) yes = 1;
        else no = 1;
      end
    if (yes && no) return 2;
    return yes ? 1 : 0;
  endfunction

  function void keep_loaded(int n, int s, bit loaded);
    for (int k = 0; k < WIN; k++)
      if (sb_alive[n][k] && ((sb_lo[n] + k < s && sb_commit[n][k] != -2) != loaded)) kill(n, k);
  endfunction

  // commits and retires transfers that the main pass has passed
  function void settle_subs(int e);
    for (int n = 0; n < NSUB; n++) begin
      bit done = 1, all_dropped = 1;
      int last = -1;
      if (!sb_act[n]) continue;
      if (sb_nalive[n] == 0) begin
        if (horizon_done > e + 16) begin
          sb_act[n] = 0;
        end
        continue;
      end
      for (int k = 0; k < WIN; k++)
        if (sb_alive[n][k]) begin
          if (sb_commit[n][k] == -1) done = 0;
          if (sb_commit[n][k] >= 0) all_dropped = 0;
          if (sb_commit[n][k] > last) last = sb_commit[n][k];
        end
      if (!done || last > e) continue;
      for (int k = WIN - 1; k >= 0; k--)
        if (sb_alive[n][k]) xf_load[sb_xfer[n]] = sb_lo[n] + k;
      if (debug && !sb_applied[n]) begin
        int first = -1;
        for (int k = 0; k < WIN; k++)
          if (sb_alive[n][k] && first < 0) first = k;
        $display("MODEL edge %0d: transfer kind %0d addr %02h slices %02h command %0d: %0d load edges left, first %0d commits at %0d%s",
                 e, sb_kind[n], sb_addr[n], sb_mask[n], sb_lo[n], sb_nalive[n], sb_lo[n] + first, sb_commit[n][first],
                 sb_forced[n][first] ? " (forced)" : "");
      end
      if (!sb_applied[n]) begin
        if (!all_dropped && any_dropped(n)) continue;  // the reply must tell
        if (!all_dropped) begin
          for (int i = 0; i < 8; i++)
            if (sb_mask[n][i]) begin
              if (sb_kind[n] == 0) load_ingress(i, sb_addr[n], sb_data[n]);
              else load_egress(i, sb_addr[n], sb_data[n]);
            end
        end
        sb_applied[n] = 1;
      end
      if (sb_settled[n]) sb_act[n] = 0;
    end
  endfunction

  // MAIN PASS
  function void process_edge(int e);
    bit [7:0] next_ready = log_ready[ri(e + 1)];
    bit ready_pred;

    if (slice_reset(e)) last_rst = e;
    ready_pred = (e - last_rst >= 64);
    if (next_ready != (ready_pred ? 8'hFF : 8'h00))
      fail($sformatf("cycle %0d: dec_ready %02h, model %02h (slices last reset at edge %0d)",
                     e + 1, next_ready, ready_pred ? 8'hFF : 8'h00, last_rst));

    pool_writes(e);
    // In reset and through the sweep nothing is accepted and no decision comes out. A request
    // accepted in the two cycles before the reset edge is registered and then lost at that edge.
    if (!ready_pred) begin
      for (int i = 0; i < 8; i++)
        if (log_dv[ri(e + 1)][i])
          fail($sformatf("cycle %0d pipe %0d: dec_valid high in reset or in the sweep", e + 1, i));
      clear_core();
      settle_subs(e);
      value_checks(e);
      return;
    end

    // one pool underflow for every pool that saturates
    begin
      int saturated = 0;
      for (int p = 0; p < 5; p++) begin
        int sum = 0;
        int u = used_after[ri(e - 1)][p];
        sum = pchg[ri(e - 3)][p];
        u = u + sum;
        if (u < 0) begin
          u = 0;
          top_st = sat16(top_st + 1);
          saturated++;
        end
        // The used count follows every charge above the size; with a 20-bit size and at most
        // 81,880 cells in flight it stays below 2^21, so it never saturates high.
        if (u > USED_MAX)
          fail($sformatf("model: pool %0d used count %0d at edge %0d does not fit 21 bits", p, u, e));
        used_after[ri(e)][p] = u;
        if (u > max_used[p]) max_used[p] = u;
        pchg[ri(e + 1)][p] = 0;
      end
      if (saturated > 1) n_pool_uf_multi++;
    end

    for (int i = 0; i < 8; i++) begin
      rq_v[ri(e)][i] = log_enq[ri(e)][i];
      rq_data[ri(e)][i] = log_enq_data[ri(e)][i];
      rq_refund[ri(e)][i] = 0;
      rq_reason[ri(e)][i] = 0;
      rq_iclass[ri(e)][i] = 3;
      rl_v[ri(e)][i] = log_rel[ri(e)][i];
      rl_data[ri(e)][i] = log_rel_data[ri(e)][i];
      for (int s = 0; s < 8; s++) begin
        ar_v[ri(e + 2)][i][s] = 0;
        ar_wait[ri(e + 2)][i][s] = 0;
        ar_rsp[ri(e + 2)][i][s] = -1;
      end
    end

    for (int i = 0; i < 8; i++) source_edge(i, e);
    for (int o = 0; o < 8; o++) owner_edge(o, e);
    for (int i = 0; i < 8; i++) decide(i, e);
    settle_subs(e);
    value_checks(e);
  endfunction

  // INGRESS SIDE OF SLICE i AT READ EDGE e
  function void source_edge(int i, int e);
    int c = e - 1;
    int x = ri(c);
    bit req = rq_v[x][i];
    bit [31:0] d = rq_data[x][i];
    bit tb = 0;
    int req_bank = -1;
    int req_idx = 0;
    int occ = 0;
    int q = sq_n[i];
    int a = 0;
    bit [63:0] iw, ew;

    // the refund reserve: inputs waiting at the source and the refunds that may still come
    for (int k = 1; k <= 8; k++) a += ing_acc[ri(e - k)][i];
    ing_acc[ri(e)][i] = 0;

    amb_sub = -1;
    if (req) begin
      int iaddr = {d[4:0], d[15:13]};
      int eaddr = d[12:5];
      int n;
      tb = table_busy(i, e);
      if (!tb && q + a > qa_max) qa_max = q + a;
      if (tb) begin
        rq_reason[x][i] = 3;
      end else if (q + a >= SQ_RESERVE) begin
        // denied whatever its bank, with no ingress access; a forced table slot still says "table busy"
        rq_reason[x][i] = 2;
        n_qa_busy++;
        n_qa_busy_slice[i]++;
        if (debug) $display("MODEL edge %0d slice %0d: request denied by the refund reserve, q %0d a %0d", e, i, q, a);
      end else begin
        req_idx = counter_index(d[4:0], d[15:13]);
        req_bank = req_idx / 64;
        iw = itab[i][iaddr];
        ew = etab[i][eaddr];
        n = pending_sub(i, 0, iaddr);
        amb_sub = -1;
        if (n >= 0) begin
          int lb = loaded_before(n, e);
          // an open candidate set is settled only if the enqueue reaches its ingress test
          if (lb == 2) amb_sub = n;
          if (lb == 1) begin
            iw = sb_data[n];
            n_bypass++;
          end
        end else if (!idef[i][iaddr]) begin
          fail($sformatf("bench: pipe %0d cycle %0d reads ingress word %02h before it was written", i, c, iaddr));
        end
        n = pending_sub(i, 2, eaddr);
        if (n >= 0) begin
          int lb = loaded_before(n, e);
          if (lb == 2) begin
            fail($sformatf("bench: pipe %0d cycle %0d reads egress word %02h while its load edge is still open", i, c, eaddr));
            lb = 1;
          end
          if (lb == 1) begin
            ew = sb_data[n];
            n_bypass++;
          end
        end else if (!edef[i][eaddr]) begin
          fail($sformatf("bench: pipe %0d cycle %0d reads egress word %02h before it was written", i, c, eaddr));
        end
      end
    end

    // bank choice
    for (int n = 0; n < 8; n++)
      if (ic_v[i][n]) occ++;
    for (int b = 0; b < 4; b++) begin
      int old = -1;
      bit urgent;
      for (int n = 0; n < 8; n++) begin
        if (!ic_v[i][n] || ic_idx[i][n] / 64 != b) continue;
        if (old < 0 || ing_older(i, n, old)) old = n;
      end
      urgent = (old >= 0) && (occ >= 6 || (e - ic_open[i][old] - 1) >= 8);
      if (urgent) begin
        n_urgent_ing++;
        ingress_update(i, e, old, -1, 0, 0);
        if (req_bank == b) rq_reason[x][i] = 2;
      end else if (req_bank == b) begin
        int fold = -1;
        for (int n = 0; n < 8; n++)
          if (ic_v[i][n] && ic_idx[i][n] == req_idx) fold = n;
        if (fold >= 0) n_fold_ing++;
        ing_acc[ri(e)][i] = 1;
        ingress_enqueue(i, e, fold, d, iw, ew);
      end else if (old >= 0) begin
        ingress_update(i, e, old, -1, 0, 0);
      end
    end

    // coalescer inputs through the source queue: the waiting inputs oldest first, then the
    // release, then the refund, both as a release of their length. At most two move in, and an
    // input is tried only if every earlier one moved; the others wait in the queue.
    begin
      int in_idx [SQ_DEPTH + 2];
      int in_r [SQ_DEPTH + 2];
      int n_in = 0, n_new = 0, moved = 0, used = 0;
      bit full_takeover = ic_full_takeover[i];
      for (int n = 0; n < 8; n++) used += ic_v[i][n];
      for (int k = 0; k < sq_n[i]; k++) begin
        in_idx[n_in] = sq_idx[i][k];
        in_r[n_in] = sq_r[i][k];
        n_in++;
      end
      if (rl_v[ri(e - 1)][i]) begin
        bit [31:0] r = rl_data[ri(e - 1)][i];
        in_idx[n_in] = counter_index(r[4:0], r[15:13]);
        in_r[n_in] = r[31:21];
        n_in++;
        n_new++;
      end
      if (rq_refund[ri(e - 9)][i]) begin
        bit [31:0] r = rq_data[ri(e - 9)][i];
        in_idx[n_in] = counter_index(r[4:0], r[15:13]);
        in_r[n_in] = r[31:21];
        n_in++;
        n_new++;
      end
      ic_full_takeover[i] = 0;
      while (moved < n_in && moved < 2) begin
        if (!ing_input(i, e, in_idx[moved], in_r[moved])) begin
          // the input needs a free place and finds none
          if (used == 8) n_sq_full_wait++;
          if (full_takeover) begin
            n_full_takeover_wait++;
            if (moved == sq_n[i] && rl_v[ri(e - 1)][i]) n_full_takeover_rel++;
          end
          if (debug)
            $display("MODEL edge %0d slice %0d: input %0d waits, %0d places in use at the start, %0d inputs offered",
                     e, i, in_idx[moved], used, n_in);
          break;
        end
        moved++;
      end
      if (moved == 2 && n_in > 2) n_sq_pair_wait++;
      if (n_in - moved > n_new) n_sq_wait += n_new;
      else n_sq_wait += n_in - moved;
      sq_n[i] = 0;
      for (int k = moved; k < n_in; k++) begin
        if (sq_n[i] == SQ_DEPTH) begin
          // not reachable under the refund reserve; counted in status register 0
          fail($sformatf("model: slice %0d source queue overflows at edge %0d, against the specification", i, e));
          n_sq_overflow++;
          st[i][0] = sat16(st[i][0] + 1);
          continue;
        end
        sq_idx[i][sq_n[i]] = in_idx[k];
        sq_r[i][sq_n[i]] = in_r[k];
        sq_n[i]++;
      end
      if (sq_n[i] > 0) n_sq_held++;
      if (sq_n[i] > sq_max) sq_max = sq_n[i];
    end
    begin
      int left = 0;
      for (int n = 0; n < 8; n++)
        if (ic_leave[i][n]) begin
          ic_v[i][n] = 0;
          ic_leave[i][n] = 0;
        end
      for (int n = 0; n < 8; n++) left += ic_v[i][n];
      ic_full_takeover[i] = (left == 8) && ic_took_over[i];
      ic_took_over[i] = 0;
    end
  endfunction

  function automatic bit ing_older(int i, int a, int b);
    if (ic_open[i][a] != ic_open[i][b]) return ic_open[i][a] < ic_open[i][b];
    return ic_idx[i][a] < ic_idx[i][b];
  endfunction

  // both candidates of an open ingress write give different ingress results: the seen decision picks one
  function automatic int resolve_ingress(int n, int i, int e, bit [31:0] d, bit [63:0] w_old, bit [63:0] w_new);
    int idx = counter_index(d[4:0], d[15:13]);
    int c_old = ingress_class(i, e, idx, d, w_old);
    int c_new = ingress_class(i, e, idx, d, w_new);
    bit [15:0] seen = log_dd[ri(e + 8)][i];
    int pick = -1;
    if (c_old == c_new && w_old[36] == w_new[36]) begin
      keep_loaded(n, e, 1);
      return 1;
    end
    // only a decision that went through the ingress test tells the two words apart
    if (!log_dv[ri(e + 8)][i] || seen[8:6] == 2 || seen[8:6] == 3) pick = -1;
    else if ((c_old == 3) != (c_new == 3)) pick = ((seen[8:6] == 1) == (c_new == 3)) ? 1 : 0;
    else if (seen[0]) pick = (seen[2:1] == c_new) ? 1 : ((seen[2:1] == c_old) ? 0 : -1);
    if (pick < 0) begin
      fail($sformatf("bench: pipe %0d slot %0d reads ingress word %02h while its write may or may not be loaded, and the decision cannot tell",
                     i, e, sb_addr[n]));
      pick = 1;
    end
    if (debug) $display("MODEL slot %0d pipe %0d: ingress write %02h taken as %s by decision %04h (old class %0d, new %0d)",
                        e, i, sb_addr[n], pick ? "loaded" : "not loaded", seen, c_old, c_new);
    keep_loaded(n, e, pick);
    if (sb_nalive[n] == 0 && !sb_empty_reported[n]) begin
      sb_empty_reported[n] = 1;
      fail($sformatf("ingress write %02h pipe %0d: no load edge fits the decision of slot %0d", sb_addr[n], i, e));
    end
    return pick;
  endfunction

  // ingress test: 0 minimum, 1 shared, 2 headroom, 3 denied
  function automatic int ingress_class(int i, int e, int idx, bit [31:0] d, bit [63:0] w);
    int u = ing_u[i][idx];
    int h = ing_h[i][idx];
    int len = d[31:21];
    int f = free_count(d[20:19], e + 1);
    int hf = free_count(4, e + 1);
    if (u > 0 && d[20:19] != ing_p[i][idx]) return 3;
    if (u < w[15:0]) return 0;
    if (u < shared_limit(w[35:32], f)) return 1;
    if (w[36] && (h + len <= w[31:16]) && (len <= hf)) return 2;
    return 3;
  endfunction

  int amb_sub = -1;

  function void ingress_enqueue(int i, int e, int fold, bit [31:0] d, bit [63:0] iw_in, bit [63:0] ew);
    int x = ri(e - 1);
    int idx = counter_index(d[4:0], d[15:13]);
    bit [63:0] iw = iw_in;
    int cls;
    int len = d[31:21];
    int q = d[18:16];
    int o = d[12:10];
    if (amb_sub >= 0) begin
      if (resolve_ingress(amb_sub, i, e, d, iw_in, sb_data[amb_sub])) begin
        iw = sb_data[amb_sub];
        n_bypass++;
      end
      amb_sub = -1;
    end
    cls = ingress_class(i, e, idx, d, iw);
    rq_iclass[x][i] = cls;
    if (cls == 3) begin
      rq_reason[x][i] = 1;
    end else begin
      bit [57:0] half;
      half[4:0] = d[9:5];
      half[7:5] = d[18:16];
      half[9:8] = d[20:19];
      half[20:10] = d[31:21];
      half[21] = iw[36];
      half[25:22] = ew[4*q +: 4];
      half[41:26] = ew[47:32];
      half[57:42] = ew[63:48];
      ar_v[ri(e + 2)][o][i] = 1;
      ar_half[ri(e + 2)][o][i] = half;
    end
    ingress_update(i, e, fold, cls, len, d[20:19]);
  endfunction

  // counter update read at edge e, written at e+1 (entry n may be -1 for a bare enqueue)
  function void ingress_update(int i, int e, int n, int cls, int len, int req_pool);
    int idx = (n >= 0) ? ic_idx[i][n] : -1;
    int u, s, h, s0, h0;
    bit uf = 0;
    if (n < 0 && cls < 0) return;
    if (n < 0) begin
      bit [31:0] d = rq_data[ri(e - 1)][i];
      idx = counter_index(d[4:0], d[15:13]);
    end
    u = ing_u[i][idx];
    s = ing_s[i][idx];
    h = ing_h[i][idx];
    s0 = s;
    h0 = h;
    if (cls == 0) u = sadd(u, len);
    else if (cls == 1) begin
      u = sadd(u, len);
      s = sadd(s, len);
    end else if (cls == 2) h = sadd(h, len);
    if (cls >= 0 && cls <= 2) ing_p[i][idx] = req_pool;
    if (n >= 0) begin
      int r, hh, ss;
      r = ic_r[i][n];
      hh = (h < r) ? h : r;
      h = h - hh;
      r = r - hh;
      ss = (s < r) ? s : r;
      s = s - ss;
      u = ssub(u, r, uf);
      ic_leave[i][n] = 1;
    end
    ing_u[i][idx] = u;
    ing_s[i][idx] = s;
    ing_h[i][idx] = h;
    begin
      int x = ri(e + 1);
      pchg[x][ing_p[i][idx]] = pchg[x][ing_p[i][idx]] + s - s0;
      pchg[x][4] = pchg[x][4] + h - h0;
    end
    if (uf) st[i][2] = sat16(st[i][2] + 1);
  endfunction

  // An input adds to the entry with its key; one whose entry leaves at this edge takes over its
  // place as a new entry. Otherwise it opens a new entry in a free place, and with none free it
  // does not move (returns 0).
  function automatic bit ing_input(int i, int e, int idx, int r);
    int n = -1;
    for (int k = 0; k < 8; k++)
      if (ic_v[i][k] && ic_idx[i][k] == idx) n = k;
    if (n < 0) begin
      for (int k = 0; k < 8; k++)
        if (!ic_v[i][k] && n < 0) n = k;
      if (n < 0) return 0;
    end
    if (ic_leave[i][n] || !ic_v[i][n]) begin
      if (ic_leave[i][n]) begin
        int used;
        used = 0;
        for (int k = 0; k < 8; k++) used += ic_v[i][k];
        n_takeover_ing++;
        ic_took_over[i] = 1;
        if (used == 8) n_takeover_full_ing++;
        if (debug)
          $display("MODEL edge %0d slice %0d: input takes over the place of leaving ingress entry %0d, %0d places in use",
                   e, i, idx, used);
      end
      ic_v[i][n] = 1;
      ic_leave[i][n] = 0;
      ic_idx[i][n] = idx;
      ic_open[i][n] = e;
      ic_r[i][n] = 0;
    end
    ic_r[i][n] = sadd(ic_r[i][n], r);
    return 1;
  endfunction

  // OWNER SIDE OF SLICE o AT READ EDGE e
  function void owner_edge(int o, int e);
    int occ = 0;
    int old [4];
    bit urgent [4];
    int cand_lane [4];
    int cand_age [4];
    bit granted [4];
    int ngrant = 0;

    // groups of the newest arrival edge
    begin
      int a = ri(e - 1);
      for (int s = 0; s < 8; s++) begin
        if (!ar_v[a][o][s]) continue;
        ar_wait[a][o][s] = 1;
        ar_group[a][o][s] = s;
        for (int t = 0; t < s; t++)
          if (ar_v[a][o][t] && ar_half[a][o][t][9:0] == ar_half[a][o][s][9:0]) begin
            ar_group[a][o][s] = ar_group[a][o][t];
            break;
          end
      end
    end

    for (int n = 0; n < 8; n++)
      if (ec_v[o][n]) occ++;

    for (int b = 0; b < 4; b++) egress_fold(o, e, b);

    // oldest entry and urgency of each bank; an urgent bank takes no group
    for (int b = 0; b < 4; b++) begin
      old[b] = -1;
      for (int n = 0; n < 8; n++) begin
        if (!ec_v[o][n] || ec_leave[o][n] || ec_idx[o][n] / 64 != b) continue;
        if (old[b] < 0 || ec_open[o][n] < ec_open[o][old[b]] ||
            (ec_open[o][n] == ec_open[o][old[b]] && ec_idx[o][n] < ec_idx[o][old[b]])) old[b] = n;
      end
      urgent[b] = (old[b] >= 0) && (occ >= 6 || (e - ec_open[o][old[b]] - 1) >= 8);
    end

    // candidate group of each bank
    for (int b = 0; b < 4; b++) begin
      cand_lane[b] = -1;
      cand_age[b] = 0;
      granted[b] = 0;
      if (urgent[b]) continue;
      for (int age = e - 3; age <= e - 1 && cand_lane[b] < 0; age++) begin
        int a = ri(age);
        for (int k = 0; k < 8 && cand_lane[b] < 0; k++) begin
          int s = (rr[o][b] + k) % 8;
          if (ar_wait[a][o][s] && egress_bank(ar_half[a][o][s]) == b) begin
            cand_lane[b] = s;
            cand_age[b] = age;
          end
        end
      end
    end

    // grants: oldest candidate first, ties by bank from the rotating pointer
    for (int age = e - 3; age <= e - 1; age++)
      for (int k = 0; k < 4; k++) begin
        int b = (bank_ptr[o] + k) % 4;
        if (cand_lane[b] >= 0 && cand_age[b] == age && ngrant < egress_accept) begin
          granted[b] = 1;
          ngrant++;
        end
      end

    for (int b = 0; b < 4; b++) begin
      if (o == dbg_owner && dbg_idx < 0 && b == -dbg_idx - 1)
        $display("MODEL edge %0d owner %0d bank %0d: occupancy %0d, oldest entry %0d (counter %0d, opened %0d), urgent %0b, candidate lane %0d of arrival %0d, granted %0b",
                 e, o, b, occ, old[b], (old[b] >= 0) ? ec_idx[o][old[b]] : -1, (old[b] >= 0) ? ec_open[o][old[b]] : -1, urgent[b],
                 cand_lane[b], cand_age[b], granted[b]);
      if (urgent[b]) begin
        n_urgent_egr++;
        egress_drain(o, e, old[b]);
      end else if (granted[b]) begin
        rr[o][b] = (cand_lane[b] + 1) % 8;
        egress_group(o, e, ri(cand_age[b]), ar_group[ri(cand_age[b])][o][cand_lane[b]], cand_lane[b]);
      end else if (old[b] >= 0) begin
        egress_drain(o, e, old[b]);
      end
    end
    bank_ptr[o] = (bank_ptr[o] + 1) % 4;

    // halves with no access by their last slot are busy, lossless or not
    begin
      int a = ri(e - 3);
      for (int s = 0; s < 8; s++) begin
        if (!ar_wait[a][o][s]) continue;
        ar_wait[a][o][s] = 0;
        ar_rsp[a][o][s] = 6;
        st[o][4] = sat16(st[o][4] + 1);
      end
    end

    // up to two queue heads move into the coalescer, from the transfer pointer on
    begin
      int first = -1, second = -1, last = -1;
      int start_n [8];
      for (int s = 0; s < 8; s++) start_n[s] = lq_n[o][s];
      for (int k = 0; k < 8 && first < 0; k++)
        if (start_n[(tp[o] + k) % 8] > 0) first = (tp[o] + k) % 8;
      if (first >= 0 && egr_input(o, e, lq_idx[o][first][0], lq_rel[o][first][0])) begin
        last = first;
        for (int k = 1; k < 8 && second < 0; k++)
          if (start_n[(first + k) % 8] > 0) second = (first + k) % 8;
        if (second >= 0 && egr_input(o, e, lq_idx[o][second][0], lq_rel[o][second][0]))
          last = second;
        else
          second = -1;
      end else begin
        first = -1;
      end
      if (last >= 0) tp[o] = (last + 1) % 8;

      // release halves enter the lane queues; fullness as at the start of the cycle
      for (int s = 0; s < 8; s++) begin
        bit [31:0] r = rl_data[ri(e - 3)][s];
        if (rl_v[ri(e - 3)][s] && r[12:10] == o)
          lane_push(o, s, counter_index(r[9:5], r[18:16]), r[31:21]);
      end
      if (first >= 0) lane_pop(o, first);
      if (second >= 0) lane_pop(o, second);
    end

    for (int n = 0; n < 8; n++)
      if (ec_leave[o][n]) begin
        ec_v[o][n] = 0;
        ec_leave[o][n] = 0;
      end
  endfunction

  function void lane_push(int o, int s, int idx, int rel);
    int n = lq_n[o][s];
    if (n >= 4) begin
      st[o][1] = sat16(st[o][1] + 1);
      return;
    end
    lq_idx[o][s][n] = idx;
    lq_rel[o][s][n] = rel;
    lq_n[o][s] = n + 1;
  endfunction

  function void lane_pop(int o, int s);
    for (int k = 0; k < 3; k++) begin
      lq_idx[o][s][k] = lq_idx[o][s][k + 1];
      lq_rel[o][s][k] = lq_rel[o][s][k + 1];
    end
    lq_n[o][s]--;
  endfunction

  function automatic int egress_index(bit [57:0] h);
    return counter_index(h[4:0], h[7:5]);
  endfunction

  function automatic int egress_bank(bit [57:0] h);
    return egress_index(h) / 64;
  endfunction

  function void egress_drain(int o, int e, int n);
    int idx = ec_idx[o][n];
    bit uf = 0;
    int u = ssub(egr_u[o][idx], ec_rel[o][n], uf);
    if (o == dbg_owner && idx == dbg_idx)
      $display("MODEL edge %0d owner %0d counter %0d: drain U %0d release %0d", e, o, idx, egr_u[o][idx], ec_rel[o][n]);
    egr_u[o][idx] = u;
    ec_leave[o][n] = 1;
    if (uf) st[o][3] = sat16(st[o][3] + 1);
  endfunction

  // egress test of the group led by lane g of arrival slot a
  function void egress_group(int o, int e, int a, int g, int picked);
    int idx = egress_index(ar_half[a][o][g]);
    int pool = ar_half[a][o][g][9:8];
    int f = free_count(pool, e + 1);
    int u0 = egr_u[o][idx];
    int p = 0;
    int total = 0;
    bit stop = 0;
    int u;
    int members = 0;
    for (int s = g; s < 8; s++) begin
      bit [57:0] h;
      int b, len, code;
      bit cap_ok;
      if (!ar_wait[a][o][s] || ar_group[a][o][s] != g) continue;
      members++;
      h = ar_half[a][o][s];
      len = h[20:10];
      b = sadd(u0, p);
      if (stop) code = 7;
      else begin
        cap_ok = (sadd(b, len) <= h[57:42]);
        if (!cap_ok) code = 5;
        else if (b < h[41:26]) code = 0;
        else if (b < shared_limit(ar_half[a][o][picked][25:22], f)) code = 1;
        else if (h[21]) code = 2;
        else code = 4;
        if (code >= 4) stop = 1;
        else total = sadd(total, len);
      end
      ar_rsp[a][o][s] = code;
      ar_wait[a][o][s] = 0;
      p = sadd(p, len);
    end
    if (members > 1) n_group_multi++;

    // the entry to fold is looked up in the next cycle (egress_fold)
    u = sadd(u0, total);
    egr_u[o][idx] = u;
    pf_v[o][idx / 64] = 1;
    pf_idx[o][idx / 64] = idx;
    if (o == dbg_owner && idx == dbg_idx)
      for (int s = g; s < 8; s++)
        if (ar_group[a][o][s] == g && ar_rsp[a][o][s] >= 0 && ar_v[a][o][s])
          $display("MODEL edge %0d owner %0d counter %0d: lane %0d of group %0d, U %0d, len %0d, qmin %0d, alpha %0d, cap %0d, F %0d, code %0d, written before the fold %0d",
                   e, o, idx, s, g, u0, ar_half[a][o][s][20:10], ar_half[a][o][s][41:26], ar_half[a][o][s][25:22],
                   ar_half[a][o][s][57:42], f, ar_rsp[a][o][s], u);
  endfunction

  // FOLD AT THE WRITE EDGE
  // A group read at edge e-1 writes at e. Its entry is looked up in cycle e, after the inputs of
  // edge e-1, and leaves at e without being a drain candidate there.
  function void egress_fold(int o, int e, int b);
    int idx = pf_idx[o][b];
    int n = -1;
    int u;
    bit uf = 0;
    if (!pf_v[o][b]) return;
    pf_v[o][b] = 0;
    for (int k = 0; k < 8; k++)
      if (ec_v[o][k] && ec_idx[o][k] == idx) n = k;
    if (n < 0) return;
    n_fold_egr++;
    for (int k = 0; k < 8; k++)
      if (k != n && ec_v[o][k] && ec_idx[o][k] / 64 == b) begin
        n_fold_drain_race++;
        if (debug)
          $display("MODEL edge %0d owner %0d bank %0d: entry %0d folds at its write edge while entry %0d waits on the bank",
                   e, o, b, idx, ec_idx[o][k]);
      end
    u = ssub(egr_u[o][idx], ec_rel[o][n], uf);
    if (o == dbg_owner && idx == dbg_idx)
      $display("MODEL edge %0d owner %0d counter %0d: fold U %0d release %0d", e, o, idx, egr_u[o][idx], ec_rel[o][n]);
    egr_u[o][idx] = u;
    ec_leave[o][n] = 1;
    if (uf) st[o][3] = sat16(st[o][3] + 1);
  endfunction

  // a queue head moves when its key matches an entry, leaving or not, or it finds a free place;
  // it takes over the place of a leaving entry as a new entry
  function automatic bit egr_input(int o, int e, int idx, int rel);
    int n = -1;
    for (int k = 0; k < 8; k++)
      if (ec_v[o][k] && ec_idx[o][k] == idx) n = k;
    if (n < 0) begin
      for (int k = 0; k < 8; k++)
        if (!ec_v[o][k] && n < 0) n = k;
      if (n < 0) return 0;
    end
    if (ec_leave[o][n] || !ec_v[o][n]) begin
      if (ec_leave[o][n]) begin
        int used;
        used = 0;
        for (int k = 0; k < 8; k++) used += ec_v[o][k];
        n_takeover_egr++;
        if (used == 8) n_takeover_full_egr++;
        if (debug)
          $display("MODEL edge %0d owner %0d: queue head takes over the place of leaving egress entry %0d, %0d places in use",
                   e, o, idx, used);
      end
      ec_v[o][n] = 1;
      ec_leave[o][n] = 0;
      ec_idx[o][n] = idx;
      ec_open[o][n] = e;
      ec_rel[o][n] = 0;
    end
    ec_rel[o][n] = sadd(ec_rel[o][n], rel);
    if (o == dbg_owner && idx == dbg_idx)
      $display("MODEL edge %0d owner %0d counter %0d: coalescer input release %0d", e, o, idx, rel);
    return 1;
  endfunction

  // DECISION OF SLICE i REGISTERED AT EDGE e, SEEN IN CYCLE e+1
  function void decide(int i, int e);
    int c = e - 8;
    int x = ri(c);
    bit exp_v = rq_v[x][i];
    bit [15:0] dec = 0;
    bit seen_v = log_dv[ri(e + 1)][i];
    bit [15:0] seen = log_dd[ri(e + 1)][i];
    if (exp_v) begin
      bit [31:0] d = rq_data[x][i];
      int reason = rq_reason[x][i];
      dec[10:9] = d[20:19];
      dec[15:11] = d[4:0];
      if (reason != 0) begin
        dec[0] = 0;
        dec[2:1] = 3;
        dec[4:3] = 3;
        dec[5] = 0;
        dec[8:6] = reason;
      end else begin
        int code = ar_rsp[ri(c + 3)][d[12:10]][i];
        if (code < 0) begin
          fail($sformatf("model: no response for pipe %0d cycle %0d", i, c));
          code = 6;
        end
        if (code < 3) begin
          dec[0] = 1;
          dec[2:1] = rq_iclass[x][i];
          dec[4:3] = code;
          dec[5] = 0;
          dec[8:6] = 0;
        end else begin
          dec[0] = 0;
          dec[2:1] = 3;
          dec[4:3] = 3;
          dec[5] = 0;
          dec[8:6] = code;
          rq_refund[x][i] = 1;
        end
      end
      n_dec++;
      if (dec[0]) begin
        n_admit++;
        n_iclass[dec[2:1]]++;
        n_eclass[dec[4:3]]++;
      end
      n_reason[dec[8:6]]++;
      if (dec[8:6] == 3) n_tb_inferred++;
    end
    if (!seen_v && seen != 0)
      fail($sformatf("cycle %0d pipe %0d: dec_data %04h without dec_valid", e + 1, i, seen));
    if (seen_v != exp_v)
      fail($sformatf("cycle %0d pipe %0d: dec_valid %0b, model %0b (request of cycle %0d %08h)",
                     e + 1, i, seen_v, exp_v, c, rq_data[x][i]));
    else if (exp_v && seen != dec)
      fail($sformatf("cycle %0d pipe %0d: dec_data %04h, model %04h (%s vs %s) for request of cycle %0d %08h",
                     e + 1, i, seen, dec, dec_text(seen), dec_text(dec), c, rq_data[x][i]));
  endfunction

  function automatic string dec_text(bit [15:0] d);
    return $sformatf("admit %0d ing %0d egr %0d bit5 %0d reason %0d pool %0d port %0d",
                     d[0], d[2:1], d[4:3], d[5], d[8:6], d[10:9], d[15:11]);
  endfunction

  // STATUS AND POOL READS
  // The configuration master samples a register at an edge between the command and its reply,
  // so a read passes when the model held the value seen at some edge of that window.
  function int new_value_check(string name, int kind, int slice, int index, int lo);
    int id = -1;
    for (int v = 0; v < NVC; v++)
      if (!vc_act[v] && id < 0) id = v;
    if (id < 0) begin
      fail("bench: too many value checks");
      return 0;
    end
    vc_act[id] = 1;
    vc_kind[id] = kind;
    vc_slice[id] = slice;
    vc_index[id] = index;
    vc_lo[id] = lo;
    vc_reply[id] = -1;
    vc_name[id] = name;
    return id;
  endfunction

  function void value_reply(int id, int cycle, int value, int value2);
    vc_reply[id] = cycle;
    vc_value[id] = value;
    vc_value2[id] = value2;
  endfunction

  function automatic int model_value(int kind, int slice, int index, int e, ref int second);
    second = 0;
    if (kind == 0) return (index < 5) ? st[slice][index] : 0;
    if (kind == 1) return (index == 0) ? top_st : 0;
    if (index >= 5) return 0;
    second = used_after[ri(e)][index];
    return pool_size[index];
  endfunction

  int vc_n [NVC];
  int vc_hist [NVC][64];
  int vc_hist2 [NVC][64];

  function void value_checks(int e);
    for (int v = 0; v < NVC; v++) begin
      int m, m2, n;
      if (!vc_act[v] || e < vc_lo[v]) continue;
      m = model_value(vc_kind[v], vc_slice[v], vc_index[v], e, m2);
      if (e == vc_lo[v]) vc_n[v] = 0;
      n = vc_n[v];
      if (n == 0 || vc_hist[v][n - 1] != m || vc_hist2[v][n - 1] != m2) begin
        if (n == 64) begin
          fail($sformatf("bench: %s read while the value keeps moving", vc_name[v]));
          vc_act[v] = 0;
          continue;
        end
        vc_hist[v][n] = m;
        vc_hist2[v][n] = m2;
        vc_n[v] = n + 1;
      end
      if (vc_reply[v] >= 0 && e >= vc_reply[v]) begin
        bit hit = 0;
        for (int k = 0; k < vc_n[v]; k++)
          if (vc_hist[v][k] == vc_value[v] && vc_hist2[v][k] == vc_value2[v]) hit = 1;
        if (!hit)
          fail($sformatf("%s: read %0d/%0d, model %0d/%0d at the reply (%0d values in the window)",
                         vc_name[v], vc_value[v], vc_value2[v], m, m2, vc_n[v]));
        vc_act[v] = 0;
      end else if (vc_reply[v] < 0 && e > vc_lo[v] + 4000) begin
        fail($sformatf("%s: no reply", vc_name[v]));
        vc_act[v] = 0;
      end
    end
    // read data of table reads
    for (int id = 0; id < NSUB; id++) begin
      if (!xf_used[id] || xf_reply[id] < 0 || e < xf_reply[id]) continue;
      if (xf_kind[id] == 1 || xf_kind[id] == 3) begin
        bit [63:0] exp = (xf_kind[id] == 1) ? itab[xf_slice[id]][xf_addr[id]] : etab[xf_slice[id]][xf_addr[id]];
        if (xf_status[id] == 0 && xf_rdata[id] !== exp)
          fail($sformatf("%s table read slice %0d addr %02h: %016h, model %016h",
                         (xf_kind[id] == 1) ? "ingress" : "egress", xf_slice[id], xf_addr[id], xf_rdata[id], exp));
      end
      xf_used[id] = 0;
      for (int n = 0; n < NSUB; n++)
        if (sb_act[n] && sb_xfer[n] == id && !sb_applied[n])
          fail($sformatf("transfer %02h not settled at its reply (cycle %0d)", xf_addr[id], xf_reply[id]));
    end
  endfunction

  // POOL SIZE WRITES
  // The size takes effect at an edge between the command and its reply, so no test may read
  // the pool's free count in that window.
  bit pw_act [8];
  int pw_pool [8];
  int pw_size [8];
  int pw_lo [8];
  int pw_reply [8];

  function int pool_write_start(int p, int size, int lo);
    for (int n = 0; n < 8; n++)
      if (!pw_act[n]) begin
        pw_act[n] = 1;
        pw_pool[n] = p;
        pw_size[n] = size;
        pw_lo[n] = lo;
        pw_reply[n] = -1;
        return n;
      end
    fail("bench: too many pool writes in flight");
    return 0;
  endfunction

  function void pool_write_reply(int n, int cycle);
    pw_reply[n] = cycle;
  endfunction

  function void pool_writes(int e);
    for (int n = 0; n < 8; n++) begin
      if (!pw_act[n] || e < pw_lo[n]) continue;
      size_busy[pw_pool[n]] = 1;
      if (pw_reply[n] >= 0 && e >= pw_reply[n]) begin
        size_busy[pw_pool[n]] = 0;
        pool_size[pw_pool[n]] = pw_size[n];
        size_def[pw_pool[n]] = 1;
        pw_act[n] = 0;
      end
    end
  endfunction

  function bit idle();
    for (int n = 0; n < NSUB; n++)
      if (sb_act[n]) return 0;
    for (int v = 0; v < NVC; v++)
      if (vc_act[v]) return 0;
    for (int n = 0; n < 8; n++)
      if (pw_act[n]) return 0;
    return 1;
  endfunction

  function void dump_counters();
    for (int i = 0; i < 8; i++)
      for (int a = 0; a < 256; a++) begin
        if (ing_u[i][a] != 0 || ing_s[i][a] != 0 || ing_h[i][a] != 0)
          $display("MODEL slice %0d ingress counter %0d: U %0d S %0d H %0d P %0d", i, a, ing_u[i][a], ing_s[i][a], ing_h[i][a], ing_p[i][a]);
        if (egr_u[i][a] != 0) $display("MODEL owner %0d egress counter %0d: U %0d", i, a, egr_u[i][a]);
      end
  endfunction

  function void report_open();
    for (int n = 0; n < NSUB; n++)
      if (sb_act[n])
        $display("MODEL open transfer kind %0d addr %02h slices %02h command %0d: %0d load edges left, reply %0d",
                 sb_kind[n], sb_addr[n], sb_mask[n], sb_lo[n], sb_nalive[n], xf_reply[sb_xfer[n]]);
    for (int v = 0; v < NVC; v++)
      if (vc_act[v]) $display("MODEL open read %s from %0d", vc_name[v], vc_lo[v]);
    for (int n = 0; n < 8; n++)
      if (pw_act[n]) $display("MODEL open pool write %0d from %0d", pw_pool[n], pw_lo[n]);
  endfunction

  function int coalescer_overflows();
    int t = 0;
    for (int i = 0; i < 8; i++) t += st[i][0] + st[i][1];
    return t;
  endfunction

endclass
