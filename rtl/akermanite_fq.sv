// Fill queue and prefetch pollution filter of one LLC slice.
module akermanite_fq #(
  parameter int ENTRIES = 32
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,

  // TAG PIPELINE
  input  logic         tp_dmd_valid,
  output logic         tp_dmd_ready,
  input  logic [45:0]  tp_dmd_addr,
  input  logic [27:0]  tp_dmd_req,
  input  logic         tp_pf_valid,
  output logic         tp_pf_ready,
  input  logic [45:0]  tp_pf_addr,
  input  logic [3:0]   tp_pf_src,
  input  logic         tp_evict_valid,
  output logic         tp_evict_ready,
  input  logic [45:0]  tp_evict_addr,
  input  logic [3:0]   tp_evict_src,
  input  logic         tp_use_valid,
  output logic         tp_use_ready,
  input  logic [3:0]   tp_use_src,
  output logic         tp_drsp_valid,
  output logic [1:0]   tp_drsp_outcome,
  output logic [5:0]   tp_drsp_entry,
  output logic         tp_prsp_valid,
  output logic [1:0]   tp_prsp_outcome,
  output logic [5:0]   tp_prsp_entry,
  output logic         tp_way_valid,
  input  logic         tp_way_ready,
  output logic [45:0]  tp_way_addr,
  input  logic         tp_grant_valid,
  input  logic [3:0]   tp_grant_way,
  output logic         tp_fill_valid,
  input  logic         tp_fill_ready,
  output logic [45:0]  tp_fill_addr,
  output logic [3:0]   tp_fill_src,
  output logic         tp_fill_low_pri,
  output logic [3:0]   tp_fill_way,
  input  logic         tp_fill_done,
  output logic         tp_wake_valid,
  input  logic         tp_wake_ready,
  output logic [27:0]  tp_wake_req,
  output logic [45:0]  tp_wake_addr,

  // DATA BANKS
  output logic         db_wr_valid,
  input  logic         db_wr_ready,
  output logic [45:0]  db_wr_addr,
  output logic [511:0] db_wr_data,
  output logic         db_wr_low_pri,
  output logic [3:0]   db_wr_way,

  // MESH STOP
  output logic         ms_req_valid,
  input  logic         ms_req_ready,
  output logic [45:0]  ms_req_addr,
  output logic [5:0]   ms_req_id,
  output logic         ms_req_prefetch,
  output logic         ms_req_promote,
  input  logic         ms_fill_valid,
  output logic         ms_fill_ready,
  input  logic [5:0]   ms_fill_id,
  input  logic         ms_fill_beat,
  input  logic [255:0] ms_fill_data,
  input  logic         ms_idle,

  // CONTROL REGISTERS
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // THROTTLE
  output logic         thr_valid,
  input  logic         thr_ready,
  output logic [3:0]   thr_src,
  output logic [2:0]   thr_level,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic ctl_rst_n_sync;

  fq_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n)
  );

  fq_reset_sync u_ctl_reset (
    .clk        (ctl_clk),
    .rst_n      (ctl_rst_n),
    .rst_n_sync (ctl_rst_n_sync)
  );

  // CONTROL REGISTERS
  logic                filter_enable;
  logic                throttle_enable;
  logic [15:0]         interval_length;
  logic [5:0]          demand_reserve;
  logic [9:0]          accuracy_low;
  logic [9:0]          accuracy_high;
  logic [9:0]          lateness;
  logic [9:0]          pollution;
  logic                core_open;
  logic [15:0]         interval_count;
  logic [15:0]         order_errors;
  logic [15:0]         id_errors;
  logic [16*3-1:0]     levels;
  logic [16*4*16-1:0]  averages;

  fq_csr u_csr (
    .clk             (ctl_clk),
    .rst_n           (ctl_rst_n_sync),
    .scan_en         (scan_en),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .filter_enable   (filter_enable),
    .throttle_enable (throttle_enable),
    .interval_length (interval_length),
    .demand_reserve  (demand_reserve),
    .accuracy_low    (accuracy_low),
    .accuracy_high   (accuracy_high),
    .lateness        (lateness),
    .pollution       (pollution),
    .core_in_reset   (!core_rst_n),
    .core_open       (core_open),
    .interval_count  (interval_count),
    .order_errors    (order_errors),
    .id_errors       (id_errors),
    .levels          (levels),
    .averages        (averages)
  );

  // THROTTLE
  logic                interval_end;
  logic                interval_toggle;
  logic [16*4*16-1:0]  snapshot;

  fq_throttle u_throttle (
    .clk             (ctl_clk),
    .rst_n           (ctl_rst_n_sync),
    .scan_en         (scan_en),
    .core_in_reset   (!core_rst_n),
    .interval_toggle (interval_toggle),
    .snapshot        (snapshot),
    .throttle_enable (throttle_enable),
    .accuracy_low    (accuracy_low),
    .accuracy_high   (accuracy_high),
    .lateness        (lateness),
    .pollution       (pollution),
    .thr_valid       (thr_valid),
    .thr_ready       (thr_ready),
    .thr_src         (thr_src),
    .thr_level       (thr_level),
    .levels          (levels),
    .averages        (averages),
    .interval_count  (interval_count)
  );

  // FILTER AND COUNTERS
  logic        filter_busy;
  logic        filter_lookup_valid;
  logic [45:0] filter_lookup_addr;
  logic        filter_hit;
  logic        issue_event;
  logic [3:0]  issue_src;
  logic        promote_valid;
  logic [5:0]  promote_entry;
  logic [3:0]  promote_src;

  fq_filter u_filter (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .evict_valid  (tp_evict_valid),
    .evict_ready  (tp_evict_ready),
    .evict_addr   (tp_evict_addr),
    .banks_busy   (filter_busy),
    .lookup_valid (filter_lookup_valid),
    .lookup_addr  (filter_lookup_addr),
    .lookup_hit   (filter_hit),
    .swap         (interval_end)
  );

  fq_counters u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ctl_in_reset    (!ctl_rst_n_sync),
    .use_valid       (tp_use_valid),
    .use_ready       (tp_use_ready),
    .use_src         (tp_use_src),
    .evict_event     (tp_evict_valid & tp_evict_ready),
    .evict_src       (tp_evict_src),
    .issue_event     (issue_event),
    .issue_src       (issue_src),
    .late_event      (promote_valid),
    .late_src        (promote_src),
    .interval_length (interval_length),
    .interval_end    (interval_end),
    .interval_toggle (interval_toggle),
    .snapshot        (snapshot)
  );

  // LOOKUP AND ENTRIES
  logic                  waiter_write_valid;
  logic [5:0]            waiter_write_entry;
  logic [1:0]            waiter_write_slot;
  logic [27:0]           waiter_write_req;
  logic                  demand_read_valid;
  logic [5:0]            demand_read_entry;
  logic                  prefetch_read_valid;
  logic [5:0]            prefetch_read_entry;
  logic                  read_sent_valid;
  logic [5:0]            read_sent_entry;
  logic                  beat0_valid;
  logic [5:0]            beat0_entry;
  logic                  beat1_valid;
  logic [5:0]            beat1_entry;
  logic [ENTRIES-1:0]    release_entries;
  logic [1:0]            release_count;
  logic [ENTRIES*46-1:0] entry_addr;
  logic [ENTRIES*4-1:0]  entry_source;
  logic [ENTRIES-1:0]    entry_prefetch;
  logic [ENTRIES-1:0]    entry_promoted;
  logic [ENTRIES*3-1:0]  entry_waiters;
  logic [ENTRIES-1:0]    entry_outstanding;
  logic [ENTRIES-1:0]    entry_filled;
  logic [ENTRIES-1:0]    entry_merge;

  fq_lookup #(
    .ENTRIES (ENTRIES)
  ) u_lookup (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .tp_dmd_valid        (tp_dmd_valid),
    .tp_dmd_ready        (tp_dmd_ready),
    .tp_dmd_addr         (tp_dmd_addr),
    .tp_dmd_req          (tp_dmd_req),
    .tp_pf_valid         (tp_pf_valid),
    .tp_pf_ready         (tp_pf_ready),
    .tp_pf_addr          (tp_pf_addr),
    .tp_pf_src           (tp_pf_src),
    .tp_drsp_valid       (tp_drsp_valid),
    .tp_drsp_outcome     (tp_drsp_outcome),
    .tp_drsp_entry       (tp_drsp_entry),
    .tp_prsp_valid       (tp_prsp_valid),
    .tp_prsp_outcome     (tp_prsp_outcome),
    .tp_prsp_entry       (tp_prsp_entry),
    .ms_idle             (ms_idle),
    .core_open           (core_open),
    .filter_enable       (filter_enable),
    .demand_reserve      (demand_reserve),
    .filter_busy         (filter_busy),
    .filter_lookup_valid (filter_lookup_valid),
    .filter_lookup_addr  (filter_lookup_addr),
    .filter_hit          (filter_hit),
    .issue_event         (issue_event),
    .issue_src           (issue_src),
    .promote_valid       (promote_valid),
    .promote_entry       (promote_entry),
    .promote_src         (promote_src),
    .waiter_write_valid  (waiter_write_valid),
    .waiter_write_entry  (waiter_write_entry),
    .waiter_write_slot   (waiter_write_slot),
    .waiter_write_req    (waiter_write_req),
    .demand_read_valid   (demand_read_valid),
    .demand_read_entry   (demand_read_entry),
    .prefetch_read_valid (prefetch_read_valid),
    .prefetch_read_entry (prefetch_read_entry),
    .read_sent_valid     (read_sent_valid),
    .read_sent_entry     (read_sent_entry),
    .beat0_valid         (beat0_valid),
    .beat0_entry         (beat0_entry),
    .beat1_valid         (beat1_valid),
    .beat1_entry         (beat1_entry),
    .release_entries     (release_entries),
    .release_count       (release_count),
    .entry_addr          (entry_addr),
    .entry_source        (entry_source),
    .entry_prefetch      (entry_prefetch),
    .entry_promoted      (entry_promoted),
    .entry_waiters       (entry_waiters),
    .entry_outstanding   (entry_outstanding),
    .entry_filled        (entry_filled),
    .entry_merge         (entry_merge)
  );

  // ISSUE
  logic promotion_busy;
  logic promotion_sent;

  fq_issue #(
    .ENTRIES (ENTRIES)
  ) u_issue (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .demand_read_valid   (demand_read_valid),
    .demand_read_entry   (demand_read_entry),
    .prefetch_read_valid (prefetch_read_valid),
    .prefetch_read_entry (prefetch_read_entry),
    .promote_valid       (promote_valid),
    .promote_entry       (promote_entry),
    .entry_filled        (entry_filled),
    .entry_addr          (entry_addr),
    .beat0_valid         (beat0_valid),
    .beat0_entry         (beat0_entry),
    .ms_req_valid        (ms_req_valid),
    .ms_req_ready        (ms_req_ready),
    .ms_req_addr         (ms_req_addr),
    .ms_req_id           (ms_req_id),
    .ms_req_prefetch     (ms_req_prefetch),
    .ms_req_promote      (ms_req_promote),
    .read_sent_valid     (read_sent_valid),
    .read_sent_entry     (read_sent_entry),
    .promotion_busy      (promotion_busy),
    .promotion_sent      (promotion_sent)
  );

  // FILL AND WAITERS
  logic         waiter_read_valid;
  logic [5:0]   waiter_read_entry;
  logic [2:0]   waiter_read_count;
  logic         waiter_read_ready;
  logic [111:0] waiter_read_data;

  fq_fill #(
    .ENTRIES (ENTRIES)
  ) u_fill (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .core_open         (core_open),
    .ms_fill_valid     (ms_fill_valid),
    .ms_fill_ready     (ms_fill_ready),
    .ms_fill_id        (ms_fill_id),
    .ms_fill_beat      (ms_fill_beat),
    .ms_fill_data      (ms_fill_data),
    .db_wr_valid       (db_wr_valid),
    .db_wr_ready       (db_wr_ready),
    .db_wr_addr        (db_wr_addr),
    .db_wr_data        (db_wr_data),
    .db_wr_low_pri     (db_wr_low_pri),
    .db_wr_way         (db_wr_way),
    .tp_way_valid      (tp_way_valid),
    .tp_way_ready      (tp_way_ready),
    .tp_way_addr       (tp_way_addr),
    .tp_grant_valid    (tp_grant_valid),
    .tp_grant_way      (tp_grant_way),
    .tp_fill_valid     (tp_fill_valid),
    .tp_fill_ready     (tp_fill_ready),
    .tp_fill_addr      (tp_fill_addr),
    .tp_fill_src       (tp_fill_src),
    .tp_fill_low_pri   (tp_fill_low_pri),
    .tp_fill_way       (tp_fill_way),
    .tp_fill_done      (tp_fill_done),
    .tp_wake_valid     (tp_wake_valid),
    .tp_wake_ready     (tp_wake_ready),
    .tp_wake_req       (tp_wake_req),
    .tp_wake_addr      (tp_wake_addr),
    .entry_outstanding (entry_outstanding),
    .entry_addr        (entry_addr),
    .entry_source      (entry_source),
    .entry_prefetch    (entry_prefetch),
    .entry_promoted    (entry_promoted),
    .entry_merge       (entry_merge),
    .entry_waiters     (entry_waiters),
    .beat0_valid       (beat0_valid),
    .beat0_entry       (beat0_entry),
    .beat1_valid       (beat1_valid),
    .beat1_entry       (beat1_entry),
    .release_entries   (release_entries),
    .release_count     (release_count),
    .waiter_read_valid (waiter_read_valid),
    .waiter_read_entry (waiter_read_entry),
    .waiter_read_count (waiter_read_count),
    .waiter_read_ready (waiter_read_ready),
    .waiter_read_data  (waiter_read_data),
    .promotion_busy    (promotion_busy),
    .promotion_sent    (promotion_sent),
    .promotion_entry   (ms_req_id),
    .order_errors      (order_errors),
    .id_errors         (id_errors)
  );

  fq_waiters u_waiters (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .write_valid (waiter_write_valid),
    .write_entry (waiter_write_entry),
    .write_slot  (waiter_write_slot),
    .write_req   (waiter_write_req),
    .read_valid  (waiter_read_valid),
    .read_entry  (waiter_read_entry),
    .read_count  (waiter_read_count),
    .read_ready  (waiter_read_ready),
    .read_data   (waiter_read_data)
  );

  // SCAN
  // Chains are stitched after placement, so the RTL leaves scan_in unread.
  assign scan_out = '0;

endmodule
