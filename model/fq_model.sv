package fq_model_pkg;

  localparam int ENTRIES = 32;
  localparam int SOURCES = 16;
  localparam int NEVER   = 1 << 30;
  localparam int PAST    = -(1 << 30);

  // ANSWER CODES
  localparam int D_ALLOC  = 0;
  localparam int D_MERGE  = 1;
  localparam int D_RETRY  = 2;
  localparam int P_ADMIT  = 0;
  localparam int P_FILTER = 1;
  localparam int P_DUP    = 2;
  localparam int P_RETRY  = 3;

  // COUNT KINDS
  localparam int K_ISSUED  = 0;
  localparam int K_USED    = 1;
  localparam int K_LATE    = 2;
  localparam int K_EVICTED = 3;

  // PROMOTION STATES
  localparam int PR_NONE      = 0;
  localparam int PR_QUEUED    = 1;
  localparam int PR_PRESENTED = 2;
  localparam int PR_SENT      = 3;
  localparam int PR_CANCELLED = 4;

  // COVERAGE POINTS
  localparam int CV_DUP_SAME_LOOKUP     = 0;
  localparam int CV_DUP_NEXT_LOOKUP     = 1;
  localparam int CV_MERGE_AFTER_ADMIT   = 2;
  localparam int CV_MERGE_FOURTH        = 3;
  localparam int CV_RETRY_FOUR_WAITERS  = 4;
  localparam int CV_MERGE_AT_BEAT1      = 5;
  localparam int CV_RETRY_CLOSED        = 6;
  localparam int CV_RETRY_AT_RELEASE    = 7;
  localparam int CV_ALLOC_AFTER_RELEASE = 8;
  localparam int CV_TWO_ALLOCS          = 9;
  localparam int CV_PROMO_CLASS_MOVE    = 10;
  localparam int CV_PROMO_SENT          = 11;
  localparam int CV_PROMO_CANCELLED     = 12;
  localparam int CV_PROMO_HOLDS_RELEASE = 13;
  localparam int CV_PROMO_NOT_QUEUED    = 14;
  localparam int CV_CLASS_CHOICE        = 15;
  localparam int CV_CLASS_CHOICE3       = 16;
  localparam int CV_ERR_BEAT1_FIRST     = 17;
  localparam int CV_ERR_ID              = 18;
  localparam int CV_ERR_BEAT0_IN_LINE   = 19;
  localparam int CV_ERR_BEAT1_WRONG_ID  = 20;
  localparam int CV_DB_STALL            = 21;
  localparam int CV_NOTICE_STALL        = 22;
  localparam int CV_WAKE_STALL          = 23;
  localparam int CV_FILTER_DROP         = 24;
  localparam int CV_INSERT_PLAIN        = 25;
  localparam int CV_INSERT_RMW          = 26;
  localparam int CV_PF_WAITS_INSERT     = 27;
  localparam int CV_FILTER_OFF_ADMIT    = 28;
  localparam int CV_EVICT_SAME_CYCLE    = 29;
  localparam int CV_EVICT_AFTER_PF      = 30;
  localparam int CV_OLD_GEN_HIT         = 31;
  localparam int CV_GEN_EXPIRED         = 32;
  localparam int CV_RESERVE_RETRY       = 33;
  localparam int CV_DMD_IN_RESERVE      = 34;
  localparam int CV_DMD_RETRY_FULL      = 35;
  localparam int CV_DUP_OF_RETRIED      = 36;
  localparam int CV_FILL_BEFORE_OPEN    = 37;
  localparam int CV_OPEN_FIRST_DEMAND   = 38;
  localparam int CV_OPEN_FIRST_PREFETCH = 39;
  localparam int CV_FIRST_EVICT         = 40;
  localparam int CV_FIRST_USE           = 41;
  localparam int CV_ZERO_ISSUED         = 42;
  localparam int CV_ZERO_USED           = 43;
  localparam int CV_SAT_HIGH            = 44;
  localparam int CV_SAT_LOW             = 45;
  localparam int CV_THROTTLE_OFF        = 46;
  localparam int CV_LEVEL_AGAIN         = 47;
  localparam int CV_THR_STALL           = 48;
  localparam int CV_AXI_FIRST_WRITE     = 49;
  localparam int CV_AXI_FIRST_READ      = 50;
  localparam int CV_THR_CUT_BY_RESET    = 51;
  localparam int CV_THR_OVER_CORE_RESET = 52;
  localparam int CV_SLVERR_WRITE        = 53;
  localparam int CV_SLVERR_READ         = 54;
  localparam int CV_PARTIAL_STROBE      = 55;
  localparam int CV_INTERVAL_CLAMP      = 56;
  localparam int CV_WRITE_HELD_BY_BRESP = 57;
  localparam int CV_DUP_BEATS_FILTER    = 58;
  localparam int CV_PF_ON_OWN_AFTER_RETRY = 59;
  localparam int CV_INTERVAL_AT_ONCE    = 60;
  localparam int CV_BANK0_ALONE         = 61;
  localparam int CV_BANK1_ALONE         = 62;
  localparam int CV_CROSS_GEN           = 63;
  localparam int CV_MERGE_AT_BEAT1_LOW  = 64;
  localparam int CV_RETRY_AFTER_BEAT1_LOW = 65;
  localparam int CV_RELEASE_TWO         = 66;
  localparam int CV_RELEASE_THREE       = 67;
  localparam int CV_RESET_MID_LINE      = 68;
  localparam int CV_BEAT1_BEFORE_OPEN   = 69;
  localparam int CV_PF_RETRY_BY_DEMAND  = 70;
  localparam int CV_WAY_STALL           = 71;
  localparam int CV_GRANT_HELD          = 72;
  localparam int CV_GRANT_IGNORED       = 73;
  localparam int CV_DONE_IGNORED        = 74;
  localparam int CV_DMD_AT_DONE         = 75;
  localparam int CV_PF_AT_DONE          = 76;
  localparam int CV_RETRY_AT_H4         = 77;
  localparam int CV_DUP_AT_H4           = 78;
  localparam int CV_PF_LOOKUP_LATE      = 79;
  localparam int CV_RESET_MESSAGES      = 80;
  localparam int CV_RESET_MSG_MOVED     = 81;
  localparam int CV_WAY_AT_RESET        = 82;
  localparam int CV_DONE_AT_RESET       = 83;
  localparam int CV_NOTICE_PAST_WAKE    = 84;
  localparam int CV_TABLE               = 85;
  localparam int CV_COUNT               = CV_TABLE + 12;

  function automatic string cover_name(int i);
    string names[CV_TABLE] = '{
      "prefetch duplicate of the demand in the same lookup",
      "prefetch duplicate of a demand entry one lookup earlier",
      "demand merge into a prefetch admitted one lookup earlier",
      "merge bringing an entry to four waiters",
      "retry at four waiters",
      "merge of a demand accepted with beat 1",
      "retry on a closed entry",
      "retry in the four lookups after the release point",
      "allocation five cycles after the release point",
      "demand and prefetch allocations in one lookup",
      "read moved to the demand class",
      "promotion sent",
      "promotion cancelled by beat 0",
      "release held by a presented promotion",
      "promotion not queued, beat 0 already in",
      "ms_req choice between two classes",
      "ms_req choice among three classes",
      "order error, beat 1 first",
      "id error",
      "order error, beat 0 inside a line",
      "order error, beat 1 of another id",
      "db_wr stall",
      "tp_fill stall",
      "tp_wake stall",
      "filter drop",
      "plain insertion",
      "read-modify-write insertion",
      "prefetch waits for an insertion",
      "filter hit admitted with the filter disabled",
      "prefetch sees an eviction of the same cycle",
      "prefetch misses an eviction of the next cycle",
      "hit in the older generation",
      "line expired by two swaps",
      "prefetch retry held by the reserve",
      "demand allocation inside the reserve",
      "demand retry with the queue full",
      "prefetch duplicate of a retried demand",
      "fill dropped before the core opened",
      "demand accepted in the first open cycle",
      "prefetch accepted in the first open cycle",
      "eviction accepted in the first ready cycle",
      "use report accepted in the first ready cycle",
      "zero issued average",
      "zero used average",
      "level saturated at 4",
      "level saturated at 0",
      "throttle disabled, level held",
      "level changed again before its message",
      "throttle message stall",
      "AXI write in the first ready cycle",
      "AXI read in the first ready cycle",
      "throttle message cut by a control reset",
      "throttle message completed across a core reset",
      "SLVERR on a write",
      "SLVERR on a read",
      "partial write strobe",
      "INTERVAL stored as 256",
      "write held by a pending response",
      "duplicate ahead of a filter hit",
      "prefetch judged on its own one lookup after a retried demand",
      "interval ended at once by an INTERVAL write",
      "filter miss with the bank 0 bit alone set",
      "filter miss with the bank 1 bit alone set",
      "filter miss with the two bits set in different generations",
      "merge at beat 1 into an unpromoted prefetch entry",
      "retry one cycle after beat 1 of an unpromoted prefetch entry",
      "two entries released in one cycle",
      "three entries released in one cycle",
      "core reset between the two beats of a line",
      "beat 1 dropped before the core opened",
      "prefetch retried because the demand of its lookup allocated",
      "way request held by tp_way_ready",
      "line written after its grant was held back eight cycles",
      "grant with no way request waiting",
      "install done with no notice waiting",
      "demand transferred in the cycle of its line's install done",
      "prefetch transferred in the cycle of its line's install done",
      "demand retried in the fourth lookup after the release point",
      "prefetch dropped as duplicate in the fourth lookup after the release point",
      "prefetch looked up four cycles after its transfer",
      "sixteen level messages after a control reset",
      "level change carried by a pending reset message",
      "core reset with a way request or grant in flight",
      "core reset with an install done owed",
      "notice of a line without waiters while a wake-up of an earlier line waits"
    };
    string rows[3] = '{"high", "medium", "low"};
    string cols[4] = '{"late, not polluting", "late, polluting", "not late, not polluting", "not late, polluting"};
    if (i < CV_TABLE) return names[i];
    return $sformatf("Table 2, accuracy %s, %s", rows[(i - CV_TABLE) / 4], cols[(i - CV_TABLE) % 4]);
  endfunction

  // PORT SAMPLE OF ONE CLK CYCLE
  typedef struct {
    int           cycle;
    int           ctl_cycle;
    logic         rst_n;
    logic         ctl_rst_n;
    logic         tp_dmd_valid, tp_dmd_ready;
    logic [45:0]  tp_dmd_addr;
    logic [27:0]  tp_dmd_req;
    logic         tp_pf_valid, tp_pf_ready;
    logic [45:0]  tp_pf_addr;
    logic [3:0]   tp_pf_src;
    logic         tp_evict_valid, tp_evict_ready;
    logic [45:0]  tp_evict_addr;
    logic [3:0]   tp_evict_src;
    logic         tp_use_valid, tp_use_ready;
    logic [3:0]   tp_use_src;
    logic         tp_drsp_valid;
    logic [1:0]   tp_drsp_outcome;
    logic [5:0]   tp_drsp_entry;
    logic         tp_prsp_valid;
    logic [1:0]   tp_prsp_outcome;
    logic [5:0]   tp_prsp_entry;
    logic         tp_way_valid, tp_way_ready;
    logic [45:0]  tp_way_addr;
    logic         tp_grant_valid;
    logic [3:0]   tp_grant_way;
    logic         tp_fill_valid, tp_fill_ready;
    logic [45:0]  tp_fill_addr;
    logic [3:0]   tp_fill_src;
    logic         tp_fill_low_pri;
    logic [3:0]   tp_fill_way;
    logic         tp_fill_done;
    logic         tp_wake_valid, tp_wake_ready;
    logic [27:0]  tp_wake_req;
    logic [45:0]  tp_wake_addr;
    logic         db_wr_valid, db_wr_ready;
    logic [45:0]  db_wr_addr;
    logic [511:0] db_wr_data;
    logic         db_wr_low_pri;
    logic [3:0]   db_wr_way;
    logic         ms_req_valid, ms_req_ready;
    logic [45:0]  ms_req_addr;
    logic [5:0]   ms_req_id;
    logic         ms_req_prefetch, ms_req_promote;
    logic         ms_fill_valid, ms_fill_ready;
    logic [5:0]   ms_fill_id;
    logic         ms_fill_beat;
    logic [255:0] ms_fill_data;
    logic         ms_idle;
    logic         axi_awvalid, axi_awready;
    logic [11:0]  axi_awaddr;
    logic         axi_wvalid, axi_wready;
    logic [31:0]  axi_wdata;
    logic [3:0]   axi_wstrb;
    logic         axi_bvalid, axi_bready;
    logic [1:0]   axi_bresp;
    logic         axi_arvalid, axi_arready;
    logic [11:0]  axi_araddr;
    logic         axi_rvalid, axi_rready;
    logic [31:0]  axi_rdata;
    logic [1:0]   axi_rresp;
    logic         thr_valid, thr_ready;
    logic [3:0]   thr_src;
    logic [2:0]   thr_level;
  } fq_sample_t;

  // FILTER HASHES
  function automatic logic [12:0] hash0(logic [45:0] a);
    return a[12:0] ^ a[25:13] ^ a[38:26] ^ {6'b0, a[45:39]};
  endfunction

  function automatic logic [12:0] hash1(logic [45:0] a);
    return a[12:0] ^ {a[13], a[25:14]} ^ {a[27:26], a[38:28]} ^ {a[41:39], 6'b0, a[45:42]};
  endfunction

  // ONE ALLOCATION OF AN ENTRY, FROM LOOKUP TO RELEASE
  class fq_line;
    int           entry = 0;
    logic [45:0]  addr = '0;
    int           src = 0;
    bit           prefetch = 0;
    bit           promoted = 0;
    int           alloc_cycle = 0;
    logic [27:0]  waiters[$];
    bit           demand_class = 0;
    int           read_pres  = NEVER;
    int           read_xfer  = NEVER;
    int           promo      = PR_NONE;
    int           promo_from = NEVER;
    int           promo_xfer = NEVER;
    int           b0         = NEVER;
    int           b1         = NEVER;
    logic [255:0] d0 = '0;
    logic [255:0] d1 = '0;
    bit           low_pri = 0;
    int           way_pres   = NEVER;
    int           way_xfer   = NEVER;
    int           grant_at   = NEVER;
    logic [3:0]   way = '0;
    int           done_at    = NEVER;
    int           wake_first = NEVER;
    int           db_pres    = NEVER;
    int           db_xfer    = NEVER;
    int           fill_pres  = NEVER;
    int           fill_xfer  = NEVER;
    int           wake_pres = 0;
    int           wake_xfer = 0;
    int           wake_last  = PAST;
    int           rel        = NEVER;
  endclass

  class fq_model;

    // REPORTING
    int           errors = 0;
    int           checks = 0;
    int           checks_by[string];
    int           max_errors = 10;
    bit           done = 0;
    bit           covered[CV_COUNT];

    // MEASUREMENT WINDOW
    int           win_lo = NEVER;
    int           win_hi = NEVER;
    int           fig_demand = 0;
    int           fig_prefetch = 0;
    int           fig_lines = 0;

    // LAST NOTICE TRANSFER
    int           last_notice_xfer = PAST;

    // CORE RESET
    bit           prev_rst_n = 1;
    int           core_assert = 0;
    int           core_release = NEVER;
    bit           core_open = 0;
    int           open_cycle = NEVER;
    int           idle_a = NEVER;
    int           idle_b = NEVER;

    // CONTROL RESET AS THE CORE SEES IT
    bit           prev_ctl_core = 1;
    int           ctl_out_clk = NEVER;

    // ENTRIES AND COMPLETION
    fq_line       ent[ENTRIES];
    fq_line       comp[$];
    fq_line       wq[$];                // lines from beat 0 until their grant
    fq_line       msg_line;
    bit           msg_promo = 0;
    bit           b0_held = 0;
    fq_line       b0_line;
    int           last_release = PAST;
    int           same_release = 0;
    int           released_lines = 0;
    int           messages = 0;
    int           reads = 0;

    // LOOKUP PIPES
    bit           dmd_v = 0;
    logic [45:0]  dmd_addr = '0;
    logic [27:0]  dmd_req = '0;
    int           dmd_t = 0;
    bit           pfr_v = 0;
    logic [45:0]  pfr_addr = '0;
    int           pfr_src = 0;
    int           pfr_t = 0;
    bit           pfs_v = 0;
    logic [45:0]  pfs_addr = '0;
    int           pfs_src = 0;
    int           pfs_t = 0;
    int           pfs_u = 0;
    bit           pfs_hit = 0;
    bit           pfs_old_hit = 0;
    bit           pfs_expired = 0;
    int           ins_lo = NEVER;
    int           ins_hi = NEVER;
    logic [45:0]  last_evict_addr = '0;
    int           last_evict_t = PAST;
    logic [45:0]  last_retried_addr = '0;
    int           last_retried_cycle = PAST;

    // FILTER
    bit [31:0]    fw[2][2][256];
    int           gen_cur = 0;
    int           swaps = 0;
    int           ins_swap[logic [45:0]];

    // COUNTS AND INTERVAL
    int           cnt[4][SOURCES];
    int           ival_start = NEVER;
    int           ival_end = NEVER;
    int           last_end = PAST;
    bit           restart_by_ctl = 0;
    int           ilen = 8192;
    int           icount = 0;

    // CORE VIEW OF CONTROL.filter AND RESERVE
    int           fen_prev = 1;
    int           fen_cur = 1;
    int           fen_lo = PAST;
    int           fen_from = PAST;
    int           res_prev = 4;
    int           res_cur = 4;
    int           res_lo = PAST;
    int           res_from = PAST;

    // FILL ERRORS
    int           ferr_order = 0;
    int           ferr_id = 0;

    // STATUS HISTORY, ONE SLOT PER CLK CYCLE
    int           h_cycle[256];
    bit           h_reset[256];
    bit           h_open[256];
    int           h_icount[256];
    int           h_ferr[256];

    // PREVIOUS CORE SAMPLE
    fq_sample_t   p;

    // CONTROL DOMAIN
    bit           prev_ctl_rst_n = 1;
    int           ctl_assert = 0;
    int           ctl_release = NEVER;
    int           r_control = 3;
    int           r_interval = 8192;
    int           r_reserve = 4;
    int           r_acc_low = 410;
    int           r_acc_high = 768;
    int           r_late = 102;
    int           r_poll = 256;
    int           avg[4][SOURCES];
    int           avg_prev[4][SOURCES];
    int           level[SOURCES];
    int           level_prev[SOURCES];
    int           upd_clk = PAST;
    int           batch = 0;
    bit           thr_pend[SOURCES];
    int           pend_clk[SOURCES];
    int           pend_batch[SOURCES];
    int           thr_last_src = -1;
    int           thr_last_batch = -1;
    bit           bpend = 0;
    int           bdue = 0;
    int           bresp_exp = 0;
    bit           rpend = 0;
    int           rdue = 0;
    int           rd_addr = 0;
    int           rd_clk = 0;
    bit           rd_alt = 0;
    int           rd_alt_value = 0;
    bit           rd_first = 0;
    int           thr_idle = 0;
    int           reset_batch = -1;
    bit           reset_msgs = 0;       // messages of the last control reset still judged
    int           reset_due = 0;
    fq_sample_t   q;

    // Every array is set here, so that a start from random or all-ones variables changes nothing.
    function new();
      for (int i = 0; i < CV_COUNT; i++) covered[i] = 0;
      filter_clear_all();
      for (int i = 0; i < 256; i++) begin
        h_cycle[i] = PAST;
        h_reset[i] = 1;
        h_open[i] = 0;
        h_icount[i] = 0;
        h_ferr[i] = 0;
      end
      for (int s = 0; s < SOURCES; s++) begin
        level[s] = 2;
        level_prev[s] = 2;
        thr_pend[s] = 0;
        pend_clk[s] = 0;
        pend_batch[s] = 0;
        for (int k = 0; k < 4; k++) begin
          cnt[k][s] = 0;
          avg[k][s] = 0;
          avg_prev[k][s] = 0;
        end
      end
      p.cycle = PAST;
      q.cycle = PAST;
    endfunction

    // REPORTING
    function void fail(int c, string area, string msg);
      errors++;
      if (errors <= max_errors && !done)
        $display("CHECK FAIL cycle %0d %s: %s", c, area, msg);
    endfunction

    function void pass(string area);
      checks++;
      if (checks_by.exists(area)) checks_by[area]++;
      else checks_by[area] = 1;
    endfunction

    function void check(bit ok, int c, string area, string msg);
      if (ok) pass(area);
      else fail(c, area, msg);
    endfunction

    function void mark(int i);
      covered[i] = 1;
    endfunction

    // ENTRY QUERIES
    function bit inflight(fq_line l, int c);
      return l != null && (l.rel == NEVER || c <= l.rel + 4);
    endfunction

    function fq_line find(logic [45:0] a, int c);
      for (int e = 0; e < ENTRIES; e++)
        if (inflight(ent[e], c) && ent[e].addr == a) return ent[e];
      return null;
    endfunction

    function int free_count(int c);
      int n = 0;
      for (int e = 0; e < ENTRIES; e++)
        if (!inflight(ent[e], c)) n++;
      return n;
    endfunction

    function int entry_of(logic [45:0] a);
      fq_line l = find(a, p.cycle + 1);
      return (l == null) ? -1 : l.entry;
    endfunction

    function bit idle();
      return free_count(p.cycle + 5) == ENTRIES && comp.size() == 0 && wq.size() == 0 && !dmd_v && !pfr_v && !pfs_v && !b0_held;
    endfunction

    // FILTER
    function bit gen_hit(int g, logic [45:0] a);
      logic [12:0] i0 = hash0(a);
      logic [12:0] i1 = hash1(a);
      return fw[g][0][i0[12:5]][i0[4:0]] && fw[g][1][i1[12:5]][i1[4:0]];
    endfunction

    function bit filter_hit(logic [45:0] a);
      return gen_hit(0, a) || gen_hit(1, a);
    endfunction

    function void mark_miss(logic [45:0] a);
      logic [12:0] i0 = hash0(a);
      logic [12:0] i1 = hash1(a);
      bit b0[2];
      bit b1[2];
      for (int g = 0; g < 2; g++) begin
        b0[g] = fw[g][0][i0[12:5]][i0[4:0]];
        b1[g] = fw[g][1][i1[12:5]][i1[4:0]];
      end
      if (filter_hit(a)) return;
      if ((b0[0] || b0[1]) && !(b1[0] || b1[1])) mark(CV_BANK0_ALONE);
      if ((b1[0] || b1[1]) && !(b0[0] || b0[1])) mark(CV_BANK1_ALONE);
      if ((b0[0] && b1[1]) || (b0[1] && b1[0])) mark(CV_CROSS_GEN);
    endfunction

    function bit insert(logic [45:0] a);
      logic [12:0] i0 = hash0(a);
      logic [12:0] i1 = hash1(a);
      bit rmw = (fw[gen_cur][0][i0[12:5]] != 0) || (fw[gen_cur][1][i1[12:5]] != 0);
      fw[gen_cur][0][i0[12:5]][i0[4:0]] = 1'b1;
      fw[gen_cur][1][i1[12:5]][i1[4:0]] = 1'b1;
      ins_swap[a] = swaps;
      return rmw;
    endfunction

    function void filter_clear_all();
      for (int g = 0; g < 2; g++)
        for (int b = 0; b < 2; b++)
          for (int w = 0; w < 256; w++)
            fw[g][b][w] = 0;
      gen_cur = 0;
      ins_swap.delete();
    endfunction

    function bit busy(int c);
      return c >= ins_lo && c <= ins_hi;
    endfunction

    // CORE PARAMETERS, WITH THE CYCLES WHERE BOTH VALUES ARE ALLOWED
    function void fen_opts(int c, output bit may_off, output bit may_on);
      int a = (c < fen_lo) ? fen_prev : fen_cur;
      int b = (c < fen_from) ? fen_prev : fen_cur;
      may_off = (a == 0) || (b == 0);
      may_on = (a == 1) || (b == 1);
    endfunction

    function void res_opts(int c, output int a, output int b);
      a = (c < res_lo) ? res_prev : res_cur;
      b = (c < res_from) ? res_prev : res_cur;
    endfunction

    function void set_fen(int v, int lo, int from);
      fen_prev = fen_cur;
      fen_cur = v;
      fen_lo = lo;
      fen_from = from;
    endfunction

    function void set_res(int v, int lo, int from);
      res_prev = res_cur;
      res_cur = v;
      res_lo = lo;
      res_from = from;
    endfunction

    function void set_ilen(int v, int from);
      ilen = v;
      if (ival_end != NEVER && ival_start != NEVER) begin
        ival_end = ival_start + v;
        if (ival_end < from) begin
          ival_end = from;
          mark(CV_INTERVAL_AT_ONCE);
        end
      end
    endfunction

    // INTERVAL AND EVENTS
    function bit near_end(int x, int lead, int trail);
      return (ival_end != NEVER && x >= ival_end - lead) || (last_end != PAST && x <= last_end + trail);
    endfunction

    // Near an interval end the bench may set loose_end while it offers only filter traffic whose outcome is the same
    // in either generation. Eviction reports of loose_src go uncounted, and the averages of that source are not
    // checked.
    bit           loose_end = 0;
    int           loose_src = -1;

    // The bench keeps traffic away from interval ends, where the specification leaves the interval free.
    function bit quiet(int x);
      return near_end(x, 16, 8);
    endfunction

    function void event_count(int k, int src, int x);
      if (ival_start == NEVER || x < ival_start) return;
      if (k == K_EVICTED && src == loose_src) begin
        cnt[k][src] = 0;
        return;
      end
      if (near_end(x, 5, 5) || (restart_by_ctl && last_end < ival_start && x <= ival_start + 5))
        fail(x, "bench", $sformatf("event of kind %0d falls where the interval is free (end %0d, last %0d, start %0d)",
                                   k, ival_end, last_end, ival_start));
      if (cnt[k][src] < 65535) cnt[k][src]++;
    endfunction

    function void filter_access(int x, string what);
      if (near_end(x, 5, 5) && !loose_end)
        fail(x, "bench", $sformatf("%s falls where the generation is free", what));
    endfunction

    function void interval_tick(int c);
      if (ival_end == NEVER) begin
        if (prev_rst_n && prev_ctl_core && core_release != NEVER && ctl_out_clk != NEVER) begin
          ival_start = (core_release + 2 > ctl_out_clk) ? core_release + 2 : ctl_out_clk;
          ival_end = ival_start + ilen;
          restart_by_ctl = ctl_out_clk >= core_release + 2;
          for (int k = 0; k < 4; k++)
            for (int s = 0; s < SOURCES; s++)
              cnt[k][s] = 0;
        end
      end else if (c >= ival_end - 4) begin
        interval_end(c);
      end
    endfunction

    function void interval_end(int c);
      int e = ival_end;
      throttle_update(c);
      for (int k = 0; k < 4; k++)
        for (int s = 0; s < SOURCES; s++)
          cnt[k][s] = 0;
      gen_cur = 1 - gen_cur;
      for (int b = 0; b < 2; b++)
        for (int w = 0; w < 256; w++)
          fw[gen_cur][b][w] = 0;
      swaps++;
      icount = (icount + 1) & 16'hffff;
      last_end = e;
      ival_start = e;
      ival_end = e + ilen;
    endfunction

    // LEVEL STEPPING AT AN INTERVAL END
    function void throttle_update(int c);
      int step_table[3][4] = '{'{1, 1, 0, -1}, '{1, -1, 0, -1}, '{0, -1, -1, -1}};
      batch++;
      upd_clk = c;
      for (int s = 0; s < SOURCES; s++) begin
        int i, u, l, e, acc, col, st, nl;
        bit late, pol;
        for (int k = 0; k < 4; k++) begin
          avg_prev[k][s] = avg[k][s];
          avg[k][s] = (avg[k][s] + cnt[k][s]) >> 1;
        end
        level_prev[s] = level[s];
        i = avg[K_ISSUED][s];
        u = avg[K_USED][s];
        l = avg[K_LATE][s];
        e = avg[K_EVICTED][s];
        if (i == 0) begin
          if (u != 0 || e != 0) mark(CV_ZERO_ISSUED);
          continue;
        end
        if (u * 1024 >= r_acc_high * i) acc = 0;
        else if (u * 1024 < r_acc_low * i) acc = 2;
        else acc = 1;
        late = (u > 0) && (l * 1024 >= r_late * u);
        pol = e * 1024 >= r_poll * i;
        if (u == 0) mark(CV_ZERO_USED);
        col = late ? (pol ? 1 : 0) : (pol ? 3 : 2);
        mark(CV_TABLE + acc * 4 + col);
        st = step_table[acc][col];
        if (!r_control[1]) begin
          if (st != 0) mark(CV_THROTTLE_OFF);
          continue;
        end
        nl = level[s] + st;
        if (nl > 4) begin
          nl = 4;
          mark(CV_SAT_HIGH);
        end
        if (nl < 0) begin
          nl = 0;
          mark(CV_SAT_LOW);
        end
        if (nl != level[s]) begin
          if (thr_pend[s]) mark(CV_LEVEL_AGAIN);
          if (thr_pend[s] && pend_batch[s] == reset_batch) mark(CV_RESET_MSG_MOVED);
          level[s] = nl;
          thr_pend[s] = 1;
          pend_clk[s] = c;
          pend_batch[s] = batch;
        end
      end
    endfunction

    // RESETS
    function void core_wipe();
      foreach (wq[i])
        if (wq[i].way_pres != NEVER) mark(CV_WAY_AT_RESET);
      foreach (comp[i])
        if (comp[i].fill_xfer != NEVER && comp[i].done_at == NEVER) mark(CV_DONE_AT_RESET);
      for (int e = 0; e < ENTRIES; e++) ent[e] = null;
      comp.delete();
      last_notice_xfer = PAST;
      wq.delete();
      msg_line = null;
      b0_held = 0;
      b0_line = null;
      dmd_v = 0;
      pfr_v = 0;
      pfs_v = 0;
      ins_lo = NEVER;
      ins_hi = NEVER;
      last_evict_t = PAST;
      filter_clear_all();
      for (int k = 0; k < 4; k++)
        for (int s = 0; s < SOURCES; s++)
          cnt[k][s] = 0;
      ferr_order = 0;
      ferr_id = 0;
      core_open = 0;
      open_cycle = NEVER;
      idle_a = NEVER;
      idle_b = NEVER;
      ival_start = NEVER;
      ival_end = NEVER;
      last_end = PAST;
      icount = 0;
    endfunction

    function void ctl_seen_assert(int c);
      if (fen_cur != 1) set_fen(1, c, c + 9);
      if (res_cur != 4) set_res(4, c, c + 9);
      ilen = 8192;
      ctl_out_clk = NEVER;
      ival_start = NEVER;
      ival_end = NEVER;
      last_end = PAST;
      icount = 0;
      for (int k = 0; k < 4; k++)
        for (int s = 0; s < SOURCES; s++)
          cnt[k][s] = 0;
    endfunction

    function void ctl_wipe();
      r_control = 3;
      r_interval = 8192;
      r_reserve = 4;
      r_acc_low = 410;
      r_acc_high = 768;
      r_late = 102;
      r_poll = 256;
      batch++;
      reset_batch = batch;
      reset_msgs = 0;
      for (int s = 0; s < SOURCES; s++) begin
        level[s] = 2;
        level_prev[s] = 2;
        thr_pend[s] = 1;
        pend_clk[s] = NEVER;
        pend_batch[s] = batch;
        for (int k = 0; k < 4; k++) begin
          avg[k][s] = 0;
          avg_prev[k][s] = 0;
        end
      end
      upd_clk = PAST;
      thr_last_src = -1;
      bpend = 0;
      rpend = 0;
    endfunction

    function void record(int c, bit in_reset);
      int i = c & 255;
      h_cycle[i] = c;
      h_reset[i] = in_reset;
      h_open[i] = core_open;
      h_icount[i] = icount;
      h_ferr[i] = (ferr_id << 16) | ferr_order;
    endfunction

    // CORE OUTPUTS WHILE THE CORE IS IN RESET
    function void quiet_core(fq_sample_t s);
      int c = s.cycle;
      check(s.tp_drsp_valid === 1'b0 && s.tp_prsp_valid === 1'b0 && s.tp_fill_valid === 1'b0 &&
            s.tp_wake_valid === 1'b0 && s.db_wr_valid === 1'b0 && s.ms_req_valid === 1'b0 && s.tp_way_valid === 1'b0,
            c, "reset", "a core valid output is high while the core is in reset");
      quiet_readies(s);
    endfunction

    function void quiet_readies(fq_sample_t s);
      check(s.tp_dmd_ready === 1'b0 && s.tp_pf_ready === 1'b0 && s.tp_evict_ready === 1'b0 &&
            s.tp_use_ready === 1'b0 && s.ms_fill_ready === 1'b0,
            s.cycle, "reset", "a core ready output is high while the core is in reset");
    endfunction

    // ONE CLK CYCLE s, WITH THE NEXT CYCLE n FOR THE ANSWERS AND THE NEXT ms_req
    function void core_step(fq_sample_t s, fq_sample_t n);
      int c = s.cycle;
      bit look;

      if (s.rst_n !== 1'b1 && prev_rst_n) begin
        if (b0_held) mark(CV_RESET_MID_LINE);
        core_assert = c;
        core_release = NEVER;
        core_wipe();
      end
      if (s.rst_n === 1'b1 && !prev_rst_n) core_release = c;
      prev_rst_n = (s.rst_n === 1'b1);
      if (s.ctl_rst_n !== 1'b1 && prev_ctl_core) ctl_seen_assert(c);
      if (s.ctl_rst_n === 1'b1 && !prev_ctl_core) ctl_out_clk = c + 4;
      prev_ctl_core = (s.ctl_rst_n === 1'b1);

      interval_tick(c);

      // The assertion of a reset passes two synchronizer flops, so the logic is in reset from the second cycle after
      // the one in which rst_n falls. Only the readies are judged in the first two cycles of the reset, because the
      // registered valids fall a cycle later and the transfers before it are lost with the reset.
      if (c <= core_assert + 3) begin
        if (c >= core_assert + 2) quiet_readies(s);
        record(c, 1);
        p = s;
        return;
      end
      if (s.rst_n !== 1'b1 || c < core_release + 2) begin
        quiet_core(s);
        record(c, 1);
        p = s;
        return;
      end
      look = (n.rst_n === 1'b1) && (n.cycle == c + 1);

      // Readies first, so that a beat taken in the opening cycle finds the core open
      readies(s);
      msreq_transfer(s);
      msreq_choice(s, n, look);
      fill_beat(s);
      ways(s);
      lookup(s, n, look);
      data_bank(s);
      notices(s);
      dones(s);
      wakes(s);
      releases(c);
      for (int e = 0; e < ENTRIES; e++)
        if (ent[e] != null && ent[e].promo == PR_QUEUED && ent[e].b0 <= c) begin
          ent[e].promo = PR_CANCELLED;
          mark(CV_PROMO_CANCELLED);
        end
      prefetch_port(s);
      reports(s);
      if (s.tp_dmd_valid === 1'b1 && s.tp_dmd_ready === 1'b1) begin
        dmd_v = 1;
        dmd_addr = s.tp_dmd_addr;
        dmd_req = s.tp_dmd_req;
        dmd_t = c;
        if (c == open_cycle) mark(CV_OPEN_FIRST_DEMAND);
      end
      record(c, 0);
      p = s;
    endfunction

    // ms_req: THE MESSAGE PRESENTED IN c + 1 WAS CHOSEN IN c
    function void msreq_choice(fq_sample_t s, fq_sample_t n, bit look);
      int c = s.cycle;
      int best = 3;
      int classes = 0;
      bit valid;
      int cls;
      fq_line l;
      if (!look) return;
      if (s.ms_req_valid === 1'b1 && s.ms_req_ready !== 1'b1) begin
        check(n.ms_req_valid === 1'b1 && n.ms_req_addr === s.ms_req_addr && n.ms_req_id === s.ms_req_id &&
              n.ms_req_prefetch === s.ms_req_prefetch && n.ms_req_promote === s.ms_req_promote,
              c + 1, "ms_req", "message dropped or changed before its transfer");
        return;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        l = ent[e];
        if (!inflight(l, c)) continue;
        if (l.read_pres == NEVER && l.alloc_cycle + 1 <= c) begin
          cls = l.demand_class ? 0 : 2;
          classes |= 1 << cls;
          if (cls < best) best = cls;
        end
        if (l.promo == PR_QUEUED && l.promo_from <= c && !(l.b0 < c)) begin
          classes |= 2;
          if (1 < best) best = 1;
        end
      end
      if (n.ms_req_valid !== 1'b1) begin
        check(best == 3, c + 1, "ms_req", "link idle while a message was waiting in the cycle before");
        return;
      end
      l = (n.ms_req_id < ENTRIES) ? ent[n.ms_req_id] : null;
      if (n.ms_req_promote === 1'b1) begin
        valid = inflight(l, c) && l.promo == PR_QUEUED && l.promo_from <= c && !(l.b0 < c);
        cls = 1;
      end else begin
        valid = inflight(l, c) && l.read_pres == NEVER && l.alloc_cycle + 1 <= c;
        cls = (valid && l.demand_class) ? 0 : 2;
      end
      if (!valid) begin
        fail(c + 1, "ms_req", $sformatf("%s for id %0d addr %h was not waiting in the cycle before",
                                        n.ms_req_promote ? "promotion" : "read", n.ms_req_id, n.ms_req_addr));
        msg_line = null;
        return;
      end
      if ($countones(classes) >= 2) mark(CV_CLASS_CHOICE);
      if ($countones(classes) >= 3) mark(CV_CLASS_CHOICE3);
      check(cls <= best, c + 1, "ms_req", $sformatf("id %0d of class %0d chosen while class %0d waited", n.ms_req_id, cls, best));
      check(n.ms_req_addr === l.addr, c + 1, "ms_req", $sformatf("id %0d address %h, expected %h", n.ms_req_id, n.ms_req_addr, l.addr));
      check(n.ms_req_prefetch === (cls == 2), c + 1, "ms_req",
            $sformatf("id %0d prefetch flag %b, expected %b", n.ms_req_id, n.ms_req_prefetch, cls == 2));
      if (n.ms_req_promote === 1'b1) l.promo = PR_PRESENTED;
      else l.read_pres = c + 1;
      msg_line = l;
      msg_promo = n.ms_req_promote;
    endfunction

    function void msreq_transfer(fq_sample_t s);
      int c = s.cycle;
      if (s.ms_req_valid !== 1'b1 || s.ms_req_ready !== 1'b1 || msg_line == null) return;
      if (msg_promo) begin
        msg_line.promo = PR_SENT;
        msg_line.promo_xfer = c;
        mark(CV_PROMO_SENT);
      end else begin
        msg_line.read_xfer = c;
      end
      msg_line = null;
    endfunction

    // FILL BEATS
    function void fill_beat(fq_sample_t s);
      int c = s.cycle;
      fq_line l;
      int id;
      if (s.ms_fill_valid !== 1'b1 || s.ms_fill_ready !== 1'b1) return;
      if (!core_open) begin
        mark(CV_FILL_BEFORE_OPEN);
        if (s.ms_fill_beat === 1'b1) mark(CV_BEAT1_BEFORE_OPEN);
        return;
      end
      id = s.ms_fill_id;
      if (!b0_held) begin
        if (s.ms_fill_beat === 1'b1) begin
          if (ferr_order < 65535) ferr_order++;
          mark(CV_ERR_BEAT1_FIRST);
          return;
        end
        l = (id < ENTRIES) ? ent[id] : null;
        if (inflight(l, c) && l.read_xfer < c && l.b0 == NEVER) begin
          l.b0 = c;
          l.d0 = s.ms_fill_data;
          b0_held = 1;
          b0_line = l;
          wq.push_back(l);
        end else begin
          if (ferr_id < 65535) ferr_id++;
          mark(CV_ERR_ID);
        end
        return;
      end
      if (s.ms_fill_beat === 1'b1 && id == b0_line.entry) begin
        b0_line.b1 = c;
        b0_line.d1 = s.ms_fill_data;
        comp.push_back(b0_line);
        b0_held = 0;
        b0_line = null;
        return;
      end
      if (ferr_order < 65535) ferr_order++;
      mark(s.ms_fill_beat === 1'b1 ? CV_ERR_BEAT1_WRONG_ID : CV_ERR_BEAT0_IN_LINE);
    endfunction

    // WAY REQUESTS AND GRANTS
    function void ways(fq_sample_t s);
      int c = s.cycle;
      fq_line l = null;
      bit held = p.tp_way_valid === 1'b1 && p.tp_way_ready !== 1'b1 && p.cycle == c - 1;
      if (held) begin
        check(s.tp_way_valid === 1'b1, c, "tp_way", "way request withdrawn before its transfer");
        if (s.tp_way_valid === 1'b1)
          check(s.tp_way_addr === p.tp_way_addr, c, "tp_way", "address changed before the transfer");
      end else if (s.tp_way_valid === 1'b1) begin
        foreach (wq[i])
          if (wq[i].way_pres == NEVER) begin
            l = wq[i];
            break;
          end
        if (l == null) begin
          fail(c, "tp_way", $sformatf("way request for %h with no line owing one", s.tp_way_addr));
        end else begin
          l.way_pres = c;
          check(s.tp_way_addr === l.addr, c, "tp_way", $sformatf("address %h, expected %h (beat 0 of entry %0d in %0d)",
                                                                  s.tp_way_addr, l.addr, l.entry, l.b0));
          check(c > l.b0, c, "tp_way", $sformatf("way request for %h in the cycle of its beat 0", l.addr));
        end
      end
      if (s.tp_way_valid === 1'b1 && s.tp_way_ready === 1'b1) begin
        foreach (wq[i])
          if (wq[i].way_pres != NEVER && wq[i].way_xfer == NEVER) begin
            wq[i].way_xfer = c;
            break;
          end
      end else if (s.tp_way_valid === 1'b1) begin
        mark(CV_WAY_STALL);
      end

      // A grant belongs to the oldest request transferred before it. Any other grant is ignored.
      if (s.tp_grant_valid === 1'b1) begin
        if (wq.size() > 0 && wq[0].way_xfer < c) begin
          wq[0].grant_at = c;
          wq[0].way = s.tp_grant_way;
          void'(wq.pop_front());
        end else begin
          mark(CV_GRANT_IGNORED);
        end
      end
    endfunction

    // LOOKUP STAGE
    function void lookup(fq_sample_t s, fq_sample_t n, bit look);
      int c = s.cycle;
      int freec = free_count(c);
      int dexp = -1;
      int dent = -1;
      fq_line dm;
      fq_line pm;
      bit inwin = (c >= win_lo && c < win_hi);

      // DEMAND
      if (dmd_v) begin
        dm = find(dmd_addr, c);
        if (dm != null) begin
          if (dm.b1 <= c - 2) begin
            dexp = D_RETRY;
            mark(CV_RETRY_CLOSED);
            if (dm.b1 == c - 2 && dm.prefetch && !dm.promoted) mark(CV_RETRY_AFTER_BEAT1_LOW);
            if (dm.rel != NEVER && c > dm.rel) mark(CV_RETRY_AT_RELEASE);
            if (dm.rel != NEVER && c == dm.rel + 4) mark(CV_RETRY_AT_H4);
            if (dm.done_at == dmd_t) mark(CV_DMD_AT_DONE);
          end else if (dm.waiters.size() >= 4) begin
            dexp = D_RETRY;
            mark(CV_RETRY_FOUR_WAITERS);
          end else begin
            dexp = D_MERGE;
          end
        end else if (freec > 0) begin
          dexp = D_ALLOC;
        end else begin
          dexp = D_RETRY;
          mark(CV_DMD_RETRY_FULL);
        end

        if (look) begin
          if (n.tp_drsp_valid !== 1'b1) begin
            fail(c + 1, "drsp", $sformatf("no answer for the demand to %h accepted in %0d", dmd_addr, dmd_t));
          end else if (n.tp_drsp_outcome !== dexp[1:0]) begin
            fail(c + 1, "drsp", $sformatf("demand to %h accepted in %0d: outcome %0d, expected %0d%s", dmd_addr, dmd_t,
                                          n.tp_drsp_outcome, dexp, (dm != null) ? $sformatf(" (entry %0d, %0d waiters, beat 1 in %0d)",
                                          dm.entry, dm.waiters.size(), dm.b1) : $sformatf(" (%0d free)", freec)));
          end else if (dexp == D_MERGE) begin
            check(n.tp_drsp_entry === dm.entry[5:0], c + 1, "drsp",
                  $sformatf("merge of %h names entry %0d, the line is in entry %0d", dmd_addr, n.tp_drsp_entry, dm.entry));
          end else if (dexp == D_ALLOC) begin
            if (n.tp_drsp_entry < ENTRIES && !inflight(ent[n.tp_drsp_entry], c)) begin
              dent = n.tp_drsp_entry;
              pass("drsp");
            end else begin
              fail(c + 1, "drsp", $sformatf("allocation of %h takes entry %0d, which is in flight", dmd_addr, n.tp_drsp_entry));
            end
          end else begin
            check(n.tp_drsp_entry === 6'd0, c + 1, "drsp", "retry answer with a nonzero entry");
          end
          if (inwin && n.tp_drsp_valid === 1'b1 && n.tp_drsp_outcome !== 2'd2) fig_demand++;
        end

        if (dexp == D_ALLOC) begin
          fq_line l = new();
          if (dent < 0)
            for (int e = 0; e < ENTRIES; e++)
              if (!inflight(ent[e], c)) begin
                dent = e;
                break;
              end
          l.entry = dent;
          l.addr = dmd_addr;
          l.src = 0;
          l.prefetch = 0;
          l.alloc_cycle = c;
          l.demand_class = 1;
          l.waiters.push_back(dmd_req);
          if (freec <= res_cur) mark(CV_DMD_IN_RESERVE);
          if (last_release != PAST && c == last_release + 5) mark(CV_ALLOC_AFTER_RELEASE);
          ent[dent] = l;
        end else if (dexp == D_MERGE) begin
          dm.waiters.push_back(dmd_req);
          if (dm.waiters.size() == 4) mark(CV_MERGE_FOURTH);
          if (dm.b1 == c - 1) mark(CV_MERGE_AT_BEAT1);
          if (dm.b1 == c - 1 && dm.prefetch && !dm.promoted) mark(CV_MERGE_AT_BEAT1_LOW);
          if (dm.prefetch && !dm.promoted) begin
            dm.promoted = 1;
            if (dm.alloc_cycle == c - 1) mark(CV_MERGE_AFTER_ADMIT);
            event_count(K_LATE, dm.src, c);
            event_count(K_USED, dm.src, c);
            if (dm.read_pres <= c + 1) begin
              if (dm.b0 <= c - 1) begin
                mark(CV_PROMO_NOT_QUEUED);
              end else begin
                dm.promo = PR_QUEUED;
                dm.promo_from = c + 1;
              end
            end else begin
              dm.demand_class = 1;
              mark(CV_PROMO_CLASS_MOVE);
            end
          end
        end
      end else if (look) begin
        check(n.tp_drsp_valid !== 1'b1, c + 1, "drsp", "answer without a demand");
      end

      // PREFETCH
      if (pfs_v) begin
        bit dup, may_off, may_on, ok;
        int r0, r1, fr;
        bit allowed[4];
        int pexp;
        int got;
        allowed = '{0, 0, 0, 0};
        check(c <= pfs_t + 4, c, "prsp", $sformatf("prefetch to %h accepted in %0d looked up %0d cycles later", pfs_addr, pfs_t, c - pfs_t));
        if (c == pfs_t + 4) mark(CV_PF_LOOKUP_LATE);
        pm = find(pfs_addr, c);
        if (pm != null && pm.alloc_cycle == c) pm = null;
        dup = (pm != null) || (dmd_v && dmd_addr == pfs_addr);
        fr = freec - ((dexp == D_ALLOC) ? 1 : 0);
        fen_opts(pfs_u, may_off, may_on);
        begin
          bit off2, on2;
          fen_opts(c, off2, on2);
          may_off |= off2;
          may_on |= on2;
        end
        res_opts(c, r0, r1);
        if (dup) begin
          allowed[P_DUP] = 1;
          if (pm == null) mark(dexp == D_RETRY ? CV_DUP_OF_RETRIED : CV_DUP_SAME_LOOKUP);
          else if (pm.alloc_cycle == c - 1 && !pm.prefetch) mark(CV_DUP_NEXT_LOOKUP);
          if (pm != null && pm.rel != NEVER && c == pm.rel + 4) mark(CV_DUP_AT_H4);
          if (pm != null && pm.done_at == pfs_t) mark(CV_PF_AT_DONE);
          if (pfs_hit) mark(CV_DUP_BEATS_FILTER);
        end else begin
          if (last_retried_cycle == c - 1 && last_retried_addr == pfs_addr) mark(CV_PF_ON_OWN_AFTER_RETRY);
          if (pfs_hit && may_on) allowed[P_FILTER] = 1;
          if (!pfs_hit || may_off) begin
            if (fr > r0 || fr > r1) allowed[P_ADMIT] = 1;
            if (fr <= r0 || fr <= r1) allowed[P_RETRY] = 1;
          end
        end
        pexp = allowed[P_DUP] ? P_DUP : allowed[P_FILTER] ? P_FILTER : allowed[P_ADMIT] ? P_ADMIT : P_RETRY;
        got = pexp;
        if (look) begin
          if (n.tp_prsp_valid !== 1'b1) begin
            fail(c + 1, "prsp", $sformatf("no answer for the prefetch to %h accepted in %0d", pfs_addr, pfs_t));
          end else if (!allowed[n.tp_prsp_outcome]) begin
            fail(c + 1, "prsp", $sformatf("prefetch to %h accepted in %0d: outcome %0d, expected %0d (free %0d, filter hit %0d, duplicate %0d)",
                                          pfs_addr, pfs_t, n.tp_prsp_outcome, pexp, fr, pfs_hit, dup));
          end else begin
            got = n.tp_prsp_outcome;
            pass("prsp");
            if (inwin && got != P_RETRY) fig_prefetch++;
          end
        end
        if (got == P_FILTER) mark(CV_FILTER_DROP);
        if (got != P_FILTER && !dup && pfs_hit) mark(CV_FILTER_OFF_ADMIT);
        if (got == P_RETRY && fr > 0) mark(CV_RESERVE_RETRY);
        if (got == P_RETRY && dexp == D_ALLOC && freec > r0 && freec > r1) mark(CV_PF_RETRY_BY_DEMAND);
        if (got != P_FILTER && !dup && !pfs_hit && pfs_expired) mark(CV_GEN_EXPIRED);
        if (got == P_FILTER && pfs_old_hit) mark(CV_OLD_GEN_HIT);
        if (got == P_ADMIT) begin
          fq_line l = new();
          int pent = -1;
          if (look && n.tp_prsp_valid === 1'b1) begin
            ok = n.tp_prsp_entry < ENTRIES && !inflight(ent[n.tp_prsp_entry], c);
            check(ok, c + 1, "prsp", $sformatf("admission of %h takes entry %0d, which is in flight or taken by the demand",
                                                pfs_addr, n.tp_prsp_entry));
            if (ok) pent = n.tp_prsp_entry;
          end
          if (pent < 0)
            for (int e = 0; e < ENTRIES; e++)
              if (!inflight(ent[e], c)) begin
                pent = e;
                break;
              end
          if (dexp == D_ALLOC) mark(CV_TWO_ALLOCS);
          l.entry = pent;
          l.addr = pfs_addr;
          l.src = pfs_src;
          l.prefetch = 1;
          l.alloc_cycle = c;
          l.demand_class = 0;
          ent[pent] = l;
          event_count(K_ISSUED, pfs_src, c);
          if (pfs_t == open_cycle) mark(CV_OPEN_FIRST_PREFETCH);
        end else if (look && n.tp_prsp_valid === 1'b1) begin
          check(n.tp_prsp_entry === 6'd0, c + 1, "prsp", "drop or retry answer with a nonzero entry");
        end
        pfs_v = 0;
      end else if (look) begin
        check(n.tp_prsp_valid !== 1'b1, c + 1, "prsp", "answer without a prefetch");
      end
      if (dmd_v && dexp == D_RETRY && dm == null) begin
        last_retried_addr = dmd_addr;
        last_retried_cycle = c;
      end
      dmd_v = 0;
    endfunction

    // DATA BANK WRITES
    function void data_bank(fq_sample_t s);
      int c = s.cycle;
      fq_line l = null;
      if (p.db_wr_valid === 1'b1 && p.db_wr_ready !== 1'b1 && p.cycle == c - 1)
        check(s.db_wr_valid === 1'b1, c, "db_wr", "write withdrawn before its transfer");
      if (s.db_wr_valid === 1'b1) begin
        if (p.db_wr_valid === 1'b1 && p.db_wr_ready !== 1'b1 && p.cycle == c - 1) begin
          check(s.db_wr_addr === p.db_wr_addr && s.db_wr_data === p.db_wr_data && s.db_wr_low_pri === p.db_wr_low_pri &&
                s.db_wr_way === p.db_wr_way, c, "db_wr", "payload changed before the transfer");
        end else begin
          foreach (comp[i])
            if (comp[i].db_pres == NEVER) begin
              l = comp[i];
              break;
            end
          if (l == null || l.b1 >= c) begin
            fail(c, "db_wr", $sformatf("write of %h with no completed line waiting", s.db_wr_addr));
          end else if (l.grant_at >= c) begin
            fail(c, "db_wr", $sformatf("write of %h presented before its grant (way request transfer %0d, beat 1 in %0d)",
                                       s.db_wr_addr, l.way_xfer, l.b1));
            l.db_pres = c;
          end else begin
            l.low_pri = l.prefetch && !l.promoted;
            l.db_pres = c;
            if (l.grant_at >= l.b1 + 8) mark(CV_GRANT_HELD);
            check(s.db_wr_way === l.way, c, "db_wr", $sformatf("way %0d for %h, granted %0d in %0d", s.db_wr_way, l.addr, l.way,
                                                                l.grant_at));
            check(s.db_wr_addr === l.addr, c, "db_wr", $sformatf("address %h, expected %h (line of entry %0d, beat 1 in %0d)",
                                                                  s.db_wr_addr, l.addr, l.entry, l.b1));
            check(s.db_wr_data === {l.d1, l.d0}, c, "db_wr", $sformatf("data of %h differs from {beat 1, beat 0}", l.addr));
            check(s.db_wr_low_pri === l.low_pri, c, "db_wr", $sformatf("low_pri %b for %h, expected %b (prefetch %0d, promoted %0d, beat 1 in %0d)",
                                                                       s.db_wr_low_pri, l.addr, l.low_pri, l.prefetch, l.promoted, l.b1));
          end
        end
        if (s.db_wr_ready === 1'b1) begin
          foreach (comp[i])
            if (comp[i].db_pres != NEVER && comp[i].db_xfer == NEVER) begin
              comp[i].db_xfer = c;
              break;
            end
          if (c >= win_lo && c < win_hi) fig_lines++;
        end else begin
          mark(CV_DB_STALL);
        end
      end
    endfunction

    // INSTALL NOTICES
    function void notices(fq_sample_t s);
      int c = s.cycle;
      fq_line l = null;
      if (p.tp_fill_valid === 1'b1 && p.tp_fill_ready !== 1'b1 && p.cycle == c - 1)
        check(s.tp_fill_valid === 1'b1, c, "tp_fill", "notice withdrawn before its transfer");
      if (s.tp_fill_valid !== 1'b1) begin
        notice_due(c);
        return;
      end
      if (p.tp_fill_valid === 1'b1 && p.tp_fill_ready !== 1'b1 && p.cycle == c - 1) begin
        check(s.tp_fill_addr === p.tp_fill_addr && s.tp_fill_src === p.tp_fill_src && s.tp_fill_low_pri === p.tp_fill_low_pri &&
              s.tp_fill_way === p.tp_fill_way, c, "tp_fill", "payload changed before the transfer");
      end else begin
        foreach (comp[i])
          if (comp[i].fill_pres == NEVER) begin
            l = comp[i];
            break;
          end
        if (l == null || l.db_xfer >= c) begin
          fail(c, "tp_fill", $sformatf("notice for %h before its line was written to the data banks%s", s.tp_fill_addr,
                                       (l == null) ? "" : $sformatf(" (next line %h, db_wr transfer %0d)", l.addr, l.db_xfer)));
        end else begin
          l.fill_pres = c;
          if (l.waiters.size() == 0 && s.tp_wake_valid === 1'b1) mark(CV_NOTICE_PAST_WAKE);
          check(s.tp_fill_addr === l.addr, c, "tp_fill", $sformatf("address %h, expected %h", s.tp_fill_addr, l.addr));
          check(s.tp_fill_src === l.src[3:0], c, "tp_fill", $sformatf("source %0d for %h, expected %0d", s.tp_fill_src, l.addr, l.src));
          check(s.tp_fill_low_pri === l.low_pri, c, "tp_fill", $sformatf("low_pri %b for %h, expected %b", s.tp_fill_low_pri, l.addr, l.low_pri));
          check(s.tp_fill_way === l.way, c, "tp_fill", $sformatf("way %0d for %h, granted %0d", s.tp_fill_way, l.addr, l.way));
        end
      end
      if (s.tp_fill_ready === 1'b1) begin
        foreach (comp[i])
          if (comp[i].fill_pres != NEVER && comp[i].fill_xfer == NEVER) begin
            comp[i].fill_xfer = c;
            last_notice_xfer = c;
            break;
          end
      end else begin
        mark(CV_NOTICE_STALL);
      end
    endfunction

    // A line without waiters waits for no wake-up. With no notice on the link, its notice is due by the second cycle
    // after the later of its db_wr transfer and the transfer of the notice before it.
    function void notice_due(int c);
      fq_line l = null;
      int due;
      foreach (comp[i])
        if (comp[i].fill_pres == NEVER) begin
          l = comp[i];
          break;
        end
      if (l == null) return;
      if (l.waiters.size() > 0 || l.db_xfer == NEVER) return;
      due = ((l.db_xfer > last_notice_xfer) ? l.db_xfer : last_notice_xfer) + 2;
      check(c < due, c, "tp_fill", $sformatf("no notice for %h, a line without waiters, by cycle %0d (db_wr transfer %0d, last notice transfer %0d)",
                                             l.addr, due, l.db_xfer, last_notice_xfer));
    endfunction

    // WAKE-UPS
    function void wakes(fq_sample_t s);
      int c = s.cycle;
      fq_line l = null;
      if (p.tp_wake_valid === 1'b1 && p.tp_wake_ready !== 1'b1 && p.cycle == c - 1)
        check(s.tp_wake_valid === 1'b1, c, "tp_wake", "wake-up withdrawn before its transfer");
      if (s.tp_wake_valid !== 1'b1) return;
      if (p.tp_wake_valid === 1'b1 && p.tp_wake_ready !== 1'b1 && p.cycle == c - 1) begin
        check(s.tp_wake_req === p.tp_wake_req && s.tp_wake_addr === p.tp_wake_addr, c, "tp_wake", "payload changed before the transfer");
      end else begin
        foreach (comp[i])
          if (comp[i].wake_pres < comp[i].waiters.size()) begin
            l = comp[i];
            break;
          end
        if (l == null || l.db_xfer >= c) begin
          fail(c, "tp_wake", $sformatf("wake-up %h for %h with no written line owing one%s", s.tp_wake_req, s.tp_wake_addr,
                                       (l == null) ? "" : $sformatf(" (next line %h, db_wr transfer %0d)", l.addr, l.db_xfer)));
        end else begin
          check(s.tp_wake_addr === l.addr, c, "tp_wake", $sformatf("address %h, expected %h", s.tp_wake_addr, l.addr));
          check(s.tp_wake_req === l.waiters[l.wake_pres], c, "tp_wake",
                $sformatf("requester %h for %h, expected waiter %0d %h", s.tp_wake_req, l.addr, l.wake_pres, l.waiters[l.wake_pres]));
          if (l.wake_first == NEVER) l.wake_first = c;
          l.wake_pres++;
        end
      end
      if (s.tp_wake_ready === 1'b1) begin
        foreach (comp[i])
          if (comp[i].wake_xfer < comp[i].wake_pres) begin
            comp[i].wake_xfer++;
            comp[i].wake_last = c;
            break;
          end
      end else begin
        mark(CV_WAKE_STALL);
      end
    endfunction

    // INSTALL DONES, IN THE ORDER OF THE NOTICES
    function void dones(fq_sample_t s);
      int c = s.cycle;
      if (s.tp_fill_done !== 1'b1) return;
      foreach (comp[i])
        if (comp[i].fill_xfer < c && comp[i].done_at == NEVER) begin
          comp[i].done_at = c;
          return;
        end
      mark(CV_DONE_IGNORED);
    endfunction

    // RELEASES
    function void releases(int c);
      for (int i = 0; i < comp.size(); i++) begin
        fq_line l = comp[i];
        int h;
        if (l.done_at == NEVER || l.wake_xfer < l.waiters.size() || l.b1 + 1 > c) continue;
        if (l.promo == PR_PRESENTED || l.promo == PR_QUEUED) continue;
        h = l.done_at;
        if (l.waiters.size() > 0 && l.wake_last > h) h = l.wake_last;
        if (l.promo == PR_SENT && l.promo_xfer > h) begin
          h = l.promo_xfer;
          mark(CV_PROMO_HOLDS_RELEASE);
        end
        l.rel = h;
        if (h == last_release) begin
          same_release++;
          mark(same_release == 2 ? CV_RELEASE_TWO : CV_RELEASE_THREE);
        end else begin
          same_release = 1;
        end
        last_release = h;
        released_lines++;
        comp.delete(i);
        i--;
      end
    endfunction

    // READY OUTPUTS AND THE OPENING AFTER A CORE RESET
    function void readies(fq_sample_t s);
      int c = s.cycle;
      bit out_ready = c >= core_release + 3;
      if (!core_open) begin
        if (s.tp_dmd_ready === 1'b1) begin
          if (c >= core_release + 3 && (c - 1 == idle_a || c - 1 == idle_b)) begin
            core_open = 1;
            open_cycle = c;
            pass("ready");
          end else begin
            fail(c, "ready", "tp_dmd_ready high before ms_idle was seen after the core reset");
          end
        end else begin
          check(!(idle_b != NEVER && c - 1 >= idle_b), c, "ready", "tp_dmd_ready still low after ms_idle was seen");
        end
      end else begin
        check(s.tp_dmd_ready === 1'b1, c, "ready", "tp_dmd_ready low while the core is open");
      end
      if (c >= core_release + 2 && s.ms_idle === 1'b1 && idle_a == NEVER) idle_a = c;
      if (c >= core_release + 3 && s.ms_idle === 1'b1 && idle_b == NEVER) idle_b = c;
      check(s.tp_pf_ready === (core_open && (!pfr_v || !busy(c))), c, "ready",
            $sformatf("tp_pf_ready %b, expected %b (open %0d, port register %0d, insertion %0d)", s.tp_pf_ready,
                      core_open && (!pfr_v || !busy(c)), core_open, pfr_v, busy(c)));
      check(s.tp_evict_ready === (out_ready && !busy(c)), c, "ready",
            $sformatf("tp_evict_ready %b, expected %b (insertion %0d)", s.tp_evict_ready, out_ready && !busy(c), busy(c)));
      check(s.ms_fill_ready === out_ready, c, "ready", $sformatf("ms_fill_ready %b, expected %b", s.ms_fill_ready, out_ready));
      check(!(s.tp_use_ready === 1'b1 && !out_ready), c, "ready", "tp_use_ready high before the core left reset");
    endfunction

    // PREFETCH PORT REGISTER AND FILTER READ
    function void prefetch_port(fq_sample_t s);
      int c = s.cycle;
      if (pfr_v && !busy(c)) begin
        filter_access(c, "prefetch filter read");
        pfs_v = 1;
        pfs_addr = pfr_addr;
        pfs_src = pfr_src;
        pfs_t = pfr_t;
        pfs_u = c;
        pfs_hit = filter_hit(pfr_addr);
        mark_miss(pfr_addr);
        pfs_old_hit = !gen_hit(gen_cur, pfr_addr) && gen_hit(1 - gen_cur, pfr_addr);
        pfs_expired = ins_swap.exists(pfr_addr) && swaps >= ins_swap[pfr_addr] + 2;
        if (c > pfr_t + 1) mark(CV_PF_WAITS_INSERT);
        if (last_evict_addr == pfr_addr && last_evict_t == pfr_t && pfs_hit) mark(CV_EVICT_SAME_CYCLE);
        pfr_v = 0;
      end
      if (s.tp_pf_valid === 1'b1 && s.tp_pf_ready === 1'b1) begin
        pfr_v = 1;
        pfr_addr = s.tp_pf_addr;
        pfr_src = s.tp_pf_src;
        pfr_t = c;
        filter_access(c, "prefetch acceptance");
      end
    endfunction

    // EVICTION AND USE REPORTS
    function void reports(fq_sample_t s);
      int c = s.cycle;
      if (s.tp_evict_valid === 1'b1 && s.tp_evict_ready === 1'b1) begin
        bit rmw;
        filter_access(c, "eviction report");
        event_count(K_EVICTED, s.tp_evict_src, c);
        rmw = insert(s.tp_evict_addr);
        ins_lo = c + 1;
        ins_hi = c + 1 + rmw;
        mark(rmw ? CV_INSERT_RMW : CV_INSERT_PLAIN);
        if (c == core_release + 3) mark(CV_FIRST_EVICT);
        last_evict_addr = s.tp_evict_addr;
        last_evict_t = c;
        if (pfs_v && pfs_u == c && pfs_t == c - 1 && pfs_addr == s.tp_evict_addr && !pfs_hit) mark(CV_EVICT_AFTER_PF);
      end
      if (s.tp_use_valid === 1'b1 && s.tp_use_ready === 1'b1) begin
        event_count(K_USED, s.tp_use_src, c);
        if (c == core_release + 3) mark(CV_FIRST_USE);
      end
    endfunction

    // CONTROL DOMAIN, ONE ctl_clk CYCLE (s IS ITS SECOND clk CYCLE)
    function void ctl_step(fq_sample_t s);
      int x = s.ctl_cycle;
      int j = s.cycle;
      bit first;
      bit aw, w, ar;
      if (s.ctl_rst_n !== 1'b1 && prev_ctl_rst_n) begin
        ctl_assert = x;
        ctl_release = NEVER;
        if (q.thr_valid === 1'b1 && q.thr_ready !== 1'b1) mark(CV_THR_CUT_BY_RESET);
        ctl_wipe();
      end
      if (s.ctl_rst_n === 1'b1 && !prev_ctl_rst_n) ctl_release = x;
      prev_ctl_rst_n = (s.ctl_rst_n === 1'b1);
      if (x <= ctl_assert + 2) begin
        if (x == ctl_assert + 2)
          check(s.axi_awready === 1'b0 && s.axi_wready === 1'b0 && s.axi_arready === 1'b0, j, "reset",
                "an AXI ready is high in the first cycle of the control reset");
        q = s;
        return;
      end
      if (s.ctl_rst_n !== 1'b1 || x < ctl_release + 2) begin
        check(s.axi_awready === 1'b0 && s.axi_wready === 1'b0 && s.axi_arready === 1'b0 &&
              s.axi_bvalid === 1'b0 && s.axi_rvalid === 1'b0 && s.thr_valid === 1'b0,
              j, "reset", "a control output is high while the control domain is in reset");
        q = s;
        return;
      end
      first = (x == ctl_release + 2);
      // Reset messages are due 20 ctl_clk cycles from here. The idle-link and order checks of pending messages start
      // at that point too, so they are given a pend_clk 80 clk cycles before it.
      if (first) begin
        reset_msgs = 1;
        reset_due = x + 20;
        for (int k = 0; k < SOURCES; k++)
          if (thr_pend[k] && pend_batch[k] == reset_batch) pend_clk[k] = j + 40 - 80;
      end
      aw = s.axi_awvalid === 1'b1 && s.axi_awready === 1'b1;
      w = s.axi_wvalid === 1'b1 && s.axi_wready === 1'b1;
      ar = s.axi_arvalid === 1'b1 && s.axi_arready === 1'b1;

      // WRITE CHANNEL
      check(s.axi_awready === s.axi_wready, j, "axi", "awready and wready differ");
      begin
        bit exp_ready = !first && q.axi_awvalid === 1'b1 && q.axi_wvalid === 1'b1 && !(q.axi_bvalid === 1'b1 && q.axi_bready !== 1'b1) && q.axi_awready !== 1'b1;
        check(s.axi_awready === exp_ready, j, "axi", $sformatf("awready %b, expected %b", s.axi_awready, exp_ready));
      end
      if (s.axi_awvalid === 1'b1 && s.axi_wvalid === 1'b1 && s.axi_bvalid === 1'b1) mark(CV_WRITE_HELD_BY_BRESP);
      if (bpend) begin
        if (x >= bdue) begin
          check(s.axi_bvalid === 1'b1 && s.axi_bresp === bresp_exp[1:0], j, "axi",
                $sformatf("write response valid %b resp %0d, expected resp %0d", s.axi_bvalid, s.axi_bresp, bresp_exp));
          if (s.axi_bvalid === 1'b1 && s.axi_bready === 1'b1) bpend = 0;
        end
      end else begin
        check(s.axi_bvalid !== 1'b1, j, "axi", "bvalid without a write");
      end
      if (aw || w) begin
        check(aw && w, j, "axi", "address and data of a write not accepted together");
        check(!bpend, j, "axi", "write accepted while a response is pending");
      end

      // READ CHANNEL
      check(s.axi_arready === (!first && s.axi_rvalid !== 1'b1), j, "axi",
            $sformatf("arready %b with rvalid %b", s.axi_arready, s.axi_rvalid));
      if (rpend) begin
        if (x >= rdue) begin
          if (s.axi_rvalid !== 1'b1) begin
            fail(j, "axi", "read data missing in the cycle after the read address");
          end else if (!rd_first) begin
            check(s.axi_rdata === q.axi_rdata && s.axi_rresp === q.axi_rresp, j, "axi", "read data changed before its transfer");
          end else begin
            check_read(s.axi_rdata, s.axi_rresp, j);
            reads++;
            rd_first = 0;
          end
          if (s.axi_rvalid === 1'b1 && s.axi_rready === 1'b1) rpend = 0;
        end
      end else begin
        check(s.axi_rvalid !== 1'b1, j, "axi", "rvalid without a read");
      end
      if (ar) begin
        rpend = 1;
        rdue = x + 1;
        rd_addr = s.axi_araddr & 12'hffc;
        rd_clk = j;
        rd_alt = 0;
        rd_first = 1;
        rd_alt_value = reg_value(rd_addr);
        if (first || x == ctl_release + 3) mark(CV_AXI_FIRST_READ);
      end
      if (aw && w) begin
        int a = s.axi_awaddr & 12'hffc;
        int old_value = reg_value(a);
        bresp_exp = reg_write(a, s.axi_wdata, s.axi_wstrb, j);
        bpend = 1;
        bdue = x + 1;
        if (ar && rd_addr == a) begin
          rd_alt = 1;
          rd_alt_value = old_value;
        end
        if (x == ctl_release + 3) mark(CV_AXI_FIRST_WRITE);
      end

      // THROTTLE LINK
      thr_link(s);
      q = s;
    endfunction

    function void thr_link(fq_sample_t s);
      int j = s.cycle;
      bit held = q.thr_valid === 1'b1 && q.thr_ready !== 1'b1 && q.ctl_rst_n === 1'b1;
      bit any_done = 0;
      for (int k = 0; k < SOURCES; k++)
        if (thr_pend[k] && j >= pend_clk[k] + 80) any_done = 1;
      if (held) check(s.thr_valid === 1'b1, j, "thr", "message withdrawn before its transfer");
      if (s.thr_valid === 1'b1 && held) begin
        check(s.thr_src === q.thr_src && s.thr_level === q.thr_level, j, "thr", "message changed before its transfer");
      end else if (s.thr_valid === 1'b1) begin
        int src = s.thr_src;
        if (!thr_pend[src]) begin
          fail(j, "thr", $sformatf("message for source %0d level %0d with no level change pending", src, s.thr_level));
        end else begin
          check(s.thr_level === level[src][2:0], j, "thr", $sformatf("source %0d level %0d, expected %0d", src, s.thr_level, level[src]));
          if (pend_batch[src] == thr_last_batch)
            check(src > thr_last_src, j, "thr", $sformatf("source %0d sent after source %0d of the same interval", src, thr_last_src));
          for (int k = 0; k < src; k++)
            if (thr_pend[k] && j >= pend_clk[k] + 80)
              fail(j, "thr", $sformatf("source %0d sent while lower source %0d was pending", src, k));
          thr_pend[src] = 0;
          messages++;
          thr_last_src = src;
          thr_last_batch = pend_batch[src];
        end
      end
      // time limit of the reset messages, one cycle longer for each stalled cycle
      if (reset_msgs) begin
        int left = 0;
        for (int k = 0; k < SOURCES; k++)
          if (thr_pend[k] && pend_batch[k] == reset_batch) left++;
        if (s.thr_valid === 1'b1 && s.thr_ready !== 1'b1) reset_due++;
        if (left == 0) begin
          reset_msgs = 0;
          mark(CV_RESET_MESSAGES);
        end else if (s.ctl_cycle >= reset_due) begin
          fail(j, "thr", $sformatf("%0d of the level messages of the control reset not sent within 20 ctl_clk cycles", left));
          reset_msgs = 0;
        end
      end
      thr_idle = (s.thr_valid !== 1'b1 && any_done) ? thr_idle + 1 : 0;
      check(thr_idle < 4, j, "thr", "throttle message pending for four ctl_clk cycles with the link idle");
      if (s.thr_valid === 1'b1 && s.thr_ready !== 1'b1) mark(CV_THR_STALL);
      if (s.thr_valid === 1'b1 && s.thr_ready === 1'b1 && h_cycle[(j - 1) & 255] == j - 1 && h_reset[(j - 1) & 255])
        mark(CV_THR_OVER_CORE_RESET);
    endfunction

    // REGISTERS
    function int reg_value(int a);
      case (a)
        12'h000: return 32'h41465130;
        12'h004: return r_control;
        12'h008: return r_interval;
        12'h00c: return r_reserve;
        12'h010: return (r_acc_high << 16) | r_acc_low;
        12'h014: return r_late;
        12'h018: return r_poll;
        default: return 0;
      endcase
    endfunction

    function int reg_write(int a, logic [31:0] d, logic [3:0] strb, int j);
      logic [31:0] mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
      logic [31:0] v = (reg_value(a) & ~mask) | (d & mask);
      if (strb != 4'hf && strb != 4'h0) mark(CV_PARTIAL_STROBE);
      case (a)
        12'h004: begin
          r_control = v & 3;
          if ((r_control & 1) != fen_cur) set_fen(r_control & 1, j + 1, j + 2);
        end
        12'h008: begin
          v = v & 16'hffff;
          if (v < 256) begin
            v = 256;
            mark(CV_INTERVAL_CLAMP);
          end
          r_interval = v;
          set_ilen(v, j + 2);
        end
        12'h00c: begin
          r_reserve = v & 63;
          if (r_reserve != res_cur) set_res(r_reserve, j + 1, j + 2);
        end
        12'h010: begin
          r_acc_low = v[9:0];
          r_acc_high = v[25:16];
        end
        12'h014: r_late = v & 10'h3ff;
        12'h018: r_poll = v & 10'h3ff;
        default: begin
          mark(CV_SLVERR_WRITE);
          return 2;
        end
      endcase
      return 0;
    endfunction

    function bit hist_ok(int j, int back, int field, int value);
      for (int k = j - back; k <= j; k++) begin
        int i = k & 255;
        if (h_cycle[i] != k) continue;
        case (field)
          0: if (h_reset[i] == value[0]) return 1;
          1: if (h_open[i] == value[0]) return 1;
          2: if (h_icount[i] == value) return 1;
          3: if (h_ferr[i] == value) return 1;
          default: ;
        endcase
      end
      return 0;
    endfunction

    function void check_read(logic [31:0] d, logic [1:0] resp, int j);
      int a = rd_addr;
      bit window = j < upd_clk + 80;
      if (a >= 12'h100 && a < 12'h200) begin
        int s = (a - 12'h100) >> 4;
        int k = (a >> 2) & 3;
        bit ok = (d == avg[k][s]) || (window && d == avg_prev[k][s]) || (k == K_EVICTED && s == loose_src);
        check(ok && resp == 0, j, "axi", $sformatf("AVERAGE source %0d count %0d read %0d resp %0d, expected %0d%s", s, k, d, resp,
                                                  avg[k][s], window ? $sformatf(" or %0d", avg_prev[k][s]) : ""));
        return;
      end
      case (a)
        12'h000, 12'h004, 12'h008, 12'h00c, 12'h010, 12'h014, 12'h018: begin
          int v = reg_value(a);
          check(resp == 0 && (d == v || (rd_alt && d == rd_alt_value)), j, "axi",
                $sformatf("register %h read %h resp %0d, expected %h", a, d, resp, v));
        end
        12'h01c: begin
          bit ok = hist_ok(j, 12, 0, d[0]) && hist_ok(j, 12, 1, d[1]) && hist_ok(j, 90, 2, d[31:16]) && d[15:2] == 0;
          check(ok && resp == 0, j, "axi", $sformatf("STATUS read %h resp %0d (model: in reset %0d, open %0d, interval ends %0d)",
                                                     d, resp, h_reset[j & 255], core_open, icount));
        end
        12'h020: begin
          check(hist_ok(j, 12, 3, d) && resp == 0, j, "axi",
                $sformatf("FILL_ERRORS read %h resp %0d, expected %h", d, resp, (ferr_id << 16) | ferr_order));
        end
        12'h024, 12'h028: begin
          bit ok = resp == 0;
          int base = (a == 12'h024) ? 0 : 8;
          for (int s = 0; s < 8; s++) begin
            int v = (d >> (4 * s)) & 15;
            if (!(v == level[base + s] || (window && v == level_prev[base + s]))) ok = 0;
          end
          check(ok, j, "axi", $sformatf("LEVELS at %h read %h resp %0d", a, d, resp));
        end
        default: begin
          check(d == 0 && resp == 2, j, "axi", $sformatf("unused address %h read %h resp %0d, expected 0 and SLVERR", a, d, resp));
          mark(CV_SLVERR_READ);
        end
      endcase
    endfunction

  endclass

endpackage
