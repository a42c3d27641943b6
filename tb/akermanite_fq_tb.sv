`timescale 1ns/1ps

package fq_bench_pkg;
  import fq_model_pkg::*;

  class fq_bench;

    // INPUTS OF THE DUT, COPIED TO ITS PINS AFTER EACH RISING EDGE
    logic         rst_n = 1'b0;
    logic         ctl_rst_n = 1'b0;
    logic         tp_dmd_valid = 1'b0;
    logic [45:0]  tp_dmd_addr = '0;
    logic [27:0]  tp_dmd_req = '0;
    logic         tp_pf_valid = 1'b0;
    logic [45:0]  tp_pf_addr = '0;
    logic [3:0]   tp_pf_src = '0;
    logic         tp_evict_valid = 1'b0;
    logic [45:0]  tp_evict_addr = '0;
    logic [3:0]   tp_evict_src = '0;
    logic         tp_use_valid = 1'b0;
    logic [3:0]   tp_use_src = '0;
    logic         tp_way_ready = 1'b1;
    logic         tp_grant_valid = 1'b0;
    logic [3:0]   tp_grant_way = '0;
    logic         tp_fill_ready = 1'b1;
    logic         tp_fill_done = 1'b0;
    logic         tp_wake_ready = 1'b1;
    logic         db_wr_ready = 1'b1;
    logic         ms_req_ready = 1'b1;
    logic         ms_fill_valid = 1'b0;
    logic [5:0]   ms_fill_id = '0;
    logic         ms_fill_beat = 1'b0;
    logic [255:0] ms_fill_data = '0;
    logic         ms_idle = 1'b1;
    logic         axi_awvalid = 1'b0;
    logic [11:0]  axi_awaddr = '0;
    logic         axi_wvalid = 1'b0;
    logic [31:0]  axi_wdata = '0;
    logic [3:0]   axi_wstrb = '0;
    logic         axi_bready = 1'b1;
    logic         axi_arvalid = 1'b0;
    logic [11:0]  axi_araddr = '0;
    logic         axi_rready = 1'b1;
    logic         thr_ready = 1'b1;

    // REGISTER ADDRESSES
    localparam bit [11:0] A_ID          = 12'h000;
    localparam bit [11:0] A_CONTROL     = 12'h004;
    localparam bit [11:0] A_INTERVAL    = 12'h008;
    localparam bit [11:0] A_RESERVE     = 12'h00c;
    localparam bit [11:0] A_ACCURACY    = 12'h010;
    localparam bit [11:0] A_LATENESS    = 12'h014;
    localparam bit [11:0] A_POLLUTION   = 12'h018;
    localparam bit [11:0] A_STATUS      = 12'h01c;
    localparam bit [11:0] A_FILL_ERRORS = 12'h020;
    localparam bit [11:0] A_LEVELS_LOW  = 12'h024;
    localparam bit [11:0] A_LEVELS_HIGH = 12'h028;
    localparam bit [11:0] A_AVERAGE     = 12'h100;

    // ERROR INJECTIONS ON THE FILL LINK
    localparam int INJ_BEAT1_FIRST  = 1;
    localparam int INJ_BAD_ID       = 2;
    localparam int INJ_BEAT0_INSIDE = 3;
    localparam int INJ_BEAT1_OTHER  = 4;
    localparam int INJ_DONE_AGAIN   = 5;
    localparam int INJ_GIVEN_ID     = 6;
    localparam int INJ_BEAT1_GIVEN  = 7;

    // BENCH STATE
    fq_model      model = new();
    string        test = "";
    int           test_start;
    int           seed = 1;
    int           cycle = -1;
    int           ctl_cycle = -1;
    int           max_cycles = 20000;
    event         tick;
    fq_sample_t   cur;
    fq_sample_t   prev;
    bit           have_prev = 0;
    int           bench_errors = 0;
    bit           trace = 0;
    bit           done = 0;
    int           bench_checks = 0;
    logic         rst_n_next = 1'b0;
    logic         ctl_rst_n_next = 1'b0;
    int           offer_lo = NEVER;
    int           offer_hi = NEVER;
    int           hold_lo = NEVER;
    int           hold_hi = NEVER;

    // READY PATTERNS: share of cycles high, and one window held low
    typedef struct {
      int pct = 0;
      int low_from = 0;
      int low_to = 0;
    } pattern_t;

    pattern_t     pat_way   = '{85, 0, 0};
    pattern_t     pat_msreq = '{100, 0, 0};
    pattern_t     pat_db    = '{100, 0, 0};
    pattern_t     pat_fill  = '{100, 0, 0};
    pattern_t     pat_wake  = '{100, 0, 0};
    pattern_t     pat_thr   = '{100, 0, 0};
    pattern_t     pat_b     = '{100, 0, 0};
    pattern_t     pat_r     = '{100, 0, 0};

    function bit high(pattern_t pt, int c);
      if (c >= pt.low_from && c < pt.low_to) return 0;
      if (pt.pct >= 100) return 1;
      return $urandom_range(99) < pt.pct;
    endfunction

    // TAG PIPELINE OFFERS
    typedef struct {
      logic [45:0] addr = '0;
      logic [27:0] req = '0;
      logic [3:0]  src = '0;
      int          at = 0;
      bit          near_end = 0;       // offered even where event traffic is held
    } offer_t;

    offer_t       dmd_q[$];
    offer_t       pf_q[$];
    offer_t       ev_q[$];
    offer_t       use_q[$];
    bit           dmd_shown = 0;
    bit           pf_shown = 0;
    bit           ev_shown = 0;
    bit           use_shown = 0;
    int           req_seq = 0;

    // RANDOM TRAFFIC
    int           gen_dmd = 0;
    int           gen_pf = 0;
    int           gen_ev = 0;
    int           gen_use = 0;
    int           gen_pool = 50;
    int           gen_pool_size = ENTRIES / 2;
    int           gen_src_max = 15;
    logic [45:0]  pool[$];

    // TAG PIPELINE ANSWERS: way grants and install dones, each in order and one or more cycles after its transfer
    typedef struct {
      logic [45:0] addr = '0;
      int          due = 0;
    } answer_t;

    answer_t      grant_q[$];
    answer_t      done_q[$];
    int           grant_min = 1;
    int           grant_max = 4;
    int           done_min = 1;
    int           done_max = 4;
    int           grant_hold[logic [45:0]];
    int           done_hold[logic [45:0]];
    int           spur_grants = 0;     // grants and dones sent with none owed, from spur_from on
    int           spur_dones = 0;
    int           spur_from = NEVER;
    int           spur_sent = 0;
    bit           strays_on = 0;

    // MESH STOP
    typedef struct {
      int          id = 0;
      logic [45:0] addr = '0;
      int          ready_at = 0;
      bit          started = 0;
    } read_t;

    read_t        ms_reads[$];
    int           ms_lat_min = 20;
    int           ms_lat_max = 20;
    bit           ms_any_order = 0;
    int           ms_gap_pct = 0;
    int           ms_gap_max = 0;
    int           ms_promo_lat = -1;
    bit           ms_hold_all = 0;
    int           ms_budget = 0;
    int           ms_hold[logic [45:0]];
    int           ms_inject[$];
    int           inj_given[$];
    int           inj_not_before = 0;
    int           inj_planned = 0;
    bit           ms_shown = 0;
    int           ms_kind = 0;
    int           ms_phase = 0;
    int           ms_cur = 0;
    int           ms_gap_until = 0;
    int           ms_beat1_at = 0;
    int           ms_last_done = -1;
    logic [45:0]  ms_line = '0;
    int           inj_order = 0;
    int           inj_id = 0;
    int           inj_other = 0;

    // AXI4-LITE MASTER
    typedef struct {
      logic [11:0] addr = '0;
      logic [31:0] data = '0;
      logic [3:0]  strb = '0;
      int          w_delay = 0;
    } axi_op_t;

    axi_op_t      wr_q[$];
    axi_op_t      rd_q[$];
    bit           aw_shown = 0;
    bit           w_shown = 0;
    int           w_show_at = 0;
    bit           ar_shown = 0;
    bit           b_wait = 0;
    bit           r_wait = 0;
    bit           axi_overlap = 0;
    int           wr_issued = 0;
    int           wr_done = 0;
    int           rd_issued = 0;
    int           rd_done = 0;
    logic [31:0]  rd_last = '0;
    logic [1:0]   rd_last_resp = '0;
    logic [1:0]   wr_last_resp = '0;

    function new();
      for (int s = 0; s < SOURCES; s++) begin
        plan_i[s] = 0;
        plan_u[s] = 0;
        plan_l[s] = 0;
        plan_e[s] = 0;
      end
    endfunction

    // PORT TRACE, WITH +trace
    function void trace_cycle(bit ctl_high);
      string t = "";
      if (cur.tp_dmd_valid && cur.tp_dmd_ready) t = {t, $sformatf(" dmd %h/%h", cur.tp_dmd_addr, cur.tp_dmd_req)};
      if (cur.tp_pf_valid && cur.tp_pf_ready) t = {t, $sformatf(" pf %h/%0d", cur.tp_pf_addr, cur.tp_pf_src)};
      if (cur.tp_evict_valid && cur.tp_evict_ready) t = {t, $sformatf(" evict %h/%0d", cur.tp_evict_addr, cur.tp_evict_src)};
      if (cur.tp_use_valid && cur.tp_use_ready) t = {t, $sformatf(" use %0d", cur.tp_use_src)};
      if (cur.tp_drsp_valid) t = {t, $sformatf(" drsp %0d/%0d", cur.tp_drsp_outcome, cur.tp_drsp_entry)};
      if (cur.tp_prsp_valid) t = {t, $sformatf(" prsp %0d/%0d", cur.tp_prsp_outcome, cur.tp_prsp_entry)};
      if (cur.ms_req_valid) t = {t, $sformatf(" req%s %h/%0d pf%0d pr%0d", cur.ms_req_ready ? "" : "(held)", cur.ms_req_addr,
                                              cur.ms_req_id, cur.ms_req_prefetch, cur.ms_req_promote)};
      if (cur.ms_fill_valid) t = {t, $sformatf(" beat%s %0d/%0d", cur.ms_fill_ready ? "" : "(held)", cur.ms_fill_id, cur.ms_fill_beat)};
      if (cur.tp_way_valid) t = {t, $sformatf(" way%s %h", cur.tp_way_ready ? "" : "(held)", cur.tp_way_addr)};
      if (cur.tp_grant_valid) t = {t, $sformatf(" grant %0d", cur.tp_grant_way)};
      if (cur.db_wr_valid) t = {t, $sformatf(" db%s %h lp%0d w%0d", cur.db_wr_ready ? "" : "(held)", cur.db_wr_addr, cur.db_wr_low_pri,
                                             cur.db_wr_way)};
      if (cur.tp_fill_valid) t = {t, $sformatf(" fill%s %h/%0d lp%0d w%0d", cur.tp_fill_ready ? "" : "(held)", cur.tp_fill_addr,
                                                cur.tp_fill_src, cur.tp_fill_low_pri, cur.tp_fill_way)};
      if (cur.tp_fill_done) t = {t, " done"};
      if (cur.tp_wake_valid) t = {t, $sformatf(" wake%s %h/%h", cur.tp_wake_ready ? "" : "(held)", cur.tp_wake_addr, cur.tp_wake_req)};
      if (!ctl_high) begin
        if (cur.axi_awvalid && cur.axi_awready) t = {t, $sformatf(" aw %h=%h/%b", cur.axi_awaddr, cur.axi_wdata, cur.axi_wstrb)};
        if (cur.axi_bvalid) t = {t, $sformatf(" b%s %0d", cur.axi_bready ? "" : "(held)", cur.axi_bresp)};
        if (cur.axi_arvalid && cur.axi_arready) t = {t, $sformatf(" ar %h", cur.axi_araddr)};
        if (cur.axi_rvalid) t = {t, $sformatf(" r%s %h/%0d", cur.axi_rready ? "" : "(held)", cur.axi_rdata, cur.axi_rresp)};
        if (cur.thr_valid) t = {t, $sformatf(" thr%s %0d=%0d", cur.thr_ready ? "" : "(held)", cur.thr_src, cur.thr_level)};
        if (cur.axi_awvalid || cur.axi_wvalid || cur.axi_awready)
          t = {t, $sformatf(" awvalid %b wvalid %b awready %b wready %b", cur.axi_awvalid, cur.axi_wvalid, cur.axi_awready, cur.axi_wready)};
      end
      if (t != "" || !cur.rst_n || !cur.ctl_rst_n)
        $display("TRACE %0d rst %b%b rdy d%b p%b e%b u%b f%b%s", cycle, cur.rst_n, cur.ctl_rst_n, cur.tp_dmd_ready,
                 cur.tp_pf_ready, cur.tp_evict_ready, cur.tp_use_ready, cur.ms_fill_ready, t);
    endfunction

    // ONE CLK CYCLE SAMPLED: MODEL, PEERS, WATCHDOG
    function void step(bit ctl_high);
      if (trace) trace_cycle(ctl_high);
      if (have_prev) model.core_step(prev, cur);
      if (!ctl_high) model.ctl_step(cur);
      update_peers(ctl_high);
      prev = cur;
      have_prev = 1;
      if (done) return;
      if (cycle - test_start >= max_cycles) begin
        $display("CHECK FAIL cycle %0d watchdog: test %s did not finish within %0d cycles", cycle, test, max_cycles);
        bench_errors++;
        finish_run();
      end
      if (model.errors >= model.max_errors) finish_run();
      -> tick;
    endfunction

    // EVENT TRAFFIC IS HELD AWAY FROM INTERVAL ENDS AND CONTROL-RESET RESTARTS
    function bit quiet_now(int c);
      return model.quiet(c) || (c >= hold_lo && c < hold_hi);
    endfunction

    // CORE-SIDE DRIVERS
    function void drive_core();
      int c = cycle;
      bit q = quiet_now(c);
      rst_n = rst_n_next;

      if (!dmd_shown && dmd_q.size() > 0 && dmd_q[0].at <= c && (!q || dmd_q[0].near_end)) dmd_shown = 1;
      tp_dmd_valid = dmd_shown;
      if (dmd_shown) begin
        tp_dmd_addr = dmd_q[0].addr;
        tp_dmd_req = dmd_q[0].req;
      end
      if (!pf_shown && pf_q.size() > 0 && pf_q[0].at <= c && (!q || pf_q[0].near_end)) pf_shown = 1;
      tp_pf_valid = pf_shown;
      if (pf_shown) begin
        tp_pf_addr = pf_q[0].addr;
        tp_pf_src = pf_q[0].src;
      end
      if (!ev_shown && ev_q.size() > 0 && ev_q[0].at <= c && (!q || ev_q[0].near_end)) ev_shown = 1;
      tp_evict_valid = ev_shown;
      if (ev_shown) begin
        tp_evict_addr = ev_q[0].addr;
        tp_evict_src = ev_q[0].src;
      end
      if (!use_shown && use_q.size() > 0 && use_q[0].at <= c && (!q || use_q[0].near_end)) use_shown = 1;
      tp_use_valid = use_shown;
      if (use_shown) tp_use_src = use_q[0].src;

      ms_req_ready = high(pat_msreq, c);
      db_wr_ready = high(pat_db, c);
      tp_fill_ready = high(pat_fill, c);
      tp_wake_ready = high(pat_wake, c);
      drive_answers(c);
      drive_fill(c);
      ms_idle = (ms_reads.size() == 0);
    endfunction

    // TAG PIPELINE ANSWERS, ALL HELD IN THE CORE RESET
    function bit answer_due(answer_t q[$], int hold[logic [45:0]], int c);
      if (q.size() == 0 || q[0].due > c) return 0;
      return !(hold.exists(q[0].addr) && c < hold[q[0].addr]);
    endfunction

    function void drive_answers(int c);
      tp_way_ready = rst_n && high(pat_way, c);
      tp_grant_valid = 1'b0;
      tp_grant_way = 4'($urandom);
      tp_fill_done = 1'b0;
      if (!rst_n) return;
      if (answer_due(grant_q, grant_hold, c)) begin
        tp_grant_valid = 1'b1;
        void'(grant_q.pop_front());
      end else if (spur_grants > 0 && c >= spur_from && grant_q.size() == 0) begin
        tp_grant_valid = 1'b1;
        spur_grants--;
        spur_sent++;
      end
      if (answer_due(done_q, done_hold, c)) begin
        tp_fill_done = 1'b1;
        void'(done_q.pop_front());
      end else if (spur_dones > 0 && c >= spur_from + 1 && done_q.size() == 0) begin
        tp_fill_done = 1'b1;
        spur_dones--;
        spur_sent++;
      end
    endfunction

    // Grants and dones in the cycle after their transfers, and tp_way_ready high, for cases paced to the fill rate
    function void quick_answers();
      pat_way = '{100, 0, 0};
      grant_min = 1;
      grant_max = 1;
      done_min = 1;
      done_max = 1;
    endfunction

    function void random_answers();
      pat_way = '{85, 0, 0};
      grant_min = 1;
      grant_max = 4;
      done_min = 1;
      done_max = 4;
    endfunction

    // MESH STOP FILL LINK
    function bit held(logic [45:0] a, int c);
      if (ms_hold.exists(a) && c < ms_hold[a]) return 1;
      return ms_hold_all && ms_budget == 0;
    endfunction

    function logic [255:0] random_beat();
      logic [255:0] d;
      for (int i = 0; i < 8; i++) d[32*i +: 32] = $urandom;
      return d;
    endfunction

    function bit outstanding(int id);
      foreach (ms_reads[i])
        if (ms_reads[i].id == id) return 1;
      return 0;
    endfunction

    function bit read_sent(logic [45:0] a);
      foreach (ms_reads[i])
        if (ms_reads[i].addr == a) return 1;
      return 0;
    endfunction

    function void show_beat(int id, bit beat, int kind);
      ms_shown = 1;
      ms_kind = kind;
      ms_fill_id = id[5:0];
      ms_fill_beat = beat;
      ms_fill_data = random_beat();
    endfunction

    function void drive_fill(int c);
      if (!ms_shown) begin
        if (ms_phase == 0 && ms_inject.size() > 0 && c >= inj_not_before &&
            (ms_inject[0] == INJ_BEAT1_FIRST || ms_inject[0] == INJ_BAD_ID || ms_inject[0] == INJ_DONE_AGAIN ||
             ms_inject[0] == INJ_GIVEN_ID)) begin
          int id = 63;
          if (ms_inject[0] == INJ_BEAT1_FIRST) begin
            id = (ms_reads.size() > 0) ? ms_reads[0].id : 7;
            show_beat(id, 1, 2);
          end else begin
            if (ms_inject[0] == INJ_GIVEN_ID) begin
              id = inj_given[0];
              bench_check(!outstanding(id), $sformatf("id error planned for id %0d, which has a read outstanding", id));
            end else if (ms_inject[0] == INJ_DONE_AGAIN && ms_last_done >= 0 && !outstanding(ms_last_done)) id = ms_last_done;
            else
              for (int k = 0; k < 64; k++)
                if (!outstanding(k) && ($urandom_range(1) == 1 || k == 63)) begin
                  id = k;
                  break;
                end
            show_beat(id, 0, 2);
          end
        end else if (ms_phase == 1 && ms_inject.size() > 0 &&
                     (ms_inject[0] == INJ_BEAT0_INSIDE || ms_inject[0] == INJ_BEAT1_OTHER ||
                      (ms_inject[0] == INJ_BEAT1_GIVEN && c == ms_gap_until))) begin
          // Every second beat 1 of another id differs in bit 5 alone, which no entry number sets. A beat 1 of a given id
          // comes only in the cycle after a beat 0, so that each line takes one.
          if (ms_inject[0] == INJ_BEAT0_INSIDE) begin
            show_beat($urandom_range(1) ? ms_cur : $urandom_range(63), 0, 2);
          end else if (ms_inject[0] == INJ_BEAT1_GIVEN) begin
            bench_check(inj_given[0] != ms_cur, $sformatf("beat 1 of id %0d planned as an order error inside its own line", ms_cur));
            show_beat(inj_given[0], 1, 2);
          end else begin
            show_beat(ms_cur ^ ((inj_other % 2) ? 32 : 1 + $urandom_range(30)), 1, 2);
            inj_other++;
          end
        end else if (ms_phase == 1) begin
          if (c >= ms_gap_until && c >= ms_beat1_at) show_beat(ms_cur, 1, 1);
        end else begin
          int pick = -1;
          int seen = 0;
          foreach (ms_reads[i])
            if (ms_reads[i].ready_at <= c && !held(ms_reads[i].addr, c)) begin
              seen++;
              if (pick < 0 || (ms_any_order && $urandom_range(seen - 1) == 0)) pick = i;
              if (!ms_any_order) break;
            end
          if (pick >= 0) begin
            ms_cur = ms_reads[pick].id;
            show_beat(ms_cur, 0, 0);
          end
        end
      end
      ms_fill_valid = ms_shown;
    endfunction

    // CONTROL-SIDE DRIVERS, AT EACH RISING EDGE OF ctl_clk
    function void drive_ctl();
      int c = cycle;
      ctl_rst_n = ctl_rst_n_next;
      if (!aw_shown && wr_q.size() > 0 && (axi_overlap || !b_wait)) begin
        aw_shown = 1;
        w_show_at = ctl_cycle + wr_q[0].w_delay;
      end
      if (aw_shown && !w_shown && ctl_cycle >= w_show_at) w_shown = 1;
      axi_awvalid = aw_shown;
      axi_wvalid = w_shown;
      if (aw_shown) begin
        axi_awaddr = wr_q[0].addr;
        axi_wdata = wr_q[0].data;
        axi_wstrb = wr_q[0].strb;
      end
      if (!ar_shown && rd_q.size() > 0 && !r_wait) ar_shown = 1;
      axi_arvalid = ar_shown;
      if (ar_shown) axi_araddr = rd_q[0].addr;
      axi_bready = high(pat_b, c);
      axi_rready = high(pat_r, c);
      thr_ready = high(pat_thr, c);
    endfunction

    // PEERS SEE THE TRANSFERS OF THE CYCLE JUST SAMPLED
    function void update_peers(bit ctl_high);
      int c = cycle;
      if (cur.tp_dmd_valid && cur.tp_dmd_ready) begin
        void'(dmd_q.pop_front());
        dmd_shown = 0;
      end
      if (cur.tp_pf_valid && cur.tp_pf_ready) begin
        void'(pf_q.pop_front());
        pf_shown = 0;
      end
      if (cur.tp_evict_valid && cur.tp_evict_ready) begin
        void'(ev_q.pop_front());
        ev_shown = 0;
      end
      if (cur.tp_use_valid && cur.tp_use_ready) begin
        void'(use_q.pop_front());
        use_shown = 0;
      end
      if (c >= offer_lo && c < offer_hi)
        bench_check(cur.tp_dmd_valid === 1'b1 && cur.tp_pf_valid === 1'b1, "demand and prefetch offered in every cycle of the window");

      // tag pipeline answers owed, lost with its reset
      if (cur.rst_n !== 1'b1) begin
        grant_q.delete();
        done_q.delete();
      end else begin
        answer_t a;
        if (cur.tp_way_valid === 1'b1 && cur.tp_way_ready === 1'b1) begin
          a.addr = cur.tp_way_addr;
          a.due = c + grant_min + $urandom_range(grant_max - grant_min);
          grant_q.push_back(a);
        end
        if (cur.tp_fill_valid === 1'b1 && cur.tp_fill_ready === 1'b1) begin
          a.addr = cur.tp_fill_addr;
          a.due = c + done_min + $urandom_range(done_max - done_min);
          done_q.push_back(a);
        end
      end

      // mesh stop requests
      if (cur.ms_req_valid === 1'b1 && cur.ms_req_ready === 1'b1) begin
        if (cur.ms_req_promote !== 1'b1) begin
          read_t r;
          bench_check(!outstanding(cur.ms_req_id), $sformatf("line read for id %0d while a read of that id is outstanding", cur.ms_req_id));
          r.id = cur.ms_req_id;
          r.addr = cur.ms_req_addr;
          r.ready_at = c + ms_lat_min + $urandom_range(ms_lat_max - ms_lat_min);
          r.started = 0;
          ms_reads.push_back(r);
        end else if (ms_promo_lat >= 0) begin
          foreach (ms_reads[i])
            if (ms_reads[i].id == cur.ms_req_id && !ms_reads[i].started && ms_reads[i].ready_at > c + ms_promo_lat)
              ms_reads[i].ready_at = c + ms_promo_lat;
        end
      end

      // mesh stop beats
      if (cur.ms_fill_valid === 1'b1 && cur.ms_fill_ready === 1'b1) begin
        if (ms_kind == 0) begin
          ms_phase = 1;
          ms_gap_until = c + 1;
          if (ms_gap_pct > 0 && $urandom_range(99) < ms_gap_pct) ms_gap_until += 1 + $urandom_range(ms_gap_max > 0 ? ms_gap_max - 1 : 0);
          foreach (ms_reads[i])
            if (ms_reads[i].id == ms_cur) ms_reads[i].started = 1;
          if (ms_hold_all && ms_budget > 0) ms_budget--;
        end else if (ms_kind == 1) begin
          foreach (ms_reads[i])
            if (ms_reads[i].id == ms_cur) begin
              ms_line = ms_reads[i].addr;
              ms_reads.delete(i);
              break;
            end
          ms_phase = 0;
          ms_last_done = ms_cur;
        end else if (ms_inject.size() > 0) begin
          if (cur.rst_n === 1'b1 && (model.core_open || cur.tp_dmd_ready === 1'b1)) begin
            if (ms_inject[0] == INJ_BAD_ID || ms_inject[0] == INJ_DONE_AGAIN || ms_inject[0] == INJ_GIVEN_ID) inj_id++;
            else inj_order++;
          end
          if (ms_inject[0] == INJ_GIVEN_ID || ms_inject[0] == INJ_BEAT1_GIVEN) void'(inj_given.pop_front());
          void'(ms_inject.pop_front());
        end
        ms_shown = 0;
      end

      // control side, at the end of each ctl_clk cycle
      if (!ctl_high) begin
        if (cur.axi_awvalid === 1'b1 && cur.axi_awready === 1'b1) begin
          void'(wr_q.pop_front());
          aw_shown = 0;
          w_shown = 0;
          b_wait = 1;
        end
        if (cur.axi_bvalid === 1'b1 && cur.axi_bready === 1'b1) begin
          b_wait = 0;
          wr_done++;
          wr_last_resp = cur.axi_bresp;
        end
        if (cur.axi_arvalid === 1'b1 && cur.axi_arready === 1'b1) begin
          void'(rd_q.pop_front());
          ar_shown = 0;
          r_wait = 1;
        end
        if (cur.axi_rvalid === 1'b1 && cur.axi_rready === 1'b1) begin
          r_wait = 0;
          rd_done++;
          rd_last = cur.axi_rdata;
          rd_last_resp = cur.axi_rresp;
        end
      end

      generate_traffic(c);
    endfunction

    // RANDOM TRAFFIC GENERATOR
    function logic [45:0] fresh();
      return {$urandom, $urandom} & 46'h3fff_ffff_ffff;
    endfunction

    // A fresh line with the given bank indexes, which must have equal parity. Bits 45:26 stay random. Bits 25:13 are
    // solved one at a time so that h0 ^ h1 comes out right, and bits 12:0 then set h0.
    function logic [45:0] line_for(logic [12:0] h0, logic [12:0] h1);
      logic [45:0] a = fresh();
      logic [12:0] field2 = a[38:26];
      logic [12:0] field3 = {6'b0, a[45:39]};
      logic [12:0] twist = h0 ^ h1 ^ field2 ^ {field2[1:0], field2[12:2]} ^ field3 ^ {field3[2:0], field3[12:3]};
      logic [12:0] field1;
      field1[0] = a[13];
      for (int i = 0; i < 12; i++) field1[i + 1] = field1[i] ^ twist[i];
      a[25:13] = field1;
      a[12:0] = h0 ^ field1 ^ field2 ^ field3;
      bench_check(hash0(a) == h0 && hash1(a) == h1, $sformatf("no line for indexes %h and %h", h0, h1));
      return a;
    endfunction

    // The index with bit 0 flipped where needed to give it the parity of the reference
    function logic [12:0] match_parity(logic [12:0] reference, logic [12:0] index);
      index[0] = index[0] ^ (^reference) ^ (^index);
      return index;
    endfunction

    // A random index whose bit is clear in both generations of one bank, with the parity of the other bank's index
    function logic [12:0] clear_index(int bank, logic [12:0] other);
      for (int n = 0; n < 1000; n++) begin
        logic [12:0] index = match_parity(other, 13'($urandom));
        if (!model.fw[0][bank][index[12:5]][index[4:0]] && !model.fw[1][bank][index[12:5]][index[4:0]]) return index;
      end
      bench_check(0, $sformatf("no clear bit in bank %0d", bank));
      return '0;
    endfunction

    // A fresh line whose two words are empty in both generations and in no earlier clean line
    logic [7:0]   clean_words0[$];
    logic [7:0]   clean_words1[$];

    function logic [45:0] clean_line();
      for (int n = 0; n < 1000; n++) begin
        logic [45:0] a = fresh();
        logic [12:0] i0 = hash0(a);
        logic [12:0] i1 = hash1(a);
        bit ok = 1;
        for (int g = 0; g < 2; g++)
          if (model.fw[g][0][i0[12:5]] != 0 || model.fw[g][1][i1[12:5]] != 0) ok = 0;
        foreach (clean_words0[i])
          if (clean_words0[i] == i0[12:5] || clean_words1[i] == i1[12:5]) ok = 0;
        if (ok) begin
          clean_words0.push_back(i0[12:5]);
          clean_words1.push_back(i1[12:5]);
          return a;
        end
      end
      bench_check(0, "no line found with empty filter words");
      return fresh();
    endfunction

    function logic [45:0] pick_line();
      logic [45:0] a;
      if (pool.size() > 0 && $urandom_range(99) < gen_pool) return pool[$urandom_range(pool.size() - 1)];
      a = fresh();
      if (pool.size() < gen_pool_size) pool.push_back(a);
      else pool[$urandom_range(gen_pool_size - 1)] = a;
      return a;
    endfunction

    function logic [27:0] next_req();
      req_seq++;
      return req_seq[27:0] ^ 28'h5a5_0000;
    endfunction

    function void generate_traffic(int c);
      offer_t o;
      o.at = 0;
      o.near_end = 0;
      if (gen_dmd > 0 && dmd_q.size() == 0 && $urandom_range(99) < gen_dmd) begin
        o.addr = pick_line();
        o.req = next_req();
        o.src = 0;
        dmd_q.push_back(o);
      end
      if (gen_pf > 0 && pf_q.size() == 0 && $urandom_range(99) < gen_pf) begin
        o.addr = pick_line();
        o.src = $urandom_range(gen_src_max);
        pf_q.push_back(o);
      end
      if (gen_ev > 0 && ev_q.size() == 0 && $urandom_range(99) < gen_ev) begin
        o.addr = pick_line();
        o.src = $urandom_range(gen_src_max);
        ev_q.push_back(o);
      end
      if (gen_use > 0 && use_q.size() == 0 && $urandom_range(99) < gen_use) begin
        o.src = $urandom_range(gen_src_max);
        use_q.push_back(o);
      end
    endfunction

    function void traffic_off();
      gen_dmd = 0;
      gen_pf = 0;
      gen_ev = 0;
      gen_use = 0;
    endfunction

    // Offers not yet shown are dropped; a shown one is kept unless the core is in reset.
    function void clear_offers(bit in_reset);
      if (in_reset) begin
        dmd_shown = 0;
        pf_shown = 0;
        ev_shown = 0;
        use_shown = 0;
      end
      while (dmd_q.size() > (dmd_shown ? 1 : 0)) void'(dmd_q.pop_back());
      while (pf_q.size() > (pf_shown ? 1 : 0)) void'(pf_q.pop_back());
      while (ev_q.size() > (ev_shown ? 1 : 0)) void'(ev_q.pop_back());
      while (use_q.size() > (use_shown ? 1 : 0)) void'(use_q.pop_back());
    endfunction

    // SCRIPTED OFFERS
    function void dmd_at(logic [45:0] a, int at);
      offer_t o;
      o.near_end = 0;
      o.addr = a;
      o.req = next_req();
      o.src = 0;
      o.at = at;
      dmd_q.push_back(o);
    endfunction

    function void pf_at(logic [45:0] a, int src, int at, bit near_end = 0);
      offer_t o;
      o.near_end = near_end;
      o.addr = a;
      o.src = src[3:0];
      o.at = at;
      pf_q.push_back(o);
    endfunction

    function void ev_at(logic [45:0] a, int src, int at, bit near_end = 0);
      offer_t o;
      o.near_end = near_end;
      o.addr = a;
      o.src = src[3:0];
      o.at = at;
      ev_q.push_back(o);
    endfunction

    function void use_at(int src, int at, bit near_end = 0);
      offer_t o;
      o.near_end = near_end;
      o.src = src[3:0];
      o.at = at;
      use_q.push_back(o);
    endfunction

    // BENCH CHECKS AND WAITS
    function void bench_check(bit ok, string msg);
      bench_checks++;
      if (!ok) begin
        bench_errors++;
        if (bench_errors <= 10 && !done) $display("CHECK FAIL cycle %0d bench: %s", cycle, msg);
      end
    endfunction

    task wait_cycles(int n);
      repeat (n) @(tick);
    endtask

    task wait_until(int c);
      while (cycle < c) @(tick);
    endtask

    function bit offers_empty();
      return dmd_q.size() == 0 && pf_q.size() == 0 && ev_q.size() == 0 && use_q.size() == 0;
    endfunction

    task wait_offers(int limit);
      int t0 = cycle;
      while (!offers_empty() && cycle < t0 + limit) @(tick);
      bench_check(offers_empty(), "scripted offers not all accepted");
    endtask

    // Insertions and prefetches only, while use reports wait for an interval end
    task wait_filter_offers(int limit);
      int t0 = cycle;
      while ((ev_q.size() > 0 || pf_q.size() > 0) && cycle < t0 + limit) @(tick);
      bench_check(ev_q.size() == 0 && pf_q.size() == 0, "scripted insertions or prefetches not all accepted");
    endtask

    // A cycle at least t, clear of interval ends by a margin the scripted cases need
    function int clear_time(int t, int lead, int trail);
      int e = model.ival_end;
      int l = model.last_end;
      while ((e != NEVER && t >= e - lead && t < e + trail) || (l != PAST && t < l + trail)) t++;
      return t;
    endfunction

    // INTERVAL END PINNED BY USE REPORTS
    // Source 13 reports six cycles before the end e and source 15 six cycles after it. Each source first gets enough
    // reports in the interval that one more or one less moves its next average, read back after the update.
    task pin_end(int e);
      int early = 3 + model.avg[K_USED][13] % 2;
      int late = 3 + model.avg[K_USED][15] % 2;
      bench_check(cycle < e - 60, $sformatf("interval end %0d pinned too late, in cycle %0d", e, cycle));
      for (int i = 0; i < early; i++) use_at(13, 0);
      for (int i = 0; i < late; i++) use_at(15, 0);
      use_at(13, e - 6, 1);
      use_at(15, e + 6, 1);
      fork
        read_pins(e + 100);
      join_none
    endtask

    task read_pins(int t);
      wait_until(t);
      axi_read_nb(A_AVERAGE + 12'h0d4);
      axi_read_nb(A_AVERAGE + 12'h0f4);
    endtask

    // AXI ACCESS TASKS
    task axi_write(logic [11:0] a, logic [31:0] d, logic [3:0] strb = 4'hf, int w_delay = 0);
      axi_op_t op;
      int mine;
      int t0 = cycle;
      op.addr = a;
      op.data = d;
      op.strb = strb;
      op.w_delay = w_delay;
      wr_q.push_back(op);
      mine = ++wr_issued;
      while (wr_done < mine && cycle < t0 + 400) @(tick);
      bench_check(wr_done >= mine, $sformatf("write to %h not answered", a));
    endtask

    task axi_read(logic [11:0] a, output logic [31:0] d);
      axi_op_t op;
      int mine;
      int t0 = cycle;
      op.addr = a;
      op.data = 0;
      op.strb = 0;
      op.w_delay = 0;
      rd_q.push_back(op);
      mine = ++rd_issued;
      while (rd_done < mine && cycle < t0 + 400) @(tick);
      bench_check(rd_done >= mine, $sformatf("read of %h not answered", a));
      d = rd_last;
    endtask

    function void axi_read_nb(logic [11:0] a);
      axi_op_t op;
      op.addr = a;
      op.data = 0;
      op.strb = 0;
      op.w_delay = 0;
      rd_q.push_back(op);
      rd_issued++;
    endfunction

    function void axi_write_nb(logic [11:0] a, logic [31:0] d, logic [3:0] strb = 4'hf);
      axi_op_t op;
      op.addr = a;
      op.data = d;
      op.strb = strb;
      op.w_delay = 0;
      wr_q.push_back(op);
      wr_issued++;
    endfunction

    // RESETS
    task bring_up();
      rst_n_next = 0;
      ctl_rst_n_next = 0;
      wait_cycles(12);
      rst_n_next = 1;
      ctl_rst_n_next = 1;
      while (!model.core_open && cycle - test_start < 60) @(tick);
      bench_check(model.core_open, "core did not open after power-on reset");
      wait_cycles(8);
    endtask

    // The assertion passes the synchronizer, so operations may still complete in its first cycles;
    // an operation left without its response when the domain is in reset is counted as lost.
    task ctl_reset_assert(int hold_ctl_cycles);
      ctl_rst_n_next = 0;
      while (cur.ctl_rst_n !== 1'b0) @(tick);
      wait_cycles(2 * hold_ctl_cycles);
      if (b_wait) begin
        b_wait = 0;
        wr_done++;
      end
      if (r_wait) begin
        r_wait = 0;
        rd_done++;
      end
    endtask

    task ctl_reset_release();
      ctl_rst_n_next = 1;
      while (cur.ctl_rst_n !== 1'b1) @(tick);
    endtask

    // DRAIN AND FINISH
    task drain(int limit);
      int t0 = cycle;
      traffic_off();
      pat_way = '{100, 0, 0};
      pat_msreq = '{100, 0, 0};
      pat_db = '{100, 0, 0};
      pat_fill = '{100, 0, 0};
      pat_wake = '{100, 0, 0};
      pat_thr = '{100, 0, 0};
      pat_b = '{100, 0, 0};
      pat_r = '{100, 0, 0};
      grant_hold.delete();
      done_hold.delete();
      ms_hold_all = 0;
      ms_hold.delete();
      ms_inject.delete();
      inj_given.delete();
      while (cycle < t0 + limit && !(offers_empty() && ms_reads.size() == 0 && !ms_shown && model.idle() && done_q.size() == 0 &&
                                     wr_q.size() == 0 && rd_q.size() == 0 && !b_wait && !r_wait))
        @(tick);
      wait_cycles(4);
      bench_check(model.idle() && ms_reads.size() == 0, $sformatf("traffic did not drain within %0d cycles", limit));
    endtask

    function void require(int points[$]);
      foreach (points[i])
        bench_check(model.covered[points[i]], $sformatf("case not reached: %s", cover_name(points[i])));
    endfunction

    function void finish_run();
      string areas = "";
      if (done) return;
      done = 1;
      model.done = 1;
      foreach (model.checks_by[k]) areas = {areas, $sformatf(" %s=%0d", k, model.checks_by[k])};
      $display("SUMMARY test=%s cycles=%0d checks=%0d bench_checks=%0d errors=%0d lines=%0d throttle_messages=%0d register_reads=%0d%s",
               test, cycle, model.checks, bench_checks, model.errors + bench_errors, model.released_lines, model.messages,
               model.reads, areas);
      $display("FIGURE cycles %0d", cycle);
      if (model.errors + bench_errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endfunction

    function int pct(int n, int window);
      return (n * 100 + window / 2) / window;
    endfunction

    // TEST: SUSTAINED WORKLOAD
    task test_workload();
      logic [45:0] filt[8];
      int t0;
      int t1;
      max_cycles = 4000;
      bring_up();
      ms_lat_min = 20;
      ms_lat_max = 20;
      quick_answers();

      // lines that the filter drops during the window
      foreach (filt[i]) begin
        filt[i] = fresh();
        ev_at(filt[i], 1, 0);
      end
      wait_offers(100);
      wait_cycles(6);

      // per four cycles: demand A allocates and merges three times; prefetch B admits, then A and B duplicate, then a filter drop
      t0 = cycle + 1;
      for (int k = 0; k < 150; k++) begin
        logic [45:0] a = fresh();
        logic [45:0] b = fresh();
        for (int i = 0; i < 4; i++) dmd_at(a, 0);
        pf_at(b, 2, 0);
        pf_at(a, 2, 0);
        pf_at(b, 2, 0);
        pf_at(filt[k % 8], 2, 0);
      end
      model.win_lo = t0 + 120;
      model.win_hi = t0 + 520;
      offer_lo = model.win_lo - 2;
      offer_hi = model.win_hi - 1;
      wait_offers(800);
      wait_until(model.win_hi + 40);
      $display("FIGURE lookup_rate_pct %0d", pct(model.fig_demand, 400));
      $display("FIGURE admit_rate_pct %0d", pct(model.fig_prefetch, 400));
      $display("FIGURE fill_rate_pct %0d", pct(model.fig_lines, 400));
      offer_lo = NEVER;

      // all-miss demands, every line with one waiter in slot 0
      model.fig_lines = 0;
      t1 = cycle + 1;
      for (int k = 0; k < 360; k++) dmd_at(fresh(), 0);
      model.win_lo = t1 + 120;
      model.win_hi = t1 + 320;
      wait_offers(800);
      wait_until(model.win_hi + 4);
      $display("FIGURE allmiss_fill_rate_pct %0d", pct(model.fig_lines, 200));
      model.win_lo = NEVER;

      // back-to-back lines against data-bank and grant stalls, outside the window
      pat_way = '{80, 0, 0};
      grant_max = 4;
      pat_db = '{50, cycle + 60, cycle + 100};
      pat_fill = '{80, 0, 0};
      pat_wake = '{80, 0, 0};
      for (int k = 0; k < 200; k++) begin
        logic [45:0] a = fresh();
        dmd_at(a, 0);
        dmd_at(a, 0);
        pf_at(fresh(), 3, 0);
      end
      wait_offers(1200);
      drain(800);
      require('{CV_DB_STALL, CV_MERGE_FOURTH, CV_FILTER_DROP, CV_DMD_RETRY_FULL});
    endtask

    // TEST: LOOKUP CASES
    task closed_line_case(logic [45:0] a);
      int b0 = NEVER;
      int e;
      while (model.entry_of(a) < 0) @(tick);
      wait_cycles(30);
      e = model.entry_of(a);
      ms_hold[a] = cycle + 2;
      while (b0 == NEVER) begin
        @(tick);
        if (cur.ms_fill_valid === 1'b1 && cur.ms_fill_ready === 1'b1 && cur.ms_fill_beat === 1'b0 && cur.ms_fill_id == e) b0 = cycle;
      end
      pat_db = '{100, b0 + 2, b0 + 9};
      pat_fill = '{100, b0 + 10, b0 + 16};
      pat_wake = '{100, b0 + 12, b0 + 19};
      for (int i = 1; i <= 40; i++) dmd_at(a, b0 + i);
      wait_offers(100);
      wait_cycles(10);
      ms_hold.delete(a);
    endtask

    // A prefetch line whose beats arrive with the data banks idle takes a demand in the cycle of beat 1, which merges
    // and clears the low-priority flag, or in the cycle after, which is retried. Each variant runs twice, so that the
    // late count of source 2 is even and its average shows a lost merge.
    task merge_on_bypass();
      for (int v = 0; v < 4; v++) begin
        logic [45:0] a = fresh();
        fq_line line;
        int t0 = cycle;
        int h;
        ms_hold[a] = NEVER;
        pf_at(a, 2, cycle + 1);
        while (!read_sent(a) && cycle < t0 + 40) @(tick);
        wait_cycles(ms_lat_max + 4);
        h = cycle + 2;
        ms_hold[a] = h;
        dmd_at(a, h + 1 + v / 2);
        line = model.ent[model.entry_of(a)];
        wait_cycles(40);
        bench_check(line.addr == a && line.b0 == h && line.b1 == h + 1,
                    $sformatf("beats of %h in %0d and %0d, planned for %0d and %0d", a, line.b0, line.b1, h, h + 1));
        ms_hold.delete(a);
      end
    endtask

    // Lines end in one cycle h while every other entry is held and RESERVE is the number of lines less two, so that
    // the demand and the prefetch looked up in h + 5 both allocate only if every line was released in h. Variant 0
    // ends line A (lines[0]) by its wake-up and B (lines[1]) by its install done, variant 1 ends A by a promotion held
    // on ms_req instead, and variant 2 adds C (lines[2]), ended by its wake-up. B comes last, so that the dones of the
    // others are not queued behind its own, and B has no waiters, so that its notice passes the held wake-ups.
    task release_together(int variant);
      int n = (variant == 2) ? 3 : 2;
      logic [45:0] lines[3];
      logic [45:0] fillers[$];
      fq_line ends[3];
      int t0 = cycle;
      int t;
      int h;
      axi_write(A_RESERVE, n - 2);
      foreach (lines[i]) begin
        lines[i] = fresh();
        ms_hold[lines[i]] = NEVER;
      end
      if (variant == 0) dmd_at(lines[0], 0);
      else pf_at(lines[0], 5, 0);
      pf_at(lines[1], 5, 0);
      if (variant == 2) dmd_at(lines[2], 0);
      for (int i = n; i < ENTRIES; i++) begin
        logic [45:0] filler = fresh();
        fillers.push_back(filler);
        ms_hold[filler] = NEVER;
        dmd_at(filler, 0);
      end
      while (ms_reads.size() < ENTRIES && cycle < t0 + 200) @(tick);
      bench_check(ms_reads.size() == ENTRIES && model.free_count(cycle) == 0,
                  $sformatf("%0d reads sent and %0d entries free before the common release", ms_reads.size(),
                            model.free_count(cycle)));
      for (int i = 0; i < n; i++) ends[i] = model.ent[model.entry_of(lines[i])];
      wait_cycles(ms_lat_max);

      // A first, then C, then B, each line's last transfer held until h
      t = cycle + 2;
      h = t + ((variant == 2) ? 64 : 50);
      ms_hold[lines[0]] = t + 4;
      if (variant == 0) pat_wake = '{100, t, h};
      else begin
        dmd_at(lines[0], t);
        pat_msreq = '{100, t + 1, h};
      end
      if (variant == 2) begin
        pat_wake = '{100, t + 20, h};
        ms_hold[lines[2]] = t + 24;
      end
      done_hold[lines[1]] = h;
      ms_hold[lines[1]] = h - 26;
      dmd_at(lines[0], h + 3);
      dmd_at(lines[0], h + 4);
      pf_at(lines[1], 5, h + 3);
      wait_until(h - 1);
      bench_check(done_q.size() == 1 && done_q[0].addr === lines[1], "install done of B not owed alone before the common release");
      if (variant == 0)
        bench_check(cur.tp_wake_valid === 1'b1 && cur.tp_wake_addr === lines[0], "wake-up of A not waiting before the common release");
      else
        bench_check(cur.ms_req_valid === 1'b1 && cur.ms_req_promote === 1'b1 && cur.ms_req_addr === lines[0],
                    "promotion of A not waiting before the common release");
      if (variant == 2)
        bench_check(cur.tp_wake_valid === 1'b1 && cur.tp_wake_addr === lines[2], "wake-up of C not waiting before the common release");
      wait_until(h + 4);
      for (int i = 0; i < n; i++)
        bench_check(ends[i].rel == h, $sformatf("line %0d of the common release released in %0d, planned for %0d", i, ends[i].rel, h));

      foreach (fillers[i]) ms_hold.delete(fillers[i]);
      foreach (lines[i]) ms_hold.delete(lines[i]);
      done_hold.delete(lines[1]);
      while (!model.idle() && cycle < h + 400) @(tick);
      axi_write(A_RESERVE, 4);
    endtask

    // Every entry in turn is the only free one and still holds its last line. Demands to that line in the cycles of
    // its two beats merge, one in the cycle after beat 1 is retried, and a beat 0 with the entry's id in that cycle is
    // an id error, because the read is no longer outstanding. After the release, a prefetch to the line is retried by a
    // RESERVE of 1, and a demand to it then takes the entry.
    task entry_sweep();
      logic [45:0] lines[ENTRIES];
      logic [31:0] d;
      int t0 = cycle;
      axi_write(A_RESERVE, 1);
      foreach (lines[i]) begin
        lines[i] = fresh();
        ms_hold[lines[i]] = NEVER;
        dmd_at(lines[i], 0);
      end
      while (ms_reads.size() < ENTRIES && cycle < t0 + 200) @(tick);
      wait_cycles(ms_lat_max);
      bench_check(model.free_count(cycle) == 0, "queue not filled before the entry sweep");
      foreach (lines[i]) begin
        fq_line line = model.ent[model.entry_of(lines[i])];
        fq_line again;
        int t = cycle + 2;
        ms_hold[lines[i]] = t;
        for (int k = 0; k <= 2; k++) dmd_at(lines[i], t + k);
        ms_inject.push_back(INJ_GIVEN_ID);
        inj_given.push_back(line.entry);
        inj_not_before = t + 2;
        while (line.rel == NEVER && cycle < t + 60) @(tick);
        ms_hold[lines[i]] = NEVER;
        pf_at(lines[i], 6, line.rel + 3);
        dmd_at(lines[i], line.rel + 5);
        while (model.ent[line.entry] == line && cycle < t + 80) @(tick);
        again = model.ent[line.entry];
        bench_check(line.b1 == t + 1 && line.waiters.size() == 3,
                    $sformatf("line %h of entry %0d: beat 1 in %0d, planned for %0d, and %0d waiters, expected 3", lines[i],
                              line.entry, line.b1, t + 1, line.waiters.size()));
        bench_check(again.addr == lines[i] && again.alloc_cycle == line.rel + 6,
                    $sformatf("entry %0d taken again by %h in %0d, expected by %h in %0d", line.entry, again.addr,
                              again.alloc_cycle, lines[i], line.rel + 6));
      end
      inj_not_before = 0;
      foreach (lines[i]) ms_hold.delete(lines[i]);
      while (!model.idle() && cycle < t0 + 1200) @(tick);
      axi_read(A_FILL_ERRORS, d);
      bench_check(d == {16'(inj_id), 16'(inj_order)} && inj_id == ENTRIES && inj_order == 0,
                  $sformatf("FILL_ERRORS %h after the entry sweep, %0d id errors injected, expected %0d", d, inj_id, ENTRIES));
      axi_write(A_RESERVE, 4);
    endtask

    // Every entry is released in turn, by ascending or descending entry number, and keeps its last line. The data banks
    // hold db_wr_ready low until the last beat 1, so every line after the first waits in the fill buffers. Between the
    // two beats of each line comes a beat 1 with the id of the line before, which is closed and still waiting, and the
    // first line takes the id of the last. Each is an order error. A demand in the cycle after each beat 1 is retried.
    // With RESERVE at 63, a prefetch to each of these lines is then retried, and never dropped as a duplicate of a free
    // entry.
    task stale_entries(bit descending);
      logic [45:0] lines[ENTRIES];
      fq_line ends[ENTRIES];
      int t0 = cycle;
      int t;
      foreach (lines[i]) lines[i] = fresh();
      foreach (lines[i]) begin
        ms_hold[lines[i]] = NEVER;
        dmd_at(lines[i], 0);
      end
      while (ms_reads.size() < ENTRIES && cycle < t0 + 200) @(tick);
      wait_cycles(ms_lat_max);
      bench_check(model.free_count(cycle) == 0, "queue not filled before the stale entries");

      // a line every third cycle, with a stray beat 1 and a demand
      t = cycle + 2;
      foreach (lines[i]) begin
        int e = model.entry_of(lines[i]);
        int k = descending ? ENTRIES - 1 - e : e;
        ends[k] = model.ent[e];
        ms_hold[lines[i]] = t + 3 * k;
      end
      foreach (ends[k]) begin
        ms_inject.push_back(INJ_BEAT1_GIVEN);
        inj_given.push_back(ends[(k + ENTRIES - 1) % ENTRIES].entry);
        dmd_at(ends[k].addr, t + 3 * k + 3);
      end
      pat_db = '{100, t, t + 3 * ENTRIES + 2};
      axi_write(A_RESERVE, 63);
      while (!model.idle() && cycle < t0 + 500) @(tick);
      foreach (ends[k])
        bench_check(ends[k].b1 == t + 3 * k + 2, $sformatf("beat 1 of entry %0d in %0d, planned for %0d", ends[k].entry,
                                                           ends[k].b1, t + 3 * k + 2));

      foreach (lines[i]) begin
        ms_hold.delete(lines[i]);
        pf_at(lines[i], 6, 0);
      end
      wait_offers(200);
      axi_write(A_RESERVE, 4);
    endtask

    // The release point h of line X is its install done, held back to a planned cycle. Demands to X transferred from
    // h - 4 to h + 3 are retried, and prefetches transferred in h - 1 and h are dropped as duplicates, the second
    // looked up in h + 4 behind a read-modify-write insertion of line Y reported in h. A demand transferred in h + 4
    // is looked up in h + 5 and allocates.
    task release_window();
      logic [45:0] x = fresh();
      logic [45:0] y = fresh();
      fq_line line;
      int t0 = cycle;
      int t;
      int h;
      ms_hold[x] = NEVER;
      dmd_at(x, 0);
      ev_at(y, 7, 0);
      wait_offers(40);
      while (!read_sent(x) && cycle < t0 + 40) @(tick);
      wait_cycles(ms_lat_max + 2);
      line = model.ent[model.entry_of(x)];
      t = cycle + 2;
      h = t + 30;
      ms_hold[x] = t;
      done_hold[x] = h;
      for (int k = -4; k <= 4; k++) dmd_at(x, h + k);
      pf_at(x, 7, h - 1);
      pf_at(x, 7, h);
      ev_at(y, 7, h);
      wait_until(h - 1);
      bench_check(done_q.size() == 1 && done_q[0].addr === x, "install done of X not owed alone before its planned cycle");
      wait_until(h + 12);
      bench_check(line.addr == x && line.rel == h && line.b1 == t + 1,
                  $sformatf("line %h: beat 1 in %0d and release point %0d, planned for %0d and %0d", x, line.b1, line.rel, t + 1, h));
      bench_check(model.entry_of(x) >= 0 && model.ent[model.entry_of(x)].alloc_cycle == h + 5,
                  $sformatf("demand to %h transferred in h + 4 not allocated in h + 5", x));
      ms_hold.delete(x);
      done_hold.delete(x);
      wait_cycles(60);
    endtask

    task test_lookup();
      logic [31:0] d;
      logic [45:0] a[16];
      int t;
      max_cycles = 5000;
      bring_up();
      ms_lat_min = 40;
      ms_lat_max = 40;
      foreach (a[i]) a[i] = fresh();

      t = cycle + 4;
      pf_at(a[0], 3, t);
      dmd_at(a[0], t + 1);
      dmd_at(a[1], t + 4);
      pf_at(a[1], 3, t + 4);
      pf_at(a[2], 4, t + 8);
      dmd_at(a[2], t + 10);
      dmd_at(a[3], t + 12);
      pf_at(a[3], 4, t + 13);
      for (int i = 0; i < 5; i++) dmd_at(a[4], t + 16 + i);
      pf_at(a[5], 5, t + 22);
      dmd_at(a[6], t + 23);
      pf_at(a[7], 5, t + 26);
      dmd_at(a[7], t + 27);
      wait_offers(100);
      wait_cycles(60);

      // closed entry and release, for a demand line and for an unpromoted prefetch line
      ms_hold[a[8]] = NEVER;
      dmd_at(a[8], cycle + 1);
      closed_line_case(a[8]);
      wait_cycles(60);
      ms_hold[a[9]] = NEVER;
      pf_at(a[9], 6, cycle + 1);
      closed_line_case(a[9]);
      wait_cycles(60);

      // releases gated by each of the install done and the wake-up
      ms_hold[a[10]] = NEVER;
      dmd_at(a[10], cycle + 1);
      dmd_at(a[10], cycle + 2);
      closed_line_case(a[10]);
      wait_cycles(60);

      merge_on_bypass();
      release_window();
      for (int v = 0; v < 3; v++) release_together(v);
      entry_sweep();
      stale_entries(0);
      stale_entries(1);
      drain(600);
      axi_read(A_FILL_ERRORS, d);
      bench_check(d == {16'(inj_id), 16'(inj_order)} && inj_order == 2 * ENTRIES,
                  $sformatf("FILL_ERRORS %h after the stale entries, %0d order errors injected, expected %0d", d, inj_order,
                            2 * ENTRIES));

      // an interval ended at once shows the counts of the merges above
      axi_write(A_INTERVAL, 256);
      wait_cycles(100);
      for (int src = 2; src <= 6; src++)
        for (int k = 0; k < 4; k++) axi_read(A_AVERAGE + 12'((src << 4) | (k << 2)), d);
      require('{CV_DUP_SAME_LOOKUP, CV_DUP_NEXT_LOOKUP, CV_MERGE_AFTER_ADMIT, CV_MERGE_FOURTH, CV_RETRY_FOUR_WAITERS,
                CV_MERGE_AT_BEAT1, CV_RETRY_CLOSED, CV_RETRY_AT_RELEASE, CV_ALLOC_AFTER_RELEASE, CV_TWO_ALLOCS,
                CV_PROMO_NOT_QUEUED, CV_DB_STALL, CV_NOTICE_STALL, CV_WAKE_STALL, CV_MERGE_AT_BEAT1_LOW,
                CV_RETRY_AFTER_BEAT1_LOW, CV_RELEASE_TWO, CV_RELEASE_THREE, CV_PROMO_HOLDS_RELEASE,
                CV_INTERVAL_AT_ONCE, CV_DMD_AT_DONE, CV_PF_AT_DONE, CV_RETRY_AT_H4, CV_DUP_AT_H4, CV_PF_LOOKUP_LATE,
                CV_NOTICE_PAST_WAKE});
    endtask

    // First every entry is allocated while ms_req_ready is low, and each id gets a beat 0 before its read is sent, the
    // presented one in the cycle of its transfer. Then entries of one parity keep their reads outstanding and the
    // others are released, so every id one bit away from an outstanding one has no read, and each id without a read
    // gets a beat 0. The lines of the other parity are then legal beats whose one-bit neighbours have no read. Order
    // errors are mixed in. Every line takes a merge between its two beats.
    task id_neighbours(int parity);
      logic [45:0] lines[ENTRIES];
      int ids = 0;
      int t0 = cycle;
      int open_at;
      pat_msreq = '{100, t0, NEVER};
      ms_gap_pct = 100;
      ms_gap_max = 2;
      gap_round++;
      fork
        merge_in_gaps(gap_round);
      join_none
      foreach (lines[i]) begin
        lines[i] = fresh();
        ms_hold[lines[i]] = NEVER;
        dmd_at(lines[i], 0);
      end
      wait_offers(200);
      while (model.free_count(cycle) > 0 && cycle < t0 + 200) @(tick);
      for (int id = 0; id < ENTRIES; id++) begin
        ms_inject.push_back(INJ_GIVEN_ID);
        inj_given.push_back(id);
      end
      while (ms_inject.size() > 0 && cycle < t0 + 300) @(tick);
      bench_check(cur.ms_req_valid === 1'b1 && ms_reads.size() == 0, "no read presented and held before the first id errors");
      open_at = cycle + 3;
      pat_msreq = '{100, t0, open_at};
      inj_not_before = open_at;
      ms_inject.push_back(INJ_GIVEN_ID);
      inj_given.push_back(cur.ms_req_id);
      while (ms_reads.size() < ENTRIES && cycle < t0 + 450) @(tick);
      inj_not_before = 0;
      bench_check(ms_reads.size() == ENTRIES, $sformatf("%0d reads outstanding with every entry held", ms_reads.size()));

      foreach (lines[i])
        if ($countones(model.entry_of(lines[i])) % 2 != parity) ms_hold[lines[i]] = cycle;
      while (ms_reads.size() > ENTRIES / 2 && cycle < t0 + 650) @(tick);
      for (int i = 0; i < 40; i++) ms_inject.push_back(INJ_BEAT1_FIRST);
      for (int id = 0; id < 64; id++)
        if (!outstanding(id)) begin
          ms_inject.push_back(INJ_GIVEN_ID);
          inj_given.push_back(id);
          ids++;
        end
      for (int i = ids; i < 100; i++) ms_inject.push_back(INJ_BAD_ID);
      for (int i = 0; i < 86; i++) ms_inject.push_back(INJ_BEAT1_FIRST);
      while (ms_inject.size() > 0 && cycle < t0 + 1000) @(tick);
      for (int i = 0; i < 24; i++) ms_inject.push_back((i % 2) ? INJ_BEAT1_OTHER : INJ_BEAT0_INSIDE);
      foreach (lines[i]) ms_hold.delete(lines[i]);
      while ((ms_inject.size() > 0 || !model.idle()) && cycle < t0 + 1200) @(tick);
      bench_check(ms_inject.size() == 0 && model.idle(), "fill error round did not finish");
      bench_check(ids == 64 - ENTRIES / 2, $sformatf("%0d ids without a read next to outstanding ones, expected %0d", ids,
                                                      64 - ENTRIES / 2));
      ms_gap_pct = 0;
      gap_round++;
    endtask

    // A demand to each line in the cycle after its beat 0, which is before its beat 1, and one in the cycle after its
    // beat 1, when the entry is closed
    int           gap_round = 0;

    task merge_in_gaps(int round);
      while (gap_round == round) begin
        @(tick);
        if (cur.ms_fill_valid === 1'b1 && cur.ms_fill_ready === 1'b1 && ms_kind == 0)
          foreach (ms_reads[i])
            if (ms_reads[i].id == ms_cur) dmd_at(ms_reads[i].addr, cycle + 1);
        if (cur.ms_fill_valid === 1'b1 && cur.ms_fill_ready === 1'b1 && ms_kind == 1)
          dmd_at(ms_line, cycle + 1);
      end
    endtask

    // Prefetch entries keep their reads queued while demand reads are sent ahead of them, and each prefetch entry gets
    // a beat 0, which is an id error. For the low half of the entries, sent demand lines hold them first and are freed
    // once the demand reads wait, so that the presented message is always a demand read.
    task ids_behind_demand_reads(bit low_half);
      logic [45:0] pf_lines[ENTRIES / 2];
      logic [45:0] dmd_lines[ENTRIES / 2];
      logic [45:0] fillers[ENTRIES / 2];
      int t0 = cycle;
      int sent;
      foreach (pf_lines[i]) begin
        pf_lines[i] = fresh();
        dmd_lines[i] = fresh();
        fillers[i] = fresh();
        ms_hold[pf_lines[i]] = NEVER;
        ms_hold[dmd_lines[i]] = NEVER;
      end
      axi_write(A_RESERVE, 0);
      if (low_half) begin
        foreach (fillers[i]) begin
          ms_hold[fillers[i]] = NEVER;
          dmd_at(fillers[i], 0);
        end
        while (ms_reads.size() < ENTRIES / 2 && cycle < t0 + 200) @(tick);
      end
      pat_msreq = '{100, cycle, NEVER};
      foreach (dmd_lines[i]) dmd_at(dmd_lines[i], 0);
      wait_offers(100);
      wait_cycles(4);
      if (low_half) begin
        foreach (fillers[i]) ms_hold[fillers[i]] = cycle;
        while (model.free_count(cycle) < ENTRIES / 2 && cycle < t0 + 400) @(tick);
      end
      foreach (pf_lines[i]) pf_at(pf_lines[i], 1, 0);
      wait_offers(100);
      while (model.free_count(cycle) > 0 && cycle < t0 + 500) @(tick);
      bench_check(model.free_count(cycle) == 0, "entries left free before the id errors behind demand reads");
      pat_msreq = '{50, 0, 0};
      sent = ms_reads.size();
      foreach (pf_lines[i]) begin
        int e = model.entry_of(pf_lines[i]);
        if (e >= 0 && !outstanding(e) && !(cur.ms_req_valid === 1'b1 && cur.ms_req_id == e)) begin
          ms_inject.push_back(INJ_GIVEN_ID);
          inj_given.push_back(e);
          inj_planned++;
        end
      end
      while (ms_inject.size() > 0 && cycle < t0 + 600) @(tick);
      bench_check(ms_reads.size() < sent + ENTRIES / 2 - 1, "demand reads ran out before the id errors behind them");
      pat_msreq = '{100, 0, 0};
      foreach (pf_lines[i]) begin
        ms_hold.delete(pf_lines[i]);
        ms_hold.delete(dmd_lines[i]);
        ms_hold.delete(fillers[i]);
      end
      while (!model.idle() && cycle < t0 + 900) @(tick);
      axi_write(A_RESERVE, 4);
    endtask

    // The grant of line A is held back for 60 cycles while lines B, C and D fill behind it, and the way request of B
    // is also held on its link for a while. No line is written before the grant of A, the lines are written in order,
    // each with the way granted to it, and demands to A in the meantime are retried.
    task grant_held();
      logic [45:0] lines[4];
      fq_line ends[4];
      int t0 = cycle;
      int t;
      int g;
      foreach (lines[i]) begin
        lines[i] = fresh();
        ms_hold[lines[i]] = NEVER;
        dmd_at(lines[i], 0);
      end
      wait_offers(40);
      while (ms_reads.size() < 4 && cycle < t0 + 60) @(tick);
      wait_cycles(ms_lat_max + 2);
      foreach (lines[i]) ends[i] = model.ent[model.entry_of(lines[i])];
      t = cycle + 2;
      g = t + 60;
      foreach (lines[i]) ms_hold[lines[i]] = t + 2 * i;
      grant_hold[lines[0]] = g;
      pat_way = '{100, t + 4, t + 30};
      for (int i = 2; i < 50; i += 3) dmd_at(lines[0], t + i);
      while (cycle < g) begin
        @(tick);
        bench_check(cur.db_wr_valid !== 1'b1, "data-bank write while the grant of the first line is held");
      end
      wait_cycles(40);
      for (int i = 0; i < 4; i++)
        bench_check(ends[i].addr == lines[i] && ends[i].grant_at >= g && ends[i].db_xfer > g &&
                    (i == 0 || ends[i].db_xfer > ends[i - 1].db_xfer),
                    $sformatf("line %0d of the held grant: granted in %0d, written in %0d, first grant planned for %0d", i,
                              ends[i].grant_at, ends[i].db_xfer, g));
      foreach (lines[i]) ms_hold.delete(lines[i]);
      grant_hold.delete(lines[0]);
      pat_way = '{85, 0, 0};
      while (!model.idle() && cycle < g + 200) @(tick);
    endtask

    // Entries m, m + 4, m + 8 and so on are the only free ones, so every new line writes waiter slot 0 in macro m.
    // Eight new lines and four third waiters (slot 2 of entries m + 2, m + 6, ...) write macro m in twelve consecutive
    // lookups, the merges first when merges_first is set, while entries m + 3, m + 7, ... with two waiters each, slot 1
    // in macro m, complete every second cycle. Their install dones are held until the burst is over, so that no other
    // entry comes free. The lines of entries m, m + 4, ... measure the delay from beat 1 to the first wake-up, and skew
    // moves the completions against the burst. Every requester must be woken exactly once, which the model checks.
    task waiter_alloc_burst(int m, int skew, bit merges_first);
      logic [45:0] lines[ENTRIES];
      logic [45:0] fresh_lines[ENTRIES / 4];
      logic [45:0] ends3[$];
      fq_line ends3_lines[$];
      logic [45:0] merges2[$];
      fq_line probe;
      int t0 = cycle;
      int t;
      int lat;
      int n = 0;
      int in_burst = 0;
      quick_answers();
      foreach (lines[i]) begin
        lines[i] = fresh();
        ms_hold[lines[i]] = NEVER;
        dmd_at(lines[i], 0);
      end
      wait_offers(100);
      while (model.free_count(cycle) > 0 && cycle < t0 + 150) @(tick);
      bench_check(model.free_count(cycle) == 0, "queue not filled before the waiter allocation burst");
      foreach (lines[i]) begin
        int e = model.entry_of(lines[i]);
        if (((e - m) & 3) == 3) begin
          ends3.push_back(lines[i]);
          ends3_lines.push_back(model.ent[e]);
        end
        if (((e - m) & 3) == 2 && merges2.size() < 4) merges2.push_back(lines[i]);
      end
      foreach (ends3[i]) dmd_at(ends3[i], 0);
      foreach (merges2[i]) dmd_at(merges2[i], 0);
      wait_offers(100);
      while (ms_reads.size() < ENTRIES && cycle < t0 + 300) @(tick);
      wait_cycles(ms_lat_max + 2);

      // lines of entries m, m + 4, ... return out of order, highest entry first
      for (int e = ENTRIES - 4 + m; e >= 0; e -= 4)
        foreach (lines[i])
          if (model.entry_of(lines[i]) == e) begin
            if (n == 0) probe = model.ent[e];
            ms_hold[lines[i]] = cycle + 2 + 2 * n++;
          end
      while (model.free_count(cycle) < ENTRIES / 4 && cycle < t0 + 500) @(tick);
      wait_cycles(2);
      for (int e = 0; e < ENTRIES; e++)
        bench_check(model.inflight(model.ent[e], cycle) == (((e - m) & 3) != 0),
                    $sformatf("entry %0d %s before the waiter allocation burst", e, (((e - m) & 3) == 0) ? "in flight" : "free"));
      lat = probe.wake_first - probe.b1;
      bench_check(lat > 0 && lat < 20, $sformatf("first wake-up %0d cycles after beat 1 of entry %0d", lat, probe.entry));

      // the burst, with the first slot-1 read of the completions planned for its first lookup
      t = cycle + 40;
      if (merges_first) foreach (merges2[i]) dmd_at(merges2[i], t + i);
      foreach (fresh_lines[i]) begin
        fresh_lines[i] = fresh();
        ms_hold[fresh_lines[i]] = NEVER;
        dmd_at(fresh_lines[i], t + (merges_first ? 4 : 0) + i);
      end
      if (!merges_first) foreach (merges2[i]) dmd_at(merges2[i], t + ENTRIES / 4 + i);
      foreach (ends3[i]) begin
        ms_hold[ends3[i]] = t - lat + skew + 2 * i;
        done_hold[ends3[i]] = t + 16;
      end
      wait_until(t + 30);
      for (int i = 0; i < ENTRIES / 4; i++) begin
        int e = model.entry_of(fresh_lines[i]);
        bench_check(e >= 0 && ((e - m) & 3) == 0, $sformatf("new line %0d of the burst in entry %0d", i, e));
      end
      // The block may hold the completions back while the writes go on, so only the beats are held to the plan.
      foreach (ends3_lines[i]) begin
        bench_check(ends3_lines[i].b1 == t - lat + skew + 2 * i + 1,
                    $sformatf("beat 1 of entry %0d in %0d, planned for %0d", ends3_lines[i].entry, ends3_lines[i].b1,
                              t - lat + skew + 2 * i + 1));
        if (ends3_lines[i].wake_first > t && ends3_lines[i].wake_first <= t + ENTRIES / 4 + 4) in_burst++;
      end
      $display("NOTE waiter allocation burst in macro %0d, skew %0d%s: %0d of %0d completions woke during its lookups", m, skew,
               merges_first ? ", merges first" : "", in_burst, ends3_lines.size());
      foreach (lines[i]) ms_hold.delete(lines[i]);
      foreach (fresh_lines[i]) ms_hold.delete(fresh_lines[i]);
      done_hold.delete();
      while (!model.idle() && cycle < t + 300) @(tick);
      bench_check(model.idle(), "lines of the waiter allocation burst not all released");
      random_answers();
    endtask

    // TEST: COMPLETION ORDER AND FILL ERRORS
    task test_completion();
      logic [31:0] d;
      int kinds[$] = '{INJ_BEAT1_FIRST, INJ_BAD_ID, INJ_BEAT0_INSIDE, INJ_BEAT1_OTHER, INJ_DONE_AGAIN};
      max_cycles = 7000;
      bring_up();
      ms_lat_min = 8;
      ms_lat_max = 40;
      ms_any_order = 1;
      ms_gap_pct = 30;
      ms_gap_max = 3;
      gen_dmd = 70;
      gen_pf = 40;
      gen_use = 5;
      gen_ev = 3;
      gen_pool = 40;
      pat_way = '{60, 0, 0};
      grant_max = 6;
      done_max = 6;
      pat_msreq = '{80, 0, 0};
      pat_db = '{60, 0, 0};
      pat_fill = '{50, 0, 0};
      pat_wake = '{50, 0, 0};
      wait_cycles(400);
      pat_db = '{70, cycle + 10, cycle + 50};
      wait_cycles(200);
      pat_wake = '{70, cycle + 10, cycle + 50};
      wait_cycles(200);
      pat_fill = '{70, cycle + 10, cycle + 50};
      wait_cycles(200);
      for (int r = 0; r < 2; r++)
        foreach (kinds[i]) begin
          ms_inject.push_back(kinds[i]);
          wait_cycles(60);
        end
      wait_cycles(100);
      drain(1000);
      traffic_off();
      ms_any_order = 0;
      ms_gap_pct = 0;
      pat_msreq = '{100, 0, 0};
      pat_db = '{100, 0, 0};
      pat_fill = '{100, 0, 0};
      pat_wake = '{100, 0, 0};
      id_neighbours(0);
      id_neighbours(1);
      ids_behind_demand_reads(1);
      ids_behind_demand_reads(0);
      axi_read(A_FILL_ERRORS, d);
      bench_check(d[15:0] == inj_order && d[31:16] == inj_id,
                  $sformatf("FILL_ERRORS %h after %0d order and %0d id errors injected", d, inj_order, inj_id));
      bench_check(inj_order == 6 + 2 * 150 && inj_id == 4 + 2 * (ENTRIES + 1 + 100) + inj_planned && inj_planned == ENTRIES,
                  $sformatf("injected %0d order and %0d id errors, planned %0d and %0d", inj_order, inj_id, 6 + 2 * 150,
                            4 + 2 * (ENTRIES + 1 + 100) + inj_planned));
      grant_held();
      for (int m = 0; m < 4; m++) begin
        waiter_alloc_burst(m, 0, 0);
        waiter_alloc_burst(m, -3, 1);
      end
      require('{CV_ERR_BEAT1_FIRST, CV_ERR_ID, CV_ERR_BEAT0_IN_LINE, CV_ERR_BEAT1_WRONG_ID, CV_DB_STALL, CV_NOTICE_STALL,
                CV_WAKE_STALL, CV_WAY_STALL, CV_GRANT_HELD});
    endtask

    // Twelve prefetch reads are sent and their fills held. With ms_req_ready low, a demand merges into each, and into
    // a thirteenth prefetch whose read is presented but not sent, so that thirteen promotions wait together between a
    // demand read and a prefetch read. Beat 0 of two lines cancels their promotions before the link opens.
    task promotions_together();
      logic [45:0] b[13];
      int queued = 0;
      int t;
      foreach (b[i]) begin
        b[i] = fresh();
        ms_hold[b[i]] = NEVER;
      end
      for (int i = 0; i < 12; i++) pf_at(b[i], 13, cycle + 1 + i);
      wait_cycles(30);
      t = cycle + 2;
      pat_msreq = '{100, t, t + 40};
      pf_at(b[12], 13, t);
      for (int i = 0; i < 13; i++) dmd_at(b[i], t + 6 + i);
      dmd_at(fresh(), t + 20);
      pf_at(fresh(), 13, t + 21);
      ms_hold[b[3]] = t + 24;
      ms_hold[b[8]] = t + 28;
      wait_offers(100);
      wait_until(t + 38);
      for (int e = 0; e < ENTRIES; e++)
        if (model.ent[e] != null && model.ent[e].promo == PR_QUEUED) queued++;
      bench_check(queued == 11, $sformatf("%0d promotions waiting when ms_req_ready rises, expected 11", queued));
      wait_until(t + 60);
      foreach (b[i]) ms_hold.delete(b[i]);
      wait_cycles(60);
    endtask

    // Every entry in turn holds a prefetch read that is presented but not sent when a demand merges into it, so each
    // entry queues and sends a promotion. Earlier lines stay in flight with RESERVE at 0, so the next prefetch takes
    // another entry.
    task promotion_every_entry();
      logic [45:0] lines[ENTRIES];
      axi_write(A_RESERVE, 0);
      pat_msreq = '{100, cycle, NEVER};
      foreach (lines[i]) begin
        int t = cycle;
        lines[i] = fresh();
        ms_hold[lines[i]] = NEVER;
        pf_at(lines[i], 14, cycle + 1);
        while (!(cur.ms_req_valid === 1'b1 && cur.ms_req_addr === lines[i]) && cycle < t + 20) @(tick);
        bench_check(cur.ms_req_valid === 1'b1 && cur.ms_req_addr === lines[i], "prefetch read not presented");
        dmd_at(lines[i], cycle + 1);
        wait_cycles(4);
        pat_msreq = '{100, cycle + 3, NEVER};
        wait_cycles(4);
      end
      pat_msreq = '{100, 0, 0};
      foreach (lines[i]) ms_hold.delete(lines[i]);
      wait_cycles(150);
      axi_write(A_RESERVE, 4);
    endtask

    // TEST: PROMOTIONS
    task test_promote();
      logic [45:0] a[20];
      logic [45:0] b[20];
      int t;
      int x;
      max_cycles = 4000;
      bring_up();
      ms_lat_min = 30;
      ms_lat_max = 30;
      foreach (a[i]) a[i] = fresh();

      // a promotion before the read is presented moves the read to the demand class
      t = cycle + 4;
      pat_msreq = '{100, t, t + 30};
      dmd_at(a[0], t);
      pf_at(a[1], 7, t + 1);
      dmd_at(a[1], t + 6);
      dmd_at(a[2], t + 8);
      pf_at(a[3], 7, t + 9);
      wait_offers(100);
      wait_cycles(80);

      // demand read, promotion and prefetch read waiting together
      ms_hold[a[4]] = NEVER;
      pf_at(a[4], 8, cycle + 1);
      wait_cycles(12);
      t = cycle + 2;
      pat_msreq = '{100, t, t + 40};
      pf_at(a[5], 8, t);
      pf_at(a[6], 8, t + 1);
      dmd_at(a[4], t + 3);
      dmd_at(a[7], t + 5);
      wait_offers(100);
      wait_until(t + 60);
      ms_hold.delete(a[4]);
      wait_cycles(60);

      // a queued promotion is cancelled by beat 0 while ms_req_ready is held low
      ms_hold[a[8]] = NEVER;
      pf_at(a[8], 9, cycle + 1);
      wait_cycles(45);
      t = cycle + 2;
      pat_msreq = '{100, t, t + 60};
      dmd_at(a[9], t);
      dmd_at(a[8], t + 4);
      ms_hold[a[8]] = t + 10;
      wait_offers(100);
      wait_until(t + 100);

      // a presented promotion holds the release of its entry, with beat 0 four cycles after the merge and in the
      // last cycle that lets the promotion be sent
      foreach (a[i])
        if (i == 10 || i == 15) begin
          fq_line line;
          int b0;
          ms_hold[a[i]] = NEVER;
          pf_at(a[i], 10, cycle + 1);
          wait_cycles(45);
          line = model.ent[model.entry_of(a[i])];
          t = cycle + 2;
          b0 = t + ((i == 10) ? 6 : 2);
          dmd_at(a[i], t);
          pat_msreq = '{100, t + 1, t + 40};
          ms_hold[a[i]] = b0;
          for (int j = 8; j < 52; j++) dmd_at(a[i], t + j);
          wait_offers(120);
          wait_cycles(60);
          bench_check(line.addr == a[i] && line.b0 == b0 && line.promo == PR_SENT && line.promo_xfer == t + 40,
                      $sformatf("line %h: beat 0 in %0d, promotion state %0d sent in %0d, planned beat 0 in %0d and sent in %0d",
                                a[i], line.b0, line.promo, line.promo_xfer, b0, t + 40));
        end

      // promotion against the first beat: queued and cancelled in one cycle, sent at beat 0 + 1, not queued
      for (int k = 0; k < 3; k++) begin
        logic [45:0] b = a[11 + k];
        ms_hold[b] = NEVER;
        pf_at(b, 11, cycle + 1);
        wait_cycles(45);
        x = cycle;
        dmd_at(b, x + ((k == 0) ? 2 : (k == 1) ? 1 : 4));
        ms_hold[b] = x + 3;
        wait_cycles(60);
      end

      // several merges into one prefetch entry send one promotion
      ms_hold[a[14]] = NEVER;
      pf_at(a[14], 12, cycle + 1);
      wait_cycles(12);
      for (int i = 0; i < 3; i++) dmd_at(a[14], cycle + 1 + 2 * i);
      wait_cycles(20);
      ms_hold.delete(a[14]);
      wait_cycles(40);

      // promotions queued together, twice, the second time above twelve entries held by demand lines
      promotions_together();
      for (int i = 0; i < ENTRIES - 20; i++) begin
        b[i] = fresh();
        ms_hold[b[i]] = NEVER;
        dmd_at(b[i], 0);
      end
      wait_offers(60);
      promotions_together();
      for (int i = 0; i < ENTRIES - 20; i++) ms_hold.delete(b[i]);
      wait_cycles(80);
      promotion_every_entry();
      drain(600);
      require('{CV_PROMO_CLASS_MOVE, CV_PROMO_SENT, CV_PROMO_CANCELLED, CV_PROMO_HOLDS_RELEASE, CV_PROMO_NOT_QUEUED,
                CV_CLASS_CHOICE3, CV_RETRY_AT_RELEASE, CV_ALLOC_AFTER_RELEASE});
    endtask

    // TEST: CORE RESET ALONE
    task test_core_reset();
      logic [31:0] d;
      logic [45:0] x;
      int e1;
      int r;
      max_cycles = 3000;
      bring_up();
      axi_write(A_INTERVAL, 256);
      axi_write(A_RESERVE, 6);
      ms_lat_min = 60;
      ms_lat_max = 90;
      ms_any_order = 1;
      gen_dmd = 40;
      gen_pf = 60;
      gen_ev = 5;
      gen_use = 5;
      gen_src_max = 3;
      pat_way = '{70, 0, 0};
      pat_msreq = '{90, 0, 0};
      pat_db = '{80, 0, 0};
      pat_fill = '{80, 0, 0};
      pat_wake = '{80, 0, 0};
      x = fresh();
      ev_at(x, 2, 0);
      ms_inject.push_back(INJ_BAD_ID);

      // a throttle message is held on the link into the core reset
      e1 = model.ival_end;
      r = e1 + 120;
      pat_thr = '{100, e1 - 10, r + 6};
      wait_until(e1 + 80);
      axi_read(A_FILL_ERRORS, d);

      // grants and dones slowed down so that some are owed at the reset
      wait_until(r - 24);
      grant_min = 24;
      grant_max = 32;
      done_min = 24;
      done_max = 32;
      wait_until(r);
      bench_check(grant_q.size() > 0 && done_q.size() > 0, "no grant or no install done owed at the core reset");
      bench_check(ms_reads.size() > 0, "no read outstanding at the core reset");
      bench_check(cur.thr_valid === 1'b1, "no throttle message presented at the core reset");
      rst_n_next = 0;
      random_answers();
      axi_read_nb(A_STATUS);
      wait_cycles(24);
      axi_read(A_STATUS, d);
      bench_check(d[1:0] == 2'b01, $sformatf("STATUS %h in the core reset, expected in reset and not open", d));
      axi_read_nb(A_STATUS);

      // offers held across the reset are taken in the first cycle each ready rises
      traffic_off();
      clear_offers(1);
      dmd_at(fresh(), 0);
      pf_at(x, 1, 0);
      ev_at(fresh(), 1, 0);
      use_at(1, 0);
      rst_n_next = 1;
      wait_cycles(20);
      axi_read(A_STATUS, d);
      bench_check(!model.core_open && ms_reads.size() > 0, "the core opened before STATUS was read with reads outstanding");
      bench_check(d[1:0] == 2'b00, $sformatf("STATUS %h after the core reset with ms_idle low, expected out of reset and not open", d));
      while (!model.core_open && cycle < r + 400) @(tick);
      bench_check(model.core_open, "core did not open after the reset");
      axi_read(A_FILL_ERRORS, d);
      axi_read(A_STATUS, d);
      axi_read(A_INTERVAL, d);
      gen_dmd = 40;
      gen_pf = 60;
      gen_ev = 5;
      gen_use = 5;
      wait_until(model.ival_end + 100);
      axi_read(A_LEVELS_LOW, d);
      axi_read(A_AVERAGE + 12'h010, d);
      drain(600);
      reset_mid_line();
      drain(400);
      release_into_reset();
      drain(400);
      require('{CV_FILL_BEFORE_OPEN, CV_OPEN_FIRST_DEMAND, CV_OPEN_FIRST_PREFETCH, CV_FIRST_EVICT, CV_FIRST_USE,
                CV_THR_OVER_CORE_RESET, CV_RESET_MID_LINE, CV_BEAT1_BEFORE_OPEN, CV_WAY_AT_RESET, CV_DONE_AT_RESET,
                CV_GRANT_IGNORED, CV_DONE_IGNORED});
    endtask

    // A core reset falls between the two beats of A while the read of B is also outstanding. Beat 1 of A is presented
    // in reset and waits, the beats of B follow once the core is out of reset, and ms_idle rises after the last of
    // them. The beats are dropped without an error count, and a demand to A then allocates in the first open cycle.
    // Grants and install dones that nothing is owed come in while the beats are dropped. The new line of A then gets
    // its grant and its done late, so that a pulse kept from before would show in its write or its release.
    task reset_mid_line();
      logic [31:0] d;
      logic [45:0] a = fresh();
      logic [45:0] b = fresh();
      int t0 = cycle;
      int t;
      ms_lat_min = 10;
      ms_lat_max = 10;
      ms_hold[a] = NEVER;
      ms_hold[b] = NEVER;
      pf_at(a, 1, cycle + 1);
      pf_at(b, 1, cycle + 2);
      while (!(read_sent(a) && read_sent(b)) && cycle < t0 + 80) @(tick);
      wait_cycles(14);
      t = cycle + 2;
      ms_hold[a] = t;
      ms_beat1_at = t + 12;
      wait_until(t + 1);
      rst_n_next = 0;
      wait_cycles(24);
      bench_check(ms_shown && ms_kind == 1 && ms_reads.size() == 2, "beat 1 of A not waiting in the core reset");
      dmd_at(a, 0);
      ms_hold[b] = cycle + 6;
      spur_from = cycle + 4;
      spur_grants = 3;
      spur_dones = 3;
      rst_n_next = 1;
      while (!model.core_open && cycle < t + 200) @(tick);
      bench_check(model.core_open && ms_reads.size() == 0, "core not open after the reset between two beats");
      wait_cycles(3);
      bench_check(model.entry_of(a) >= 0 && model.ent[model.entry_of(a)].alloc_cycle == model.open_cycle + 1,
                  "demand to A not allocated in the lookup after the first open cycle");
      bench_check(spur_grants == 0 && spur_dones == 0, "grants or dones with none owed not all sent before the core opened");
      spur_from = NEVER;
      grant_hold[a] = cycle + 30;
      done_hold[a] = cycle + 45;
      for (int i = 1; i <= 60; i++) dmd_at(a, cycle + i);
      ms_beat1_at = 0;
      ms_hold.delete(a);
      ms_hold.delete(b);
      wait_offers(80);
      grant_hold.delete(a);
      done_hold.delete(a);
      axi_read(A_FILL_ERRORS, d);
    endtask

    // The last wake-up of line X, whose install done is already in, is taken in the cycle after rst_n falls. The block
    // enters its reset only two cycles after the input, so that wake-up still releases X, and the release must not
    // come out of the reset. Prefetches with their fills held then stop at RESERVE free entries, as after any reset.
    task release_into_reset();
      logic [45:0] x = fresh();
      fq_line line;
      int t0 = cycle;
      int r;
      ms_lat_min = 10;
      ms_lat_max = 10;
      pat_wake = '{100, cycle, NEVER};
      dmd_at(x, cycle + 1);
      while (model.entry_of(x) < 0 && cycle < t0 + 20) @(tick);
      if (model.entry_of(x) >= 0) line = model.ent[model.entry_of(x)];
      while (!(line != null && line.done_at != NEVER && cur.tp_wake_valid === 1'b1 && cur.tp_wake_addr === x) &&
             cycle < t0 + 100) @(tick);
      bench_check(line != null && line.done_at != NEVER && cur.tp_wake_valid === 1'b1,
                  "wake-up of X not waiting with its install done in before the core reset");
      r = cycle + 1;
      rst_n_next = 0;
      pat_wake = '{100, cycle, r + 1};
      wait_until(r + 1);
      if (cur.tp_wake_valid === 1'b1 && cur.tp_wake_ready === 1'b1) $display("NOTE wake-up of X taken in the cycle after rst_n fell");
      else $display("NOTE wake-up of X not taken in the cycle after rst_n fell");
      wait_cycles(20);
      traffic_off();
      clear_offers(1);
      rst_n_next = 1;
      while (!model.core_open && cycle < r + 100) @(tick);
      bench_check(model.core_open, "core did not open after the reset behind a wake-up");

      ms_hold_all = 1;
      ms_budget = 0;
      for (int i = 0; i < ENTRIES + 8; i++) pf_at(fresh(), 3, 0);
      wait_offers(150);
      wait_cycles(6);
      bench_check(model.free_count(cycle) == model.res_cur,
                  $sformatf("%0d entries free after the prefetches behind the reset, expected RESERVE (%0d)",
                            model.free_count(cycle), model.res_cur));
      ms_hold_all = 0;
    endtask

    // Source 3 is stepped up to level 4 and the control domain alone is reset, which leaves a level message pending
    // for every source. After a second control reset the throttle link is held past the first interval end, in which
    // source 5 steps up, so that its pending message carries level 3. The model checks the order, the levels and the
    // time limit of the messages.
    task reset_messages();
      logic [31:0] d;
      int e;
      int sent;
      quick_answers();
      for (int k = 0; k < 4 && model.level[3] < 4; k++) begin
        wait_until(model.ival_start + 10);
        e = model.ival_end;
        plan_clear();
        bench_check(plan_cell(3, 0, 0), "no plan to step source 3 up");
        run_plan(e - 24);
        wait_until(e + 80);
      end
      axi_read(A_LEVELS_LOW, d);
      bench_check(d[14:12] == 3'd4, $sformatf("source 3 at level %0d before the control reset, expected 4", d[14:12]));
      sent = model.messages;
      ctl_reset_assert(4);
      ctl_reset_release();
      wait_cycles(2 * 24);
      bench_check(model.messages == sent + SOURCES, $sformatf("%0d level messages after the control reset, expected 16",
                                                              model.messages - sent));

      // throttle link held across the first interval end
      sent = model.messages;
      ctl_reset_assert(4);
      pat_thr = '{100, cycle, NEVER};
      ctl_reset_release();
      axi_write(A_INTERVAL, 256);
      while (model.ival_start == NEVER) @(tick);
      wait_until(model.ival_start + 10);
      e = model.ival_end;
      plan_clear();
      bench_check(plan_cell(5, 0, 0), "no plan to step source 5 up");
      run_plan(e - 24);
      wait_until(e + 80);
      pat_thr = '{100, 0, 0};
      wait_cycles(2 * 24);
      bench_check(model.messages == sent + SOURCES, $sformatf("%0d level messages after the held link opened, expected 16",
                                                              model.messages - sent));
      axi_read(A_LEVELS_LOW, d);
      bench_check(d[22:20] == 3'd3, $sformatf("source 5 at level %0d, expected 3", d[22:20]));
    endtask

    // TEST: CONTROL RESET ALONE
    task test_ctl_reset();
      logic [31:0] d;
      int ends_before[3] = '{1, 2, 1};
      max_cycles = 5000;
      bring_up();
      axi_write(A_INTERVAL, 256);
      ms_lat_min = 20;
      ms_lat_max = 40;
      ms_any_order = 1;
      gen_dmd = 40;
      gen_pf = 60;
      gen_ev = 5;
      gen_use = 8;
      gen_src_max = 5;
      pat_msreq = '{90, 0, 0};
      pat_db = '{80, 0, 0};
      pat_fill = '{80, 0, 0};
      pat_wake = '{80, 0, 0};
      for (int r = 0; r < 3; r++) begin
        int e;
        int rel;
        while (model.icount < ends_before[r]) @(tick);
        e = model.last_end;
        pat_thr = '{100, e - 10, e + 200};
        axi_write(A_RESERVE, 8 + r);
        if (r == 1) axi_write(A_CONTROL, 2);
        wait_until(e + 90);
        bench_check(cur.thr_valid === 1'b1, "no throttle message presented at the control reset");
        rel = cycle + 20;
        hold_lo = rel - 14;
        hold_hi = rel + 24;
        ctl_reset_assert(5);
        axi_write_nb(A_INTERVAL, 256);
        axi_read_nb(A_RESERVE);
        wait_cycles(4);
        ctl_reset_release();
        wait_cycles(40);
        axi_read(A_LEVELS_LOW, d);
        axi_read(A_LEVELS_HIGH, d);
        axi_read(A_CONTROL, d);
        axi_read(A_AVERAGE + 12'h014, d);
        axi_read(A_STATUS, d);
        pat_thr = '{70, 0, 0};
      end
      while (model.icount < 1) @(tick);
      wait_cycles(100);
      axi_read(A_LEVELS_LOW, d);
      drain(600);
      reset_messages();
      drain(400);
      require('{CV_THR_CUT_BY_RESET, CV_AXI_FIRST_WRITE, CV_AXI_FIRST_READ, CV_RESET_MESSAGES, CV_RESET_MSG_MOVED});
    endtask

    // Five core input links
    localparam int EDGE_PORTS = 5;

    function void edge_sample(output bit valid[EDGE_PORTS], output bit ready[EDGE_PORTS]);
      valid = '{cur.tp_dmd_valid === 1'b1, cur.tp_pf_valid === 1'b1, cur.tp_evict_valid === 1'b1, cur.tp_use_valid === 1'b1,
                cur.ms_fill_valid === 1'b1};
      ready = '{cur.tp_dmd_ready !== 1'b0, cur.tp_pf_ready !== 1'b0, cur.tp_evict_ready !== 1'b0, cur.tp_use_ready !== 1'b0,
                cur.ms_fill_ready !== 1'b0};
    endfunction

    // rst_n falls in cycle f, and the core logic is in reset from f + 2, behind the two synchronizer flops. A demand,
    // a prefetch, an eviction report, two use reports and a fill beat are offered from f + 2 with ms_idle high, and
    // held through the reset. Every ready must be low from f + 2, so that each offer is taken only after the reset
    // and handled as in normal operation: the demand and the prefetch are answered, the evicted line hits the filter,
    // the use reports show in the average of source 3, and the beat, which has no read, counts as an id error.
    task core_reset_edge();
      logic [31:0] d;
      logic [45:0] demand = fresh();
      logic [45:0] evicted = fresh();
      string names[EDGE_PORTS] = '{"tp_dmd", "tp_pf", "tp_evict", "tp_use", "ms_fill"};
      int taken[EDGE_PORTS];
      string early = "";
      string never = "";
      int f = cycle + 1;
      int r = f + 8;
      bench_check(ms_reads.size() == 0, "a read is outstanding before the core reset edge");
      foreach (taken[i]) taken[i] = NEVER;
      rst_n_next = 0;
      dmd_at(demand, f + 2);
      pf_at(fresh(), 1, f + 2, 1);
      ev_at(evicted, 2, f + 2, 1);
      use_at(3, f + 2, 1);
      use_at(3, f + 2, 1);
      ms_inject.push_back(INJ_GIVEN_ID);
      inj_given.push_back(5);
      inj_not_before = f + 2;

      while (cycle < r + 12) begin
        bit valid[EDGE_PORTS];
        bit ready[EDGE_PORTS];
        string missing = "";
        string high = "";
        @(tick);
        if (cycle == r - 1) rst_n_next = 1;
        edge_sample(valid, ready);
        if (cycle == f) bench_check(cur.rst_n === 1'b0, "rst_n not low in its planned cycle");
        for (int i = 0; i < EDGE_PORTS; i++) begin
          if (cycle == f + 2 && !valid[i]) missing = {missing, " ", names[i]};
          if (cycle >= f + 2 && cycle <= r + 2 && ready[i]) high = {high, " ", names[i]};
          if (valid[i] && ready[i] && taken[i] == NEVER) taken[i] = cycle;
        end
        bench_check(missing == "", {"not offered in f + 2:", missing});
        bench_check(high == "", $sformatf("readies high in f + %0d, with the core logic in reset from f + 2 to f + %0d:%s",
                                          cycle - f, r + 1 - f, high));
      end
      inj_not_before = 0;
      for (int i = 0; i < EDGE_PORTS; i++)
        if (taken[i] == NEVER) never = {never, " ", names[i]};
        else if (taken[i] < r + 3) early = {early, $sformatf(" %s in f + %0d", names[i], taken[i] - f)};
      bench_check(early == "", {"offers taken before the core left reset:", early});
      bench_check(never == "", {"offers not taken after the core reset:", never});

      // each offer handled after the reset
      axi_write(A_INTERVAL, 256);
      pf_at(evicted, 2, 0);
      wait_offers(40);
      wait_until(model.ival_end + 100);
      axi_read(A_AVERAGE + 12'h034, d);
      bench_check(d == 1, $sformatf("used average of source 3 is %0d after two use reports, expected 1", d));
      axi_read(A_FILL_ERRORS, d);
      bench_check(d == 32'h0001_0000, $sformatf("FILL_ERRORS %h after the beat offered at the core reset, expected one id error", d));
      drain(400);
    endtask

    // ctl_rst_n falls in ctl_clk cycle F, and the control logic is in reset from F + 2. A write is offered from F + 1
    // and a read from F + 2, with bready and rready high. No ready may be high in either clk cycle of F + 2, and each
    // access must be taken after the reset and answered.
    task ctl_reset_edge();
      logic [31:0] d;
      int fall;
      int rise;
      int write_taken = NEVER;
      int write_done = NEVER;
      int read_taken = NEVER;
      int read_done = NEVER;
      int t0;

      ctl_reset_assert(0);
      fall = cur.ctl_cycle;
      wait_cycles(1);
      axi_write_nb(A_RESERVE, 9);
      wait_cycles(1);
      bench_check(cur.ctl_cycle == fall + 1 && cur.axi_awvalid === 1'b1 && cur.axi_wvalid === 1'b1,
                  "write not offered in F + 1");
      wait_cycles(1);
      axi_read_nb(A_ID);
      for (int k = 0; k < 2; k++) begin
        string high = "";
        wait_cycles(1);
        bench_check(cur.ctl_cycle == fall + 2 && cur.axi_arvalid === 1'b1 && cur.axi_awvalid === 1'b1 &&
                    cur.axi_wvalid === 1'b1 && cur.axi_rready === 1'b1 && cur.axi_bready === 1'b1,
                    $sformatf("read and write not both offered in clk cycle %0d of F + 2", k));
        if (cur.axi_awready !== 1'b0) high = {high, " axi_awready"};
        if (cur.axi_wready !== 1'b0) high = {high, " axi_wready"};
        if (cur.axi_arready !== 1'b0) high = {high, " axi_arready"};
        bench_check(high == "", $sformatf("readies high in clk cycle %0d of F + 2:%s", k, high));
      end

      // ctl_reset_assert writes off an access taken in F + 2 as lost, after the checks above have reported it.
      ctl_reset_assert(4);
      ctl_reset_release();
      rise = cur.ctl_cycle;
      t0 = cycle;
      while ((write_done == NEVER || read_done == NEVER) && cycle < t0 + 60) begin
        @(tick);
        if (cur.axi_awvalid === 1'b1 && cur.axi_awready === 1'b1 && write_taken == NEVER) write_taken = cur.ctl_cycle;
        if (cur.axi_arvalid === 1'b1 && cur.axi_arready === 1'b1 && read_taken == NEVER) read_taken = cur.ctl_cycle;
        if (cur.axi_bvalid === 1'b1 && cur.axi_bready === 1'b1 && write_taken < cur.ctl_cycle) write_done = cur.ctl_cycle;
        if (cur.axi_rvalid === 1'b1 && cur.axi_rready === 1'b1 && read_taken < cur.ctl_cycle) read_done = cur.ctl_cycle;
      end
      bench_check(write_taken != NEVER && write_taken >= rise + 3 && write_done != NEVER,
                  "write offered from F + 1 not taken and answered after the reset");
      bench_check(read_taken != NEVER && read_taken >= rise + 3 && read_done != NEVER,
                  "read offered in F + 2 not taken and answered after the reset");
      axi_read(A_RESERVE, d);
      bench_check(d == 9, $sformatf("RESERVE %0d after the write offered at the control reset, expected 9", d));
      axi_write(A_RESERVE, 4);
    endtask

    // TEST: TRANSFERS AT THE EDGE OF EACH RESET
    task test_reset_edge();
      max_cycles = 3000;
      bring_up();
      quick_answers();
      core_reset_edge();
      ctl_reset_edge();
      drain(400);
      require('{CV_OPEN_FIRST_DEMAND, CV_OPEN_FIRST_PREFETCH, CV_FIRST_EVICT, CV_FIRST_USE, CV_ERR_ID, CV_FILTER_DROP,
                CV_AXI_FIRST_WRITE, CV_AXI_FIRST_READ, CV_RESET_MESSAGES});
    endtask

    // Every word of both banks takes an insertion while empty, so each one is a plain write, then answers a lookup of
    // its line; a few read-modify-write insertions follow. All of it falls in one interval of 1000 cycles. Line w
    // takes word w of bank 0 and word w ^ m of bank 1, and m and the bit offsets change with every sweep.
    logic [45:0]  sweep_last = '0;

    task filter_sweep(int life);
      logic [45:0] lines[256];
      logic [4:0] k = 5'(7 * life + 3);
      logic [7:0] m = 8'(89 * life + 165);
      int e = model.ival_end;
      for (int w = 0; w < 256; w++) begin
        logic [7:0] word = w[7:0];
        logic [12:0] h0 = {word, word[6:2] ^ k};
        lines[w] = line_for(h0, match_parity(h0, {word ^ m, word[4:0] ^ ~k}));
        ev_at(lines[w], 6, 0);
      end
      wait_filter_offers(700);
      for (int w = 0; w < 256; w++) pf_at(lines[w], 6, 0);
      wait_filter_offers(400);
      for (int i = 0; i < 12; i++) ev_at(fresh(), 6, 0);
      wait_filter_offers(60);
      bench_check(model.ival_end == e, "filter sweep did not fit in its interval");
      sweep_last = lines[$urandom_range(255)];
    endtask

    // Four interval ends meet filter traffic: insertions every second cycle, at even and then odd offsets, and a
    // prefetch offered every cycle, from five cycles before the end to five after. The insertions go to words that are
    // empty in both generations and the prefetches are duplicates of held demand lines, so no outcome or timing depends
    // on the generation they meet. After each end, the line inserted two intervals before must miss and the line of
    // the interval before must hit.
    task swap_against_traffic();
      logic [45:0] lines[$];
      logic [45:0] held[4];
      clean_words0.delete();
      clean_words1.delete();
      model.loose_src = 9;
      foreach (held[j]) begin
        held[j] = fresh();
        ms_hold[held[j]] = NEVER;
        dmd_at(held[j], cycle + 1 + j);
      end
      for (int k = 0; k < 5; k++) begin
        int e;
        wait_until(model.ival_end + 10);
        if (k >= 2) pf_at(lines[k - 2], 2, cycle + 1);
        if (k >= 1) pf_at(lines[k - 1], 2, cycle + 2);
        lines.push_back(clean_line());
        ev_at(lines[k], 2, cycle + 4);
        wait_offers(40);
        if (k == 4) break;
        e = model.ival_end;
        for (int j = 0; j < 6; j++) ev_at(clean_line(), 9, e - 5 + (k % 2) + 2 * j, 1);
        for (int j = 0; j < 11; j++) pf_at(held[j % 4], 8, e - 5 + j, 1);
        wait_until(e - 7);
        model.loose_end = 1;
        wait_until(e + 12);
        model.loose_end = 0;
      end
      foreach (held[j]) ms_hold.delete(held[j]);
    endtask

    // TEST: POLLUTION FILTER
    task test_filter();
      logic [45:0] x1, x2, y1, w1, w2, v1, v2;
      int t;
      int e;
      max_cycles = 12000;
      bring_up();
      axi_write(A_INTERVAL, 256);
      ms_lat_min = 10;
      ms_lat_max = 20;

      // empty after reset
      for (int i = 0; i < 4; i++) pf_at(fresh(), 1, 0);
      wait_offers(40);

      // insertion against lookup by acceptance cycle
      x1 = fresh();
      x2 = fresh();
      t = clear_time(cycle + 4, 40, 20);
      ev_at(x1, 2, t);
      pf_at(x1, 2, t);
      pf_at(x2, 2, t + 8);
      ev_at(x2, 2, t + 9);
      wait_offers(60);
      wait_cycles(40);

      // plain and read-modify-write insertions with prefetches waiting behind them
      y1 = fresh();
      t = clear_time(cycle + 4, 60, 20);
      ev_at(y1, 3, t);
      ev_at(y1 ^ 46'h1, 3, t);
      ev_at(y1 ^ 46'h2, 3, t);
      ev_at(fresh(), 3, t);
      for (int i = 0; i < 10; i++) pf_at(fresh(), 3, t + i);
      pf_at(y1 ^ 46'h1, 3, t + 10);
      pf_at(line_for(hash0(x1), hash1(x1)), 3, t + 11);
      wait_offers(80);
      wait_cycles(10);

      // a duplicate wins over a filter hit
      t = clear_time(cycle + 4, 40, 20);
      dmd_at(x1, t);
      pf_at(x1, 3, t + 1);
      wait_offers(40);

      // the bit of x1 in one bank alone is no hit
      t = clear_time(cycle + 4, 40, 20);
      pf_at(line_for(hash0(x1), clear_index(1, hash0(x1))), 3, t);
      pf_at(line_for(clear_index(0, hash1(x1)), hash1(x1)), 3, t + 1);
      wait_offers(40);

      // generation swap: a line hits for one more interval, then expires; the probes seven cycles before and six
      // after each end pin the swap to the interval length
      w1 = fresh();
      t = clear_time(cycle + 4, 40, 20);
      ev_at(w1, 4, t);
      pf_at(w1, 4, t + 4);
      wait_offers(40);
      e = model.ival_end;
      pf_at(w1, 4, e - 7, 1);
      pf_at(w1, 4, e + 6, 1);
      wait_until(e + 20);
      do w2 = fresh();
      while (^hash0(w2) != ^hash0(w1));
      ev_at(w2, 4, cycle + 1);
      wait_offers(40);

      // bank 0 of one generation and bank 1 of the other are no hit
      pf_at(line_for(hash0(w1), hash1(w2)), 4, cycle + 2);
      pf_at(line_for(hash0(w2), hash1(w1)), 4, cycle + 3);
      wait_offers(40);
      e = model.ival_end;
      pf_at(w1, 4, e - 7, 1);
      pf_at(w1, 4, e + 6, 1);
      wait_until(e + 20);
      pf_at(w2, 4, cycle + 2);
      wait_offers(40);
      wait_cycles(30);

      // filter disabled: hits are admitted, insertions go on
      v1 = fresh();
      v2 = fresh();
      t = clear_time(cycle + 4, 80, 20);
      ev_at(v1, 5, t);
      pf_at(v1, 5, t + 4);
      wait_offers(40);
      wait_cycles(30);
      axi_write(A_CONTROL, 2);
      pf_at(v1, 5, clear_time(cycle + 2, 30, 20));
      ev_at(v2, 5, clear_time(cycle + 2, 30, 20));
      wait_offers(60);
      wait_cycles(30);
      axi_write(A_CONTROL, 3);
      pf_at(v2, 5, clear_time(cycle + 2, 30, 20));
      wait_offers(60);

      // swaps against traffic, then two more ends to clear both generations of its lines
      swap_against_traffic();
      wait_until(model.ival_end + 10);
      wait_until(model.ival_end + 10);

      // every word of each generation twice, and the line of each sweep expiring at the second end after it
      axi_write(A_INTERVAL, 1000);
      for (int life = 0; life < 4; life++) begin
        logic [45:0] old = sweep_last;
        wait_until(model.ival_end + 10);
        e = model.ival_end;
        pin_end(e);
        filter_sweep(life);
        if (life > 0) begin
          pf_at(old, 4, e - 7, 1);
          pf_at(old, 4, e + 6, 1);
        end
      end
      wait_until(model.ival_end + 110);
      drain(600);
      require('{CV_FILTER_DROP, CV_INSERT_PLAIN, CV_INSERT_RMW, CV_PF_WAITS_INSERT, CV_FILTER_OFF_ADMIT,
                CV_EVICT_SAME_CYCLE, CV_EVICT_AFTER_PF, CV_OLD_GEN_HIT, CV_GEN_EXPIRED, CV_DUP_BEATS_FILTER,
                CV_BANK0_ALONE, CV_BANK1_ALONE, CV_CROSS_GEN});
    endtask

    // TEST: FULL QUEUE AND THE DEMAND RESERVE
    task test_full_queue();
      logic [31:0] d;
      logic [45:0] q, q2, r;
      int first_rel;
      int t;
      max_cycles = 3000;
      bring_up();
      quick_answers();
      ms_lat_min = 5;
      ms_lat_max = 5;
      ms_hold_all = 1;

      // prefetches alone stop at RESERVE free entries
      for (int i = 0; i < 70; i++) pf_at(fresh(), 3, 0);
      wait_offers(120);
      wait_cycles(6);
      bench_check(model.free_count(cycle) == 4, $sformatf("%0d entries free after the prefetch burst, expected 4", model.free_count(cycle)));

      // demands take the reserve while a prefetch is offered every cycle
      t = cycle + 1;
      q = fresh();
      q2 = fresh();
      for (int i = 0; i < 60; i++) pf_at((i == 19) ? q : (i == 29) ? q2 : fresh(), 3, t + i);
      for (int i = 0; i < 4; i++) dmd_at(fresh(), t + 2 + i);
      dmd_at(q, t + 20);
      dmd_at(q2, t + 29);
      wait_offers(120);

      // a demand replayed every cycle takes the first entry released, five cycles after the release point
      r = fresh();
      t = cycle + 1;
      for (int i = 0; i < 150; i++) begin
        dmd_at(r, t + i);
        pf_at(fresh(), 3, t + i);
      end
      wait_cycles(20);
      first_rel = model.released_lines;
      ms_budget = 1;
      while (model.released_lines == first_rel && cycle < t + 140) @(tick);
      first_rel = model.last_release;
      while (model.entry_of(r) < 0 && cycle < t + 150) @(tick);
      bench_check(model.entry_of(r) >= 0 && model.ent[model.entry_of(r)].alloc_cycle == first_rel + 5,
                  $sformatf("replayed demand allocated in %0d after the release point %0d; the bound is the release + 5",
                            (model.entry_of(r) >= 0) ? model.ent[model.entry_of(r)].alloc_cycle : -1, first_rel));
      clear_offers(0);
      wait_cycles(4);

      // a larger reserve, then none
      axi_write(A_RESERVE, 10);
      ms_hold_all = 0;
      ms_lat_min = 30;
      ms_lat_max = 30;
      for (int i = 0; i < 120; i++) pf_at(fresh(), 4, 0);
      wait_offers(400);
      axi_write(A_RESERVE, 0);
      ms_hold_all = 1;
      ms_budget = 0;
      for (int i = 0; i < 70; i++) pf_at(fresh(), 4, 0);
      wait_offers(200);
      wait_cycles(10);
      bench_check(model.free_count(cycle) == 0, "prefetches did not fill the queue with RESERVE 0");
      dmd_at(fresh(), cycle + 1);
      wait_offers(20);

      // one entry freed: the demand takes it, and the prefetch of the same lookup and the next demand are retried
      first_rel = model.released_lines;
      ms_budget = 1;
      t = cycle;
      while (model.released_lines == first_rel && cycle < t + 100) @(tick);
      wait_cycles(6);
      bench_check(model.free_count(cycle) == 1, $sformatf("%0d entries free after one release, expected 1", model.free_count(cycle)));
      t = cycle + 2;
      pf_at(fresh(), 4, t);
      dmd_at(fresh(), t + 1);
      dmd_at(fresh(), t + 2);
      wait_offers(20);
      axi_write(A_RESERVE, 4);
      drain(800);
      require('{CV_RESERVE_RETRY, CV_DMD_IN_RESERVE, CV_DMD_RETRY_FULL, CV_DUP_OF_RETRIED, CV_PF_ON_OWN_AFTER_RETRY,
                CV_ALLOC_AFTER_RELEASE, CV_PF_RETRY_BY_DEMAND});
    endtask

    // A prefetch to a new line is transferred in t and a demand to another new line in t + 1, so both are looked up
    // in t + 2 while held lines keep some entries in flight. The prefetch is admitted only if the free entries, less
    // the one the demand takes, number more than RESERVE. The cases sit on both sides of that bound and at RESERVE 63,
    // the largest value of the field, which must stop every admission.
    task reserve_pair(int reserve, int held, bit with_demand);
      logic [45:0] fillers[$];
      logic [45:0] a = fresh();
      logic [45:0] b = fresh();
      int room = ENTRIES - held - (with_demand ? 1 : 0);
      int outcome = (room > reserve) ? P_ADMIT : P_RETRY;
      int t0 = cycle;
      int t;
      axi_write(A_RESERVE, reserve);
      for (int i = 0; i < held; i++) begin
        fillers.push_back(fresh());
        ms_hold[fillers[i]] = NEVER;
        dmd_at(fillers[i], 0);
      end
      wait_offers(100);
      while (model.free_count(cycle) > ENTRIES - held && cycle < t0 + 150) @(tick);
      bench_check(model.free_count(cycle) == ENTRIES - held,
                  $sformatf("%0d entries free before the pair, expected %0d", model.free_count(cycle), ENTRIES - held));

      ms_hold[a] = NEVER;
      ms_hold[b] = NEVER;
      t = cycle + 2;
      pf_at(a, 1, t);
      if (with_demand) dmd_at(b, t + 1);
      wait_until(t);
      bench_check(cur.tp_pf_valid === 1'b1 && cur.tp_pf_ready === 1'b1 && cur.tp_pf_addr === a,
                  "prefetch of the pair not transferred in its planned cycle");
      wait_until(t + 1);
      if (with_demand)
        bench_check(cur.tp_dmd_valid === 1'b1 && cur.tp_dmd_ready === 1'b1 && cur.tp_dmd_addr === b,
                    "demand of the pair not transferred in its planned cycle");
      wait_until(t + 3);
      if (with_demand)
        bench_check(cur.tp_drsp_valid === 1'b1 && cur.tp_drsp_outcome === 2'(D_ALLOC),
                    $sformatf("demand of the pair answered valid %b outcome %0d, expected an allocation", cur.tp_drsp_valid,
                              cur.tp_drsp_outcome));
      bench_check(cur.tp_prsp_valid === 1'b1 && cur.tp_prsp_outcome === 2'(outcome),
                  $sformatf("RESERVE %0d, %0d held, demand %0d: prefetch answered valid %b outcome %0d, expected %0d", reserve,
                            held, with_demand, cur.tp_prsp_valid, cur.tp_prsp_outcome, outcome));

      foreach (fillers[i]) ms_hold.delete(fillers[i]);
      ms_hold.delete(a);
      ms_hold.delete(b);
      while (!model.idle() && cycle < t + 300) @(tick);
      bench_check(model.idle(), "lines of the pair not all released");
    endtask

    // TEST: RESERVE BESIDE A DEMAND ALLOCATION
    task test_reserve_wrap();
      max_cycles = 4000;
      bring_up();
      quick_answers();
      reserve_pair(63, 0, 1);
      reserve_pair(62, 0, 1);
      reserve_pair(31, 0, 1);
      reserve_pair(30, 0, 1);
      reserve_pair(63, 0, 0);
      reserve_pair(63, 12, 1);
      reserve_pair(63, 30, 1);
      reserve_pair(63, ENTRIES - 1, 1);
      reserve_pair(0, ENTRIES - 2, 1);
      reserve_pair(0, ENTRIES - 1, 1);
      axi_write(A_RESERVE, 4);
      drain(400);
      require('{CV_PF_RETRY_BY_DEMAND, CV_TWO_ALLOCS, CV_RESERVE_RETRY, CV_DMD_IN_RESERVE});
    endtask

    // TEST: THROTTLING
    int plan_i[SOURCES];
    int plan_u[SOURCES];
    int plan_l[SOURCES];
    int plan_e[SOURCES];

    // Counts that put source s into Table 2 cell (acc, col) at the next interval end, given its averages now
    int           plan_steps = 9;
    int           plan_sizes[4] = '{6, 8, 12, 16};
    int           plan_choices = 4;
    int           plan_pace = 2;

    function void plan_clear();
      for (int s = 0; s < SOURCES; s++) begin
        plan_i[s] = 0;
        plan_u[s] = 0;
        plan_l[s] = 0;
        plan_e[s] = 0;
      end
    endfunction

    // Search bounds are members so that the search stays a loop in the compiled bench.
    function bit plan_cell(int s, int acc, int col);
      for (int a = 0; a < plan_choices; a++)
        for (int l = 0; l < plan_steps; l++)
          for (int u = l; u <= l + 3 * plan_steps; u++)
            for (int e = 0; e < plan_steps; e++) begin
              int i = plan_sizes[a];
              int ai = (model.avg[0][s] + i) >> 1;
              int au = (model.avg[1][s] + u) >> 1;
              int al = (model.avg[2][s] + l) >> 1;
              int ae = (model.avg[3][s] + e) >> 1;
              int ca, cc;
              bit late, pol;
              if (l > i) continue;
              if (au * 1024 >= model.r_acc_high * ai) ca = 0;
              else if (au * 1024 < model.r_acc_low * ai) ca = 2;
              else ca = 1;
              late = (au > 0) && (al * 1024 >= model.r_late * au);
              pol = ae * 1024 >= model.r_poll * ai;
              cc = late ? (pol ? 1 : 0) : (pol ? 3 : 2);
              if (ca == acc && cc == col) begin
                plan_i[s] = i;
                plan_u[s] = u;
                plan_l[s] = l;
                plan_e[s] = e;
                return 1;
              end
            end
      return 0;
    endfunction

    // Offers for one interval: use reports and evictions back to back, prefetches paced to the fill rate so that none
    // is retried, and a demand merging into each planned late prefetch as soon as it is admitted
    task run_plan(int stop);
      logic [45:0] late_lines[$];
      offer_t o;
      int t0 = cycle + 1;
      int n = 0;
      o.req = 0;
      o.near_end = 0;
      for (int s = 0; s < SOURCES; s++) begin
        for (int j = 0; j < plan_i[s]; j++) begin
          o.addr = fresh();
          o.src = s;
          o.at = t0 + plan_pace * n;
          n++;
          pf_q.push_back(o);
          if (j < plan_l[s]) late_lines.push_back(o.addr);
        end
        for (int j = 0; j < plan_u[s] - plan_l[s]; j++) use_at(s, 0);
        for (int j = 0; j < plan_e[s]; j++) ev_at(fresh(), s, 0);
      end
      while (cycle < stop && (late_lines.size() > 0 || !offers_empty())) begin
        @(tick);
        foreach (late_lines[i])
          if (model.entry_of(late_lines[i]) >= 0) begin
            dmd_at(late_lines[i], 0);
            late_lines.delete(i);
            break;
          end
      end
      bench_check(late_lines.size() == 0 && offers_empty(), $sformatf("throttle plan did not fit in its interval (%0d merges, %0d prefetches, %0d uses, %0d evictions left)",
                                                                  late_lines.size(), pf_q.size(), use_q.size(), ev_q.size()));
    endtask

    task read_results(int t, int k);
      wait_until(t);
      axi_read_nb(A_LEVELS_LOW);
      axi_read_nb(A_LEVELS_HIGH);
      for (int i = 0; i < 6; i++) axi_read_nb(A_AVERAGE + 12'((((k * 6 + i) % 16) << 4) | ((i % 4) << 2)));
      axi_read_nb(A_AVERAGE + 12'h0e4);
      axi_read_nb(A_AVERAGE + 12'h0f4);
      axi_read_nb(A_STATUS);
    endtask

    task test_throttle();
      logic [31:0] d;
      int e;
      max_cycles = 10000;
      bring_up();
      quick_answers();
      axi_write(A_INTERVAL, 256);
      ms_lat_min = 30;
      ms_lat_max = 30;
      for (int k = 1; k <= 9; k++) begin
        int start = model.ival_start;
        bit after_update = (k >= 4 && k <= 6);
        e = model.ival_end;
        if (k > 1)
          fork
            read_results(start + 90, k);
          join_none
        wait_until(start + (after_update ? 84 : 10));
        if (k == 4) axi_write(A_CONTROL, 1);
        if (k == 5) begin
          axi_write(A_CONTROL, 3);
          axi_write(A_LATENESS, 0);
        end
        if (k == 6) axi_write(A_LATENESS, 102);
        plan_clear();
        case (k)
          1, 2, 8: begin
            for (int s = 0; s < 12; s++) bench_check(plan_cell(s, s / 4, s % 4), $sformatf("no plan for source %0d", s));
            plan_u[12] = 4;
            plan_e[12] = 2;
          end
          3: begin
            for (int s = 0; s < 4; s++) void'(plan_cell(s, 0, 0));
            for (int s = 4; s < 12; s++) void'(plan_cell(s, 2, 3));
          end
          4: for (int s = 0; s < 8; s++) void'(plan_cell(s, s / 4, s % 4));
          5: begin
            for (int s = 0; s < 4; s++) void'(plan_cell(s, 0, 0));
            plan_i[14] = 8;
            plan_e[14] = 1;
          end
          6: for (int s = 0; s < 8; s++) void'(plan_cell(s, 0, 0));
          7: for (int s = 0; s < 8; s++) void'(plan_cell(s, 2, 3));
          default: ;
        endcase
        if (k == 6) pat_thr = '{100, e - 20, e + 256 + 80};
        if (k == 8) pat_thr = '{40, 0, 0};
        run_plan(e - 24);

        // The average of source 15 shows an event six cycles before the end, that of source 14 one six cycles after it.
        if (k == 2) begin
          for (int i = 0; i < 3; i++) begin
            use_at(15, 0);
            use_at(14, 0);
          end
          use_at(15, e - 6, 1);
          use_at(14, e + 6, 1);
        end
        wait_until(e);
      end
      wait_cycles(120);

      // two intervals of large counts in alternating bit patterns, with the filter off so that no planned prefetch is
      // dropped; every average and both level registers are read after each update
      axi_write(A_CONTROL, 2);
      wait_until(model.ival_end + 10);
      axi_write(A_INTERVAL, 2400);
      plan_pace = 3;
      for (int k = 0; k < 2; k++) begin
        e = model.ival_end;
        for (int s = 0; s < SOURCES; s++) begin
          plan_i[s] = k ? 42 : 21;
          plan_l[s] = k ? 10 : 5;
          plan_u[s] = k ? 42 : 85;
          plan_e[s] = k ? 10 : 21;
        end
        run_plan(e - 24);
        wait_until(e + 90);
        for (int a = 12'h100; a < 12'h200; a += 4) axi_read_nb(a[11:0]);
        axi_read_nb(A_LEVELS_LOW);
        axi_read_nb(A_LEVELS_HIGH);
      end
      plan_pace = 2;
      wait_cycles(400);

      // a control reset after the levels have moved returns every level to 2
      ctl_reset_assert(4);
      ctl_reset_release();
      wait_cycles(20);
      axi_read(A_LEVELS_LOW, d);
      axi_read(A_LEVELS_HIGH, d);
      axi_read(A_AVERAGE + 12'h0f0, d);
      axi_write(A_CONTROL, 3);
      drain(600);
      require('{CV_TABLE + 0, CV_TABLE + 1, CV_TABLE + 2, CV_TABLE + 3, CV_TABLE + 4, CV_TABLE + 5, CV_TABLE + 6,
                CV_TABLE + 7, CV_TABLE + 8, CV_TABLE + 9, CV_TABLE + 10, CV_TABLE + 11, CV_ZERO_ISSUED, CV_ZERO_USED,
                CV_SAT_HIGH, CV_SAT_LOW, CV_THROTTLE_OFF, CV_LEVEL_AGAIN, CV_THR_STALL});
    endtask

    // TEST: REGISTERS
    task test_registers();
      logic [31:0] d;
      logic [11:0] unused[6] = '{12'h02c, 12'h030, 12'h0fc, 12'h200, 12'h7fc, 12'hffc};
      logic [11:0] ro[7] = '{A_ID, A_STATUS, A_FILL_ERRORS, A_LEVELS_LOW, A_LEVELS_HIGH, A_AVERAGE, 12'h1fc};
      int lengths[3] = '{300, 467, 1500};
      max_cycles = 6000;
      bring_up();

      // reset values
      for (int a = 0; a <= 12'h028; a += 4) axi_read(a[11:0], d);
      for (int a = 12'h100; a < 12'h200; a += 4) axi_read(a[11:0], d);
      foreach (unused[i]) axi_read(unused[i], d);

      // full and partial writes
      axi_write(A_CONTROL, 0);
      axi_read(A_CONTROL, d);
      axi_write(A_CONTROL, 32'hffff_ffff);
      axi_read(A_CONTROL, d);
      axi_write(A_INTERVAL, 32'h1234);
      axi_write(A_INTERVAL, 32'h00ab, 4'b0001);
      axi_read(A_INTERVAL, d);
      axi_write(A_INTERVAL, 32'h0000, 4'b0010);
      axi_read(A_INTERVAL, d);
      axi_write(A_INTERVAL, 32'h0000_00ff);
      axi_read(A_INTERVAL, d);
      axi_write(A_INTERVAL, 32'hffff_ffff);
      axi_read(A_INTERVAL, d);
      axi_write(A_RESERVE, 32'hffff_ffff);
      axi_read(A_RESERVE, d);
      axi_write(A_RESERVE, 32'h0000_0005, 4'b0000);
      axi_read(A_RESERVE, d);
      axi_write(A_RESERVE, 32'h0000_0004);
      axi_write(A_ACCURACY, 32'hffff_ffff);
      axi_write(A_ACCURACY, 32'h0055_0000, 4'b0100);
      axi_read(A_ACCURACY, d);
      axi_write(A_ACCURACY, 32'h0300_019a, 4'b1001);
      axi_read(A_ACCURACY, d);
      axi_write(A_LATENESS, 32'hffff_ffff);
      axi_read(A_LATENESS, d);
      axi_write(A_LATENESS, 32'h0000_0366);
      axi_write(A_POLLUTION, 32'h1234_5678, 4'b0010);
      axi_read(A_POLLUTION, d);

      // read-only and unused addresses
      foreach (ro[i]) begin
        axi_write(ro[i], 32'hdead_beef);
        bench_check(wr_last_resp == 2'b10, $sformatf("write to read-only %h answered %0d", ro[i], wr_last_resp));
        axi_read(ro[i], d);
      end
      foreach (unused[i]) begin
        axi_write(unused[i], 32'h1);
        bench_check(wr_last_resp == 2'b10, $sformatf("write to unused %h answered %0d", unused[i], wr_last_resp));
      end

      // address bits 1:0 ignored
      axi_read(12'h005, d);
      axi_read(12'h007, d);
      axi_write(12'h00e, 32'h7);
      axi_read(A_RESERVE, d);
      bench_check(d == 7, $sformatf("RESERVE %h after a write to 0x00e", d));

      // data before address, a write held by a pending response, a read held by rready
      axi_write(A_LATENESS, 32'h0000_0066, 4'hf, 3);
      axi_overlap = 1;
      pat_b = '{100, cycle + 2, cycle + 40};
      axi_write_nb(A_POLLUTION, 32'h0000_0100);
      axi_write_nb(A_RESERVE, 32'h0000_0004);
      wait_cycles(80);
      axi_overlap = 0;
      pat_r = '{100, cycle + 2, cycle + 30};
      axi_read_nb(A_ID);
      axi_read_nb(A_CONTROL);
      wait_cycles(60);

      // a write and a read of one register in the same cycle
      axi_write_nb(A_RESERVE, 32'h9);
      axi_read_nb(A_RESERVE);
      wait_cycles(20);

      // RESERVE and CONTROL.filter take effect on the core from the cycle after bvalid rises
      ms_hold_all = 1;
      for (int i = 0; i < 60; i++) pf_at(fresh(), 2, 0);
      wait_cycles(8);
      axi_write(A_RESERVE, 46);
      wait_offers(100);
      axi_write(A_RESERVE, 4);
      ms_hold_all = 0;
      wait_cycles(60);

      // a shorter INTERVAL ends a long-running interval at once
      wait_until(model.ival_start + 600);
      axi_write(A_INTERVAL, 32'h0000_0100);
      wait_cycles(120);
      axi_read(A_STATUS, d);
      wait_until(model.ival_end + 100);
      axi_read(A_STATUS, d);

      // interval lengths pinned by use reports around their ends
      foreach (lengths[i]) begin
        wait_until(model.ival_end + 10);
        axi_write(A_INTERVAL, lengths[i]);
        pin_end(model.ival_end);
      end
      wait_until(model.ival_end + 110);
      drain(400);
      require('{CV_SLVERR_WRITE, CV_SLVERR_READ, CV_PARTIAL_STROBE, CV_INTERVAL_CLAMP, CV_WRITE_HELD_BY_BRESP,
                CV_INTERVAL_AT_ONCE, CV_RESERVE_RETRY});
    endtask

    // Demands to a few hot lines fill every waiter slot while earlier lines complete, so that waiter writes meet
    // completion reads on each waiter macro. Wake-up stalls of random length move the reads against the writes.
    task waiter_stress(int cycles);
      int t0 = cycle;
      pool.delete();
      gen_pool_size = 2 + $urandom_range(6);
      gen_pool = 80;
      gen_dmd = 100;
      gen_pf = 25;
      gen_ev = 0;
      gen_use = 0;
      ms_any_order = 1;
      ms_lat_min = 3;
      ms_lat_max = 14;
      ms_gap_pct = 20;
      ms_gap_max = 2;
      pat_msreq = '{100, 0, 0};
      pat_db = '{90, 0, 0};
      pat_fill = '{85, 0, 0};
      pat_wake = '{60, 0, 0};
      while (cycle < t0 + cycles) begin
        wait_cycles(50);
        pat_wake = '{40 + $urandom_range(60), cycle + 5, cycle + 5 + $urandom_range(20)};
        gen_pool = 60 + $urandom_range(35);
      end
      traffic_off();
      gen_pool_size = ENTRIES / 2;
      pool.delete();
    endtask

    // One waiter macro m takes a write in every cycle of a burst while lines whose only waiter is in m complete every
    // second cycle. Slot k of entry e is kept in macro (e + k) mod 4, so the burst merges into the entries e = m - k
    // that hold k waiters. The macros are not visible at the ports, and the wake-ups show whether a write was lost.
    task waiter_burst(int m);
      logic [45:0] lines[ENTRIES];
      int slot[ENTRIES];
      int t0 = cycle;
      int t;
      int n = 0;
      int merges = 0;
      foreach (lines[i]) begin
        lines[i] = fresh();
        ms_hold[lines[i]] = NEVER;
        dmd_at(lines[i], 0);
      end
      wait_offers(100);
      while (model.free_count(cycle) > 0 && cycle < t0 + 150) @(tick);
      bench_check(model.free_count(cycle) == 0, "queue not filled before the waiter burst");

      // waiters up to the slot that falls in m
      foreach (lines[i]) begin
        slot[i] = (m - model.entry_of(lines[i])) & 3;
        for (int k = 1; k < slot[i]; k++) dmd_at(lines[i], 0);
      end
      wait_offers(150);
      wait_cycles(4);

      // burst against completions
      t = cycle + 2;
      foreach (lines[i])
        if (slot[i] == 0) ms_hold[lines[i]] = t + 2 * n++;
        else begin
          dmd_at(lines[i], t);
          merges++;
        end
      wait_offers(100);
      bench_check(n == ENTRIES / 4 && merges == ENTRIES - n, $sformatf("%0d completions and %0d merges in the waiter burst", n, merges));
      foreach (lines[i]) ms_hold.delete(lines[i]);
      while (!model.idle() && cycle < t + 300) @(tick);
    endtask

    // The last merge into a line lands around its beat 1, for each waiter slot
    task merge_at_close();
      for (int j = 1; j < 4; j++)
        for (int d = -3; d <= 1; d++) begin
          logic [45:0] a = fresh();
          int h;
          ms_hold[a] = NEVER;
          for (int i = 0; i < j; i++) dmd_at(a, cycle + 1 + i);
          wait_cycles(30);
          h = cycle + 4;
          ms_hold[a] = h;
          dmd_at(a, h + 1 + d);
          wait_cycles(30);
        end
    endtask

    // One grant and one install done that nothing is owed, every so many cycles, each sent once nothing of its kind is
    // owed. They start after more than 64 lines have completed and go on for hundreds more, so that an order kept
    // modulo the queue size has wrapped once and twice. Each must be ignored. One taken for a line would release it
    // early or free its entry twice, which the model sees in the lookups.
    task stray_answers(int every);
      bench_check(model.released_lines > 64, $sformatf("stray grants and dones start after %0d lines, not above 64",
                                                       model.released_lines));
      strays_on = 1;
      spur_from = cycle;
      while (strays_on) begin
        wait_cycles(every);
        spur_grants++;
        spur_dones++;
      end
    endtask

    // TEST: RANDOM MIXED TRAFFIC
    task test_random();
      logic [31:0] d;
      max_cycles = 8000;
      pat_thr = '{50, 0, 0};
      bring_up();
      axi_write(A_INTERVAL, 256);
      ms_any_order = 1;
      ms_promo_lat = 4;
      merge_at_close();
      waiter_stress(800);
      fork
        stray_answers(40);
      join_none
      for (int phase = 0; phase < 8; phase++) begin
        int t0 = cycle;
        ms_lat_min = 4 + $urandom_range(20);
        ms_lat_max = ms_lat_min + $urandom_range(50);
        ms_gap_pct = $urandom_range(40);
        ms_gap_max = 1 + $urandom_range(4);
        gen_dmd = 20 + $urandom_range(80);
        gen_pf = 20 + $urandom_range(80);
        gen_ev = $urandom_range(20);
        gen_use = $urandom_range(20);
        gen_pool = 20 + $urandom_range(70);
        gen_src_max = 15;
        pat_way = '{40 + $urandom_range(60), 0, 0};
        grant_max = 1 + $urandom_range(8);
        done_max = 1 + $urandom_range(8);
        pat_msreq = '{40 + $urandom_range(60), 0, 0};
        pat_db = '{40 + $urandom_range(60), 0, 0};
        pat_fill = '{40 + $urandom_range(60), 0, 0};
        pat_wake = '{40 + $urandom_range(60), 0, 0};
        pat_thr = '{30 + $urandom_range(70), 0, 0};
        pat_b = '{50 + $urandom_range(50), 0, 0};
        pat_r = '{50 + $urandom_range(50), 0, 0};
        if (phase == 3) ms_inject.push_back(INJ_BAD_ID);
        if (phase == 5) ms_inject.push_back(INJ_BEAT1_OTHER);
        while (cycle < t0 + 500) begin
          int pick = $urandom_range(99);
          if (pick < 20) axi_read(12'($urandom_range(12'h02c) & 12'hffc), d);
          else if (pick < 30) axi_read(12'(12'h100 + ($urandom_range(63) << 2)), d);
          else if (pick < 40) axi_write(A_RESERVE, $urandom_range(8));
          else if (pick < 48) axi_write(A_CONTROL, 2 + $urandom_range(1));
          else if (pick < 54 && !model.near_end(cycle, 40, 90)) begin
            axi_write(A_ACCURACY, {6'd0, 10'(600 + $urandom_range(300)), 6'd0, 10'(200 + $urandom_range(300))});
            axi_write(A_LATENESS, 50 + $urandom_range(200));
          end else wait_cycles($urandom_range(20));
        end
      end
      strays_on = 0;
      spur_from = NEVER;
      spur_grants = 0;
      spur_dones = 0;
      bench_check(spur_sent >= 100, $sformatf("%0d stray grants and dones sent, expected at least 100", spur_sent));
      axi_write(A_CONTROL, 3);
      drain(1000);
      waiter_burst(seed % 4);
      require('{CV_FILTER_DROP, CV_PROMO_SENT, CV_DB_STALL, CV_NOTICE_STALL, CV_WAKE_STALL, CV_THR_STALL, CV_GRANT_IGNORED,
                CV_DONE_IGNORED});
    endtask

    // RUN SELECTION
    // +then names a second test that follows the first in the same run, from
    // its own power-on reset, so that short tests share a run.
    task run_test();
      test_start = cycle;
      case (test)
        "workload":     test_workload();
        "lookup":       test_lookup();
        "completion":   test_completion();
        "promote":      test_promote();
        "core_reset":   test_core_reset();
        "ctl_reset":    test_ctl_reset();
        "reset_edge":   test_reset_edge();
        "filter":       test_filter();
        "full_queue":   test_full_queue();
        "reserve_wrap": test_reserve_wrap();
        "throttle":     test_throttle();
        "registers":    test_registers();
        "random":       test_random();
        default: begin
          $display("CHECK FAIL bench: unknown test %s", test);
          bench_errors++;
        end
      endcase
    endtask

    task run();
      string then_test;
      if (!$value$plusargs("test=%s", test)) test = "random";
      if ($value$plusargs("seed=%d", seed)) ;
      trace = $test$plusargs("trace");
      void'($urandom(seed));
      @(tick);
      run_test();
      if ($value$plusargs("then=%s", then_test)) begin
        $display("NOTE cycle %0d: test %s done, test %s follows", cycle, test, then_test);
        test = then_test;
        run_test();
      end
      finish_run();
    endtask

  endclass

endpackage

module akermanite_fq_tb;
  import fq_model_pkg::*;
  import fq_bench_pkg::*;

  // CLOCKS AND RESETS
  real          period_ns = 1.156;
  logic         clk;
  logic         ctl_clk;
  logic         rst_n;
  logic         ctl_rst_n;

  // TAG PIPELINE
  logic         tp_dmd_valid;
  logic         tp_dmd_ready;
  logic [45:0]  tp_dmd_addr;
  logic [27:0]  tp_dmd_req;
  logic         tp_pf_valid;
  logic         tp_pf_ready;
  logic [45:0]  tp_pf_addr;
  logic [3:0]   tp_pf_src;
  logic         tp_evict_valid;
  logic         tp_evict_ready;
  logic [45:0]  tp_evict_addr;
  logic [3:0]   tp_evict_src;
  logic         tp_use_valid;
  logic         tp_use_ready;
  logic [3:0]   tp_use_src;
  logic         tp_drsp_valid;
  logic [1:0]   tp_drsp_outcome;
  logic [5:0]   tp_drsp_entry;
  logic         tp_prsp_valid;
  logic [1:0]   tp_prsp_outcome;
  logic [5:0]   tp_prsp_entry;
  logic         tp_way_valid;
  logic         tp_way_ready;
  logic [45:0]  tp_way_addr;
  logic         tp_grant_valid;
  logic [3:0]   tp_grant_way;
  logic         tp_fill_valid;
  logic         tp_fill_ready;
  logic [45:0]  tp_fill_addr;
  logic [3:0]   tp_fill_src;
  logic         tp_fill_low_pri;
  logic [3:0]   tp_fill_way;
  logic         tp_fill_done;
  logic         tp_wake_valid;
  logic         tp_wake_ready;
  logic [27:0]  tp_wake_req;
  logic [45:0]  tp_wake_addr;

  // DATA BANKS
  logic         db_wr_valid;
  logic         db_wr_ready;
  logic [45:0]  db_wr_addr;
  logic [511:0] db_wr_data;
  logic         db_wr_low_pri;
  logic [3:0]   db_wr_way;

  // MESH STOP
  logic         ms_req_valid;
  logic         ms_req_ready;
  logic [45:0]  ms_req_addr;
  logic [5:0]   ms_req_id;
  logic         ms_req_prefetch;
  logic         ms_req_promote;
  logic         ms_fill_valid;
  logic         ms_fill_ready;
  logic [5:0]   ms_fill_id;
  logic         ms_fill_beat;
  logic [255:0] ms_fill_data;
  logic         ms_idle;

  // CONTROL REGISTERS
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // THROTTLE AND SCAN
  logic         thr_valid;
  logic         thr_ready;
  logic [3:0]   thr_src;
  logic [2:0]   thr_level;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  akermanite_fq dut (.*);

  fq_bench      bench = new();

  // CLOCK GENERATION
  initial begin
    real half;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    half = period_ns / 2.0;
    clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(half);
      clk = 1'b1;
      ctl_clk = !ctl_clk;
      #(half);
      clk = 1'b0;
    end
  end

  // CYCLE LOOP: drive after each rising edge, sample at the falling edge
  initial begin
    forever begin
      @(posedge clk);
      bench.cycle++;
      if (ctl_clk) bench.ctl_cycle++;
      #0.001;
      bench.drive_core();
      if (ctl_clk) bench.drive_ctl();
      drive_pins();
      @(negedge clk);
      sample_pins();
      bench.step(ctl_clk);
    end
  end

  initial begin
    drive_pins();
    bench.run();
  end

  function automatic void drive_pins();
    rst_n = bench.rst_n;
    ctl_rst_n = bench.ctl_rst_n;
    tp_dmd_valid = bench.tp_dmd_valid;
    tp_dmd_addr = bench.tp_dmd_addr;
    tp_dmd_req = bench.tp_dmd_req;
    tp_pf_valid = bench.tp_pf_valid;
    tp_pf_addr = bench.tp_pf_addr;
    tp_pf_src = bench.tp_pf_src;
    tp_evict_valid = bench.tp_evict_valid;
    tp_evict_addr = bench.tp_evict_addr;
    tp_evict_src = bench.tp_evict_src;
    tp_use_valid = bench.tp_use_valid;
    tp_use_src = bench.tp_use_src;
    tp_way_ready = bench.tp_way_ready;
    tp_grant_valid = bench.tp_grant_valid;
    tp_grant_way = bench.tp_grant_way;
    tp_fill_ready = bench.tp_fill_ready;
    tp_fill_done = bench.tp_fill_done;
    tp_wake_ready = bench.tp_wake_ready;
    db_wr_ready = bench.db_wr_ready;
    ms_req_ready = bench.ms_req_ready;
    ms_fill_valid = bench.ms_fill_valid;
    ms_fill_id = bench.ms_fill_id;
    ms_fill_beat = bench.ms_fill_beat;
    ms_fill_data = bench.ms_fill_data;
    ms_idle = bench.ms_idle;
    axi_awvalid = bench.axi_awvalid;
    axi_awaddr = bench.axi_awaddr;
    axi_wvalid = bench.axi_wvalid;
    axi_wdata = bench.axi_wdata;
    axi_wstrb = bench.axi_wstrb;
    axi_bready = bench.axi_bready;
    axi_arvalid = bench.axi_arvalid;
    axi_araddr = bench.axi_araddr;
    axi_rready = bench.axi_rready;
    thr_ready = bench.thr_ready;
    scan_en = 1'b0;
    scan_in = '0;
  endfunction

  // SAMPLE ALL PORTS
  function automatic void sample_pins();
    bench.cur.cycle = bench.cycle;
    bench.cur.ctl_cycle = bench.ctl_cycle;
    bench.cur.rst_n = rst_n;
    bench.cur.ctl_rst_n = ctl_rst_n;
    bench.cur.tp_dmd_valid = tp_dmd_valid;
    bench.cur.tp_dmd_ready = tp_dmd_ready;
    bench.cur.tp_dmd_addr = tp_dmd_addr;
    bench.cur.tp_dmd_req = tp_dmd_req;
    bench.cur.tp_pf_valid = tp_pf_valid;
    bench.cur.tp_pf_ready = tp_pf_ready;
    bench.cur.tp_pf_addr = tp_pf_addr;
    bench.cur.tp_pf_src = tp_pf_src;
    bench.cur.tp_evict_valid = tp_evict_valid;
    bench.cur.tp_evict_ready = tp_evict_ready;
    bench.cur.tp_evict_addr = tp_evict_addr;
    bench.cur.tp_evict_src = tp_evict_src;
    bench.cur.tp_use_valid = tp_use_valid;
    bench.cur.tp_use_ready = tp_use_ready;
    bench.cur.tp_use_src = tp_use_src;
    bench.cur.tp_drsp_valid = tp_drsp_valid;
    bench.cur.tp_drsp_outcome = tp_drsp_outcome;
    bench.cur.tp_drsp_entry = tp_drsp_entry;
    bench.cur.tp_prsp_valid = tp_prsp_valid;
    bench.cur.tp_prsp_outcome = tp_prsp_outcome;
    bench.cur.tp_prsp_entry = tp_prsp_entry;
    bench.cur.tp_way_valid = tp_way_valid;
    bench.cur.tp_way_ready = tp_way_ready;
    bench.cur.tp_way_addr = tp_way_addr;
    bench.cur.tp_grant_valid = tp_grant_valid;
    bench.cur.tp_grant_way = tp_grant_way;
    bench.cur.tp_fill_valid = tp_fill_valid;
    bench.cur.tp_fill_ready = tp_fill_ready;
    bench.cur.tp_fill_addr = tp_fill_addr;
    bench.cur.tp_fill_src = tp_fill_src;
    bench.cur.tp_fill_low_pri = tp_fill_low_pri;
    bench.cur.tp_fill_way = tp_fill_way;
    bench.cur.tp_fill_done = tp_fill_done;
    bench.cur.tp_wake_valid = tp_wake_valid;
    bench.cur.tp_wake_ready = tp_wake_ready;
    bench.cur.tp_wake_req = tp_wake_req;
    bench.cur.tp_wake_addr = tp_wake_addr;
    bench.cur.db_wr_valid = db_wr_valid;
    bench.cur.db_wr_ready = db_wr_ready;
    bench.cur.db_wr_addr = db_wr_addr;
    bench.cur.db_wr_data = db_wr_data;
    bench.cur.db_wr_low_pri = db_wr_low_pri;
    bench.cur.db_wr_way = db_wr_way;
    bench.cur.ms_req_valid = ms_req_valid;
    bench.cur.ms_req_ready = ms_req_ready;
    bench.cur.ms_req_addr = ms_req_addr;
    bench.cur.ms_req_id = ms_req_id;
    bench.cur.ms_req_prefetch = ms_req_prefetch;
    bench.cur.ms_req_promote = ms_req_promote;
    bench.cur.ms_fill_valid = ms_fill_valid;
    bench.cur.ms_fill_ready = ms_fill_ready;
    bench.cur.ms_fill_id = ms_fill_id;
    bench.cur.ms_fill_beat = ms_fill_beat;
    bench.cur.ms_fill_data = ms_fill_data;
    bench.cur.ms_idle = ms_idle;
    bench.cur.axi_awvalid = axi_awvalid;
    bench.cur.axi_awready = axi_awready;
    bench.cur.axi_awaddr = axi_awaddr;
    bench.cur.axi_wvalid = axi_wvalid;
    bench.cur.axi_wready = axi_wready;
    bench.cur.axi_wdata = axi_wdata;
    bench.cur.axi_wstrb = axi_wstrb;
    bench.cur.axi_bvalid = axi_bvalid;
    bench.cur.axi_bready = axi_bready;
    bench.cur.axi_bresp = axi_bresp;
    bench.cur.axi_arvalid = axi_arvalid;
    bench.cur.axi_arready = axi_arready;
    bench.cur.axi_araddr = axi_araddr;
    bench.cur.axi_rvalid = axi_rvalid;
    bench.cur.axi_rready = axi_rready;
    bench.cur.axi_rdata = axi_rdata;
    bench.cur.axi_rresp = axi_rresp;
    bench.cur.thr_valid = thr_valid;
    bench.cur.thr_ready = thr_ready;
    bench.cur.thr_src = thr_src;
    bench.cur.thr_level = thr_level;
  endfunction

endmodule
