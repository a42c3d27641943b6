// Top shell around the block, renamed akermanite_fq_core, that spoils one port behaviour chosen by +fault.
module akermanite_fq #(
  parameter int ENTRIES = 32
) (
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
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
  output logic         db_wr_valid,
  input  logic         db_wr_ready,
  output logic [45:0]  db_wr_addr,
  output logic [511:0] db_wr_data,
  output logic         db_wr_low_pri,
  output logic [3:0]   db_wr_way,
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
  output logic         thr_valid,
  input  logic         thr_ready,
  output logic [3:0]   thr_src,
  output logic [2:0]   thr_level,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  int           fault;
  int           seen;                 // events of the spoiled port on clk
  int           ctl_seen;             // events of the spoiled port on ctl_clk
  logic         db_done;

  // CORE OUTPUTS
  logic         drsp_valid_i;
  logic [1:0]   drsp_outcome_i;
  logic [5:0]   drsp_entry_i;
  logic         prsp_valid_i;
  logic         wake_valid_i;
  logic         wake_ready_i;
  logic [27:0]  wake_req_i;
  logic [45:0]  wake_addr_i;
  logic         evict_ready_i;
  logic         ms_req_valid_i;
  logic         ms_req_prefetch_i;
  logic         db_valid_i;
  logic         db_ready_i;
  logic [45:0]  db_addr_i;
  logic         db_low_pri_i;
  logic [511:0] db_data_i;
  logic [3:0]   fill_src_i;
  logic         fill_valid_i;
  logic         fill_ready_i;
  logic         fill_shown = 1'b0;    // notice presented and not yet taken
  logic         fill_held;
  logic [3:0]   fill_way_i;
  logic [45:0]  way_addr_i;
  logic [3:0]   db_way_i;
  logic         fill_done_i;
  logic         fill_xfer_d;
  logic         thr_valid_i;
  logic [2:0]   thr_level_i;
  logic [31:0]  rdata_i;
  logic [1:0]   bresp_i;

  // Faults 22 and 23 take a line write or a wake-up from the block at once and show it at the port four cycles later.
  logic         db_kept = 1'b0;
  int           db_age;
  logic [45:0]  db_kept_addr;
  logic [511:0] db_kept_data;
  logic         db_kept_low_pri;
  logic [3:0]   db_kept_way;
  logic         wake_kept = 1'b0;
  int           wake_age;
  logic [27:0]  wake_kept_req;
  logic [45:0]  wake_kept_addr;

  initial if (!$value$plusargs("fault=%d", fault)) fault = 0;

  akermanite_fq_core #(.ENTRIES(ENTRIES)) core (
    .tp_drsp_valid(drsp_valid_i),
    .tp_drsp_outcome(drsp_outcome_i),
    .tp_drsp_entry(drsp_entry_i),
    .tp_prsp_valid(prsp_valid_i),
    .tp_wake_valid(wake_valid_i),
    .tp_wake_ready(wake_ready_i),
    .tp_wake_req(wake_req_i),
    .tp_wake_addr(wake_addr_i),
    .tp_evict_ready(evict_ready_i),
    .ms_req_valid(ms_req_valid_i),
    .ms_req_prefetch(ms_req_prefetch_i),
    .db_wr_valid(db_valid_i),
    .db_wr_ready(db_ready_i),
    .db_wr_addr(db_addr_i),
    .db_wr_low_pri(db_low_pri_i),
    .db_wr_data(db_data_i),
    .tp_fill_src(fill_src_i),
    .tp_fill_valid(fill_valid_i),
    .tp_fill_ready(fill_ready_i),
    .tp_fill_way(fill_way_i),
    .tp_way_addr(way_addr_i),
    .db_wr_way(db_way_i),
    .tp_fill_done(fill_done_i),
    .thr_valid(thr_valid_i),
    .thr_level(thr_level_i),
    .axi_rdata(rdata_i),
    .axi_bresp(bresp_i),
    .*
  );

  // EVENT COUNTS
  // Each fault acts once, at a fixed count of its event. Faults 6, 12 and 20 to 23 stay on.
  always @(posedge clk) begin
    case (fault)
      1, 10, 15: if (db_wr_valid && db_wr_ready) seen <= seen + 1;
      2: if (drsp_valid_i && drsp_outcome_i == 2'd1) seen <= seen + 1;
      3: if (prsp_valid_i) seen <= seen + 1;
      4: if (tp_wake_valid && tp_wake_ready) seen <= seen + 1;
      5: if (ms_req_valid && ms_req_ready) seen <= seen + 1;
      6: if (tp_dmd_ready) seen <= seen + 1;
      9: if (ms_req_valid_i && !ms_req_ready) seen <= seen + 1;
      11, 16: if (tp_fill_valid && tp_fill_ready) seen <= seen + 1;
      17: if (tp_way_valid && tp_way_ready) seen <= seen + 1;
      13: if (drsp_valid_i && drsp_outcome_i == 2'd0) seen <= seen + 1;
      default: ;
    endcase
  end

  always @(posedge ctl_clk) begin
    if (fault == 7 && thr_valid && thr_ready) ctl_seen <= ctl_seen + 1;
    if (fault == 8 && axi_rvalid && axi_rready) ctl_seen <= ctl_seen + 1;
    if (fault == 19 && thr_valid_i && thr_ready) ctl_seen <= ctl_seen + 1;
  end

  always @(posedge clk) db_done <= db_wr_valid && db_wr_ready;
  always @(posedge clk) fill_xfer_d <= tp_fill_valid && tp_fill_ready;
  always @(posedge clk) fill_shown <= tp_fill_valid && !tp_fill_ready;

  // LINE WRITES AND WAKE-UPS KEPT BACK
  // Under fault 22 the notice also waits for the kept write, so that the wake-ups of the line come before its
  // db_wr transfer. Under fault 23 the block releases an entry on a wake-up that the port has not transferred yet.
  always @(posedge clk) begin
    if (!rst_n || fault != 22) db_kept <= 1'b0;
    else if (db_kept && db_wr_valid && db_wr_ready) db_kept <= 1'b0;
    else if (!db_kept && db_valid_i) begin
      db_kept <= 1'b1;
      db_age <= 0;
      db_kept_addr <= db_addr_i;
      db_kept_data <= db_data_i;
      db_kept_low_pri <= db_low_pri_i;
      db_kept_way <= db_way_i;
    end else if (db_kept) db_age <= db_age + 1;
  end

  always @(posedge clk) begin
    if (!rst_n || fault != 23) wake_kept <= 1'b0;
    else if (wake_kept && tp_wake_valid && tp_wake_ready) wake_kept <= 1'b0;
    else if (!wake_kept && wake_valid_i) begin
      wake_kept <= 1'b1;
      wake_age <= 0;
      wake_kept_req <= wake_req_i;
      wake_kept_addr <= wake_addr_i;
    end else if (wake_kept) wake_age <= wake_age + 1;
  end

  assign db_ready_i = (fault == 22) ? !db_kept : db_wr_ready;
  assign db_wr_valid = (fault == 22) ? db_kept && db_age >= 4 : db_valid_i;
  assign db_wr_addr = (fault == 22) ? db_kept_addr : db_addr_i;
  assign wake_ready_i = (fault == 23) ? !wake_kept : tp_wake_ready;
  assign tp_wake_valid = (fault == 23) ? wake_kept && wake_age >= 4 : wake_valid_i;
  assign tp_wake_addr = (fault == 23) ? wake_kept_addr : wake_addr_i;

  // NOTICES HELD BACK
  // Faults 20 and 21 keep a notice off the link, with the block seeing tp_fill_ready low, while a wake-up is presented.
  // Fault 20 holds lines without waiters (tp_fill_low_pri = 1), which must pass held wake-ups, and fault 21 holds
  // lines with waiters, which may wait. The bench must fail on fault 20 and pass with fault 21.
  assign fill_held = ((fault == 20 || fault == 21) && !fill_shown && tp_wake_valid && (tp_fill_low_pri == (fault == 20))) ||
                     (fault == 22 && !fill_shown && db_kept);
  assign fill_ready_i = tp_fill_ready && !fill_held;

  // INPUTS TO THE BLOCK
  assign fill_done_i = (fault == 18) ? fill_xfer_d : tp_fill_done;                                          // done right after its notice

  // TAG PIPELINE
  assign tp_drsp_valid = drsp_valid_i;
  assign tp_drsp_outcome = (fault == 13 && seen == 10 && drsp_outcome_i == 2'd0) ? 2'd2 : drsp_outcome_i;   // retry for an allocation
  assign tp_drsp_entry = (fault == 2 && seen == 10 && drsp_outcome_i == 2'd1) ? drsp_entry_i ^ 6'd1 :       // merge into another entry
                         (fault == 13 && seen == 10 && drsp_outcome_i == 2'd0) ? 6'd0 : drsp_entry_i;
  assign tp_prsp_valid = (fault == 3 && seen == 10) ? 1'b0 : prsp_valid_i;                                  // prefetch answer lost
  assign tp_evict_ready = (fault == 6 && seen > 100) ? 1'b1 : evict_ready_i;                                // insertions ignored
  assign tp_wake_req = (fault == 4 && seen == 10) ? wake_req_i ^ 28'h1 :                                    // wrong requester
                       (fault == 23) ? wake_kept_req : wake_req_i;                                          // wake-up kept back
  assign tp_fill_src = (fault == 11 && seen == 10) ? fill_src_i ^ 4'h1 : fill_src_i;                        // wrong source
  assign tp_fill_valid = (fill_valid_i && !fill_held) ||
                         (fault == 14 && db_wr_valid && db_wr_ready && !db_done);                           // notice with its db_wr
  assign tp_fill_way = (fault == 16 && seen == 10) ? fill_way_i ^ 4'h2 : fill_way_i;                        // wrong way
  assign tp_way_addr = (fault == 17 && seen == 10) ? way_addr_i ^ 46'h1 : way_addr_i;                       // wrong line

  // MESH STOP AND DATA BANKS
  assign ms_req_valid = (fault == 9 && seen == 3) ? 1'b0 : ms_req_valid_i;                                  // withdrawn for a cycle
  assign ms_req_prefetch = (fault == 5 && seen == 10) ? !ms_req_prefetch_i : ms_req_prefetch_i;             // wrong class
  assign db_wr_low_pri = (fault == 1 && seen == 10) ? !db_low_pri_i :                                       // wrong priority
                         (fault == 22) ? db_kept_low_pri : db_low_pri_i;                                    // write kept back
  assign db_wr_data = (fault == 10 && seen == 10) ? db_data_i ^ (512'h1 << 300) :                           // one bit flipped
                      (fault == 22) ? db_kept_data : db_data_i;
  assign db_wr_way = (fault == 15 && seen == 10) ? db_way_i ^ 4'h8 :                                        // wrong way
                     (fault == 22) ? db_kept_way : db_way_i;

  // CONTROL AND THROTTLE
  assign thr_level = (fault == 7 && ctl_seen == 2) ? thr_level_i ^ 3'h1 : thr_level_i;                      // wrong level
  assign thr_valid = thr_valid_i && !(fault == 19 && thr_src == 4'd2 && ctl_seen < 16);                     // reset message lost
  assign axi_rdata = (fault == 8 && ctl_seen == 10) ? rdata_i ^ 32'h2 : rdata_i;                            // one bit flipped
  assign axi_bresp = (fault == 12) ? 2'b00 : bresp_i;                                                       // never SLVERR

endmodule
