`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 48;

  // PORTS
  // Functional inputs are held low, resets inactive.
  logic         clk = 1'b0;
  logic         ctl_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ctl_rst_n = 1'b1;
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
  logic         tp_fill_ready = 1'b0;
  logic [45:0]  tp_fill_addr;
  logic [3:0]   tp_fill_src;
  logic         tp_fill_low_pri;
  logic [3:0]   tp_fill_way;
  logic         tp_fill_done = 1'b0;
  logic         tp_way_valid;
  logic         tp_way_ready = 1'b0;
  logic [45:0]  tp_way_addr;
  logic         tp_grant_valid = 1'b0;
  logic [3:0]   tp_grant_way = '0;
  logic         tp_wake_valid;
  logic         tp_wake_ready = 1'b0;
  logic [27:0]  tp_wake_req;
  logic [45:0]  tp_wake_addr;
  logic         db_wr_valid;
  logic         db_wr_ready = 1'b0;
  logic [45:0]  db_wr_addr;
  logic [511:0] db_wr_data;
  logic         db_wr_low_pri;
  logic [3:0]   db_wr_way;
  logic         ms_req_valid;
  logic         ms_req_ready = 1'b0;
  logic [45:0]  ms_req_addr;
  logic [5:0]   ms_req_id;
  logic         ms_req_prefetch;
  logic         ms_req_promote;
  logic         ms_fill_valid = 1'b0;
  logic         ms_fill_ready;
  logic [5:0]   ms_fill_id = '0;
  logic         ms_fill_beat = 1'b0;
  logic [255:0] ms_fill_data = '0;
  logic         ms_idle = 1'b0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         thr_valid;
  logic         thr_ready = 1'b0;
  logic [3:0]   thr_src;
  logic [2:0]   thr_level;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  akermanite_fq dut (.*);

  // CHAIN DESCRIPTION
  int length [CHAINS];
  int inverters [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int file;
    int count;
    int k;
    int flops;
    int turns;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN SHIFT FAIL: no +chains= file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN SHIFT FAIL: cannot open %s", path);
    count = 0;
    while ($fscanf(file, "%d %d %d\n", k, flops, turns) == 3) begin
      if (k < 0 || k >= CHAINS || flops < 1)
        $fatal(1, "SCAN SHIFT FAIL: bad line for chain %0d in %s", k, path);
      length[k] = flops;
      inverters[k] = turns;
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "SCAN SHIFT FAIL: %s describes %0d chains, expected %0d", path, count, CHAINS);
  endtask

  // PATTERN
  // Eight alternating pairs, then a single one at a position of each
  // chain's own, so that a chain whose bits come from another one fails.
  function automatic logic pattern_bit(int k, int position);
    if (position < 0 || position >= PATTERN)
      return 1'b0;
    if (position < 16)
      return position % 2 == 0;
    return position - 16 == 2 * k;
  endfunction

  // SHIFT
  // scan_in changes while the clocks are low. After rising edge e the output
  // holds the bit shifted in at edge e - length + 1, inverted once for each
  // flop (QN) and each inverter on the way.
  int compared [CHAINS];
  int errors [CHAINS];

  initial begin
    int position;
    logic expected;
    int failed;

    read_chains();
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] > longest)
        longest = length[k];
      compared[k] = 0;
      errors[k] = 0;
    end

    for (int e = 0; e < longest + PATTERN; e++) begin
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern_bit(k, e);
      #5;
      clk = 1'b1;
      ctl_clk = 1'b1;
      #4;
      for (int k = 0; k < CHAINS; k++) begin
        position = e - length[k] + 1;
        if (position >= 0 && position < PATTERN) begin
          expected = pattern_bit(k, position) ^ ((length[k] + inverters[k]) % 2 == 1);
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 4)
              $display("FAIL chain %0d: bit %0d of the pattern came out as %b after %0d edges, expected %b",
                       k, position, scan_out[k], length[k], expected);
            errors[k]++;
          end
        end
      end
      #1;
      clk = 1'b0;
      ctl_clk = 1'b0;
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (compared[k] != PATTERN || errors[k] != 0) begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d inverters, %0d of %0d bits wrong", k, length[k], inverters[k],
                 errors[k], compared[k]);
      end else begin
        $display("PASS chain %0d: %0d flops, %0d inverters, %0d bits", k, length[k], inverters[k], compared[k]);
      end
    end
    if (failed != 0)
      $display("SCAN SHIFT FAIL (%0d chains)", failed);
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
