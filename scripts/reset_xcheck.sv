`timescale 1ns/1ps

module reset_xcheck;

  localparam int RESET_CYCLES = 16;   // both reset inputs low
  localparam int FIRST_CHECK = 8;     // synchronizers and one ctl_clk edge have acted
  localparam int AFTER_RELEASE = 64;
  localparam int CONTROLS = 19;

  // PORTS
  // Valids low, readies high, ms_idle high, scan_en low, payloads zero.
  logic         clk = 1'b0;
  logic         ctl_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         tp_dmd_valid = 1'b0;
  logic         tp_dmd_ready;
  logic [45:0]  tp_dmd_addr = '0;
  logic [27:0]  tp_dmd_req = '0;
  logic         tp_pf_valid = 1'b0;
  logic         tp_pf_ready;
  logic [45:0]  tp_pf_addr = '0;
  logic [3:0]   tp_pf_src = '0;
  logic         tp_evict_valid = 1'b0;
  logic         tp_evict_ready;
  logic [45:0]  tp_evict_addr = '0;
  logic [3:0]   tp_evict_src = '0;
  logic         tp_use_valid = 1'b0;
  logic         tp_use_ready;
  logic [3:0]   tp_use_src = '0;
  logic         tp_drsp_valid;
  logic [1:0]   tp_drsp_outcome;
  logic [5:0]   tp_drsp_entry;
  logic         tp_prsp_valid;
  logic [1:0]   tp_prsp_outcome;
  logic [5:0]   tp_prsp_entry;
  logic         tp_fill_valid;
  logic         tp_fill_ready = 1'b1;
  logic [45:0]  tp_fill_addr;
  logic [3:0]   tp_fill_src;
  logic         tp_fill_low_pri;
  logic [3:0]   tp_fill_way;
  logic         tp_fill_done = 1'b0;
  logic         tp_way_valid;
  logic         tp_way_ready = 1'b1;
  logic [45:0]  tp_way_addr;
  logic         tp_grant_valid = 1'b0;
  logic [3:0]   tp_grant_way = '0;
  logic         tp_wake_valid;
  logic         tp_wake_ready = 1'b1;
  logic [27:0]  tp_wake_req;
  logic [45:0]  tp_wake_addr;
  logic         db_wr_valid;
  logic         db_wr_ready = 1'b1;
  logic [45:0]  db_wr_addr;
  logic [511:0] db_wr_data;
  logic         db_wr_low_pri;
  logic [3:0]   db_wr_way;
  logic         ms_req_valid;
  logic         ms_req_ready = 1'b1;
  logic [45:0]  ms_req_addr;
  logic [5:0]   ms_req_id;
  logic         ms_req_prefetch;
  logic         ms_req_promote;
  logic         ms_fill_valid = 1'b0;
  logic         ms_fill_ready;
  logic [5:0]   ms_fill_id = '0;
  logic         ms_fill_beat = 1'b0;
  logic [255:0] ms_fill_data = '0;
  logic         ms_idle = 1'b1;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         thr_valid;
  logic         thr_ready = 1'b1;
  logic [3:0]   thr_src;
  logic [2:0]   thr_level;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  akermanite_fq dut (.*);

  // CLOCKS
  // ctl_clk rises on every second rising edge of clk.
  always #0.578 clk = !clk;

  initial begin
    #0.578;
    forever begin
      ctl_clk = 1'b1;
      #1.156;
      ctl_clk = 1'b0;
      #1.156;
    end
  end

  // CONTROL OUTPUTS
  // Every valid and ready output, and scan_out, which the interface
  // specification defines as low until scan is inserted. Checked at each
  // falling edge of clk.
  int unknown [CONTROLS];
  int cycle;
  string phase;

  // Unknown bits are found by a reduction XOR, because Icarus 13 takes an
  // if branch on $isunknown of a concatenation even when every bit is known.
  task automatic check(input int index, input string name, input logic [15:0] value);
    if ((^value) === 1'bx) begin
      if (unknown[index] == 0)
        $display("FAIL %s is unknown in cycle %0d %s", name, cycle, phase);
      unknown[index]++;
    end
  endtask

  task automatic check_controls();
    check(0, "tp_dmd_ready", tp_dmd_ready);
    check(1, "tp_pf_ready", tp_pf_ready);
    check(2, "tp_evict_ready", tp_evict_ready);
    check(3, "tp_use_ready", tp_use_ready);
    check(4, "tp_drsp_valid", tp_drsp_valid);
    check(5, "tp_prsp_valid", tp_prsp_valid);
    check(6, "tp_fill_valid", tp_fill_valid);
    check(7, "tp_wake_valid", tp_wake_valid);
    check(8, "db_wr_valid", db_wr_valid);
    check(9, "ms_req_valid", ms_req_valid);
    check(10, "ms_fill_ready", ms_fill_ready);
    check(11, "axi_awready", axi_awready);
    check(12, "axi_wready", axi_wready);
    check(13, "axi_bvalid", axi_bvalid);
    check(14, "axi_arready", axi_arready);
    check(15, "axi_rvalid", axi_rvalid);
    check(16, "thr_valid", thr_valid);
    check(17, "scan_out", scan_out);
    check(18, "tp_way_valid", tp_way_valid);
  endtask

  // PAYLOAD OUTPUTS
  // Not judged. The interface specification defines a payload only while its
  // valid is high, and the block loads most payload registers without a
  // reset. They are listed when unknown at the end of the window.
  task automatic note_payloads();
    if ((^{tp_drsp_outcome, tp_drsp_entry}) === 1'bx) $display("NOTE tp_drsp_outcome, tp_drsp_entry unknown");
    if ((^{tp_prsp_outcome, tp_prsp_entry}) === 1'bx) $display("NOTE tp_prsp_outcome, tp_prsp_entry unknown");
    if ((^{tp_fill_addr, tp_fill_src, tp_fill_low_pri, tp_fill_way}) === 1'bx)
      $display("NOTE tp_fill_addr, tp_fill_src, tp_fill_low_pri, tp_fill_way unknown");
    if ((^tp_way_addr) === 1'bx) $display("NOTE tp_way_addr unknown");
    if ((^{tp_wake_req, tp_wake_addr}) === 1'bx) $display("NOTE tp_wake_req, tp_wake_addr unknown");
    if ((^{db_wr_addr, db_wr_low_pri, db_wr_way}) === 1'bx) $display("NOTE db_wr_addr, db_wr_low_pri, db_wr_way unknown");
    if ((^db_wr_data) === 1'bx) $display("NOTE db_wr_data unknown");
    if ((^{ms_req_addr, ms_req_id, ms_req_prefetch, ms_req_promote}) === 1'bx)
      $display("NOTE ms_req_addr, ms_req_id, ms_req_prefetch, ms_req_promote unknown");
    if ((^{axi_bresp, axi_rdata, axi_rresp}) === 1'bx) $display("NOTE axi_bresp, axi_rdata, axi_rresp unknown");
    if ((^{thr_src, thr_level}) === 1'bx) $display("NOTE thr_src, thr_level unknown");
  endtask

  // REGISTER READS
  // Every register that the specification gives a reset value, read once
  // after the window. Data and response must be known.
  int read_errors;

  task automatic read_register(input logic [11:0] address);
    int waited;
    @(negedge ctl_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (!(axi_arready === 1'b1) && waited < 16);
    @(negedge ctl_clk);
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    waited = 0;
    while (!(axi_rvalid === 1'b1) && waited < 16) begin
      @(negedge ctl_clk);
      waited++;
    end
    if (axi_rvalid !== 1'b1) begin
      $display("FAIL read of 0x%03h: no response", address);
      read_errors++;
    end else if ((^{axi_rdata, axi_rresp}) === 1'bx) begin
      $display("FAIL read of 0x%03h: data %h, response %b", address, axi_rdata, axi_rresp);
      read_errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    int failed;

    for (int i = 0; i < CONTROLS; i++)
      unknown[i] = 0;
    read_errors = 0;
    phase = "of reset";
    for (cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= FIRST_CHECK)
        check_controls();
    end
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;

    phase = "after release";
    for (cycle = 1; cycle <= AFTER_RELEASE; cycle++) begin
      @(negedge clk);
      check_controls();
    end
    note_payloads();

    for (int address = 'h000; address <= 'h028; address += 4)
      read_register(address);
    for (int address = 'h100; address < 'h200; address += 4)
      read_register(address);

    $display("NOTE %0d control outputs checked in cycles %0d to %0d of reset and 1 to %0d after release",
             CONTROLS, FIRST_CHECK, RESET_CYCLES, AFTER_RELEASE);
    failed = read_errors;
    for (int i = 0; i < CONTROLS; i++)
      if (unknown[i] != 0)
        failed++;
    if (failed != 0)
      $display("RESET XCHECK FAIL (%0d)", failed);
    else
      $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
