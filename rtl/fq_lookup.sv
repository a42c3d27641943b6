// Demand and prefetch lookup against the fill queue entries, with the free list.
module fq_lookup #(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  tp_dmd_valid,
  output logic                  tp_dmd_ready,
  input  logic [45:0]           tp_dmd_addr,
  input  logic [27:0]           tp_dmd_req,
  input  logic                  tp_pf_valid,
  output logic                  tp_pf_ready,
  input  logic [45:0]           tp_pf_addr,
  input  logic [3:0]            tp_pf_src,
  output logic                  tp_drsp_valid,
  output logic [1:0]            tp_drsp_outcome,
  output logic [5:0]            tp_drsp_entry,
  output logic                  tp_prsp_valid,
  output logic [1:0]            tp_prsp_outcome,
  output logic [5:0]            tp_prsp_entry,

  input  logic                  ms_idle,
  output logic                  core_open,

  input  logic                  filter_enable,
  input  logic [5:0]            demand_reserve,
  input  logic                  filter_busy,
  output logic                  filter_lookup_valid,
  output logic [45:0]           filter_lookup_addr,
  input  logic                  filter_hit,

  output logic                  issue_event,
  output logic [3:0]            issue_src,
  output logic                  promote_valid,
  output logic [5:0]            promote_entry,
  output logic [3:0]            promote_src,

  output logic                  waiter_write_valid,
  output logic [5:0]            waiter_write_entry,
  output logic [1:0]            waiter_write_slot,
  output logic [27:0]           waiter_write_req,

  output logic                  demand_read_valid,
  output logic [5:0]            demand_read_entry,
  output logic                  prefetch_read_valid,
  output logic [5:0]            prefetch_read_entry,

  input  logic                  read_sent_valid,
  input  logic [5:0]            read_sent_entry,
  input  logic                  beat0_valid,
  input  logic [5:0]            beat0_entry,
  input  logic                  beat1_valid,
  input  logic [5:0]            beat1_entry,
  input  logic [ENTRIES-1:0]    release_entries,
  input  logic [1:0]            release_count,

  output logic [ENTRIES*46-1:0] entry_addr,
  output logic [ENTRIES*4-1:0]  entry_source,
  output logic [ENTRIES-1:0]    entry_prefetch,
  output logic [ENTRIES-1:0]    entry_promoted,
  output logic [ENTRIES*3-1:0]  entry_waiters,
  output logic [ENTRIES-1:0]    entry_outstanding,
  output logic [ENTRIES-1:0]    entry_filled,
  output logic [ENTRIES-1:0]    entry_merge
);

  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int ROOM_BITS = (COUNT_BITS > 6 ? COUNT_BITS : 6) + 1;  // holds RESERVE + 1

  localparam logic [1:0] ALLOCATE = 2'd0;
  localparam logic [1:0] MERGE    = 2'd1;
  localparam logic [1:0] RETRY    = 2'd2;

  localparam logic [1:0] ADMIT     = 2'd0;
  localparam logic [1:0] FILTERED  = 2'd1;
  localparam logic [1:0] DUPLICATE = 2'd2;
  localparam logic [1:0] REFUSED   = 2'd3;

  // ENTRY VECTORS
  function automatic logic [ENTRIES-1:0] decode(input logic [5:0] index);
    logic [ENTRIES-1:0] onehot;
    for (int e = 0; e < ENTRIES; e++)
      onehot[e] = index == 6'(e);
    return onehot;
  endfunction

  function automatic logic [5:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++)
      index = index | (onehot[e] ? 6'(e) : 6'd0);
    return index;
  endfunction

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below = {bits[ENTRIES-2:0], 1'b0};
    for (int shift = 1; shift < ENTRIES; shift = shift * 2)
      below = below | (below << shift);
    return bits & ~below;
  endfunction

  function automatic logic [ENTRIES-1:0] highest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] above;
    above = {1'b0, bits[ENTRIES-1:1]};
    for (int shift = 1; shift < ENTRIES; shift = shift * 2)
      above = above | (above >> shift);
    return bits & ~above;
  endfunction

  // OPEN GATE
  logic open;

  always_ff @(posedge clk) begin
    if (!rst_n)
      open <= 1'b0;
    else
      open <= open | ms_idle;
  end

  assign core_open = open;

  // DEMAND PORT REGISTER
  logic        demand_accept;
  logic        demand_valid;
  logic [45:0] demand_addr;
  logic [27:0] demand_req;
  logic        demand_clk;

  assign tp_dmd_ready = open & rst_n;
  assign demand_accept = tp_dmd_valid & tp_dmd_ready;

  fq_clock_gate u_demand_gate (
    .clk       (clk),
    .enable    (demand_accept),
    .scan_en   (scan_en),
    .gated_clk (demand_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      demand_valid <= 1'b0;
    else
      demand_valid <= demand_accept;
  end

  always_ff @(posedge demand_clk) begin
    demand_addr <= tp_dmd_addr;
    demand_req <= tp_dmd_req;
  end

  // PREFETCH PORT AND STAGE REGISTERS
  logic        prefetch_accept;
  logic        prefetch_read;
  logic        prefetch_port_valid;
  logic [45:0] prefetch_port_addr;
  logic [3:0]  prefetch_port_src;
  logic        prefetch_port_clk;
  logic        prefetch_valid;
  logic [45:0] prefetch_addr;
  logic [3:0]  prefetch_src;
  logic        prefetch_clk;

  assign prefetch_read = prefetch_port_valid & !filter_busy;
  assign tp_pf_ready = open & rst_n & (!prefetch_port_valid | !filter_busy);
  assign prefetch_accept = tp_pf_valid & tp_pf_ready;
  assign filter_lookup_valid = prefetch_read;
  assign filter_lookup_addr = prefetch_port_addr;

  fq_clock_gate u_prefetch_port_gate (
    .clk       (clk),
    .enable    (prefetch_accept),
    .scan_en   (scan_en),
    .gated_clk (prefetch_port_clk)
  );

  fq_clock_gate u_prefetch_gate (
    .clk       (clk),
    .enable    (prefetch_read),
    .scan_en   (scan_en),
    .gated_clk (prefetch_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_port_valid <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      prefetch_port_valid <= prefetch_accept | (prefetch_port_valid & filter_busy);
      prefetch_valid <= prefetch_read;
    end
  end

  always_ff @(posedge prefetch_port_clk) begin
    prefetch_port_addr <= tp_pf_addr;
    prefetch_port_src <= tp_pf_src;
  end

  always_ff @(posedge prefetch_clk) begin
    prefetch_addr <= prefetch_port_addr;
    prefetch_src <= prefetch_port_src;
  end

  // FREE LIST HEADS
  logic [5:0]            head0;
  logic [5:0]            head1;
  logic                  head0_valid;
  logic                  head1_valid;
  logic [ENTRIES-1:0]    head0_select;
  logic [ENTRIES-1:0]    head1_select;
  logic [COUNT_BITS-1:0] free_count;
  logic                  room_one;     // a prefetch may take the last entry above the reserve
  logic                  room_two;     // the same after a demand allocation

  assign head0_select = head0_valid ? decode(head0) : '0;
  assign head1_select = head1_valid ? decode(head1) : '0;
  assign room_one = ROOM_BITS'(free_count) > ROOM_BITS'(demand_reserve);
  assign room_two = ROOM_BITS'(free_count) > ROOM_BITS'(demand_reserve) + ROOM_BITS'(1);

  // ENTRIES
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] demand_match;
  logic [ENTRIES-1:0] prefetch_match;
  logic [ENTRIES-1:0] merge;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] read_sent;
  logic [ENTRIES-1:0] beat0_done;
  logic [ENTRIES-1:0] beat1_done;
  logic               demand_allocate;
  logic               take_head0;
  logic               take_head1;
  logic [45:0]        head0_addr;
  logic [3:0]         head0_source;

  assign read_sent = read_sent_valid ? decode(read_sent_entry) : '0;
  assign beat0_done = beat0_valid ? decode(beat0_entry) : '0;
  assign beat1_done = beat1_valid ? decode(beat1_entry) : '0;
  assign allocate = (head0_select & {ENTRIES{take_head0}}) | (head1_select & {ENTRIES{take_head1}});
  assign head0_addr = demand_allocate ? demand_addr : prefetch_addr;
  assign head0_source = demand_allocate ? 4'd0 : prefetch_src;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    fq_entry u_entry (
      .clk             (clk),
      .rst_n           (rst_n),
      .demand_valid    (demand_valid),
      .demand_addr     (demand_addr),
      .prefetch_addr   (prefetch_addr),
      .demand_match    (demand_match[e]),
      .prefetch_match  (prefetch_match[e]),
      .merge           (merge[e]),
      .head0           (head0_select[e]),
      .head1           (head1_select[e]),
      .head0_addr      (head0_addr),
      .head0_source    (head0_source),
      .head0_prefetch  (!demand_allocate),
      .head1_addr      (prefetch_addr),
      .head1_source    (prefetch_src),
      .allocate        (allocate[e]),
      .allocate_demand (head0_select[e] & demand_allocate),
      .read_sent       (read_sent[e]),
      .beat0_done      (beat0_done[e]),
      .beat1_done      (beat1_done[e]),
      .release_entry   (release_entries[e]),
      .valid           (entry_valid[e]),
      .addr            (entry_addr[e*46 +: 46]),
      .source          (entry_source[e*4 +: 4]),
      .prefetch        (entry_prefetch[e]),
      .promoted        (entry_promoted[e]),
      .waiters         (entry_waiters[e*3 +: 3]),
      .outstanding     (entry_outstanding[e]),
      .filled          (entry_filled[e])
    );
  end

  assign entry_merge = merge;

  // DECISION
  // The demand is ordered ahead of the prefetch of the same cycle. Only the
  // demand can take head 0 ahead of a prefetch, so both allocate from the
  // front of the free list.
  logic demand_hit;
  logic demand_merge;
  logic same_line;
  logic prefetch_duplicate;
  logic prefetch_filtered;
  logic prefetch_admit;

  assign demand_hit = |demand_match;
  assign demand_merge = |merge;
  assign demand_allocate = demand_valid & !demand_hit & head0_valid;
  assign same_line = demand_valid & (demand_addr == prefetch_addr);
  assign prefetch_duplicate = (|prefetch_match) | same_line;
  assign prefetch_filtered = filter_enable & filter_hit;
  assign prefetch_admit = prefetch_valid & !prefetch_duplicate & !prefetch_filtered & (demand_allocate ? room_two : room_one);
  assign take_head0 = demand_allocate | prefetch_admit;
  assign take_head1 = demand_allocate & prefetch_admit;

  // NEXT HEADS
  // Candidates come from entries free now or released in this cycle, found
  // from both ends so that two distinct ones are ready without a second search.
  logic [ENTRIES-1:0] search;
  logic [ENTRIES-1:0] low_select;
  logic [ENTRIES-1:0] high_select;
  logic               low_found;
  logic               two_found;
  logic [5:0]         kept0;
  logic               kept0_valid;
  logic               kept1_valid;

  // The free count adds the releases ahead of the decision, which then
  // only chooses among three precomputed values.
  logic [COUNT_BITS-1:0] free_released;
  logic [COUNT_BITS-1:0] free_less_one;
  logic [COUNT_BITS-1:0] free_less_two;

  assign free_released = free_count + COUNT_BITS'(release_count);
  assign free_less_one = free_released - COUNT_BITS'(1);
  assign free_less_two = free_released - COUNT_BITS'(2);

  assign search = (~entry_valid | release_entries) & ~head0_select & ~head1_select;
  assign low_select = lowest(search);
  assign high_select = highest(search);
  assign low_found = |search;
  assign two_found = low_found & (low_select != high_select);
  assign kept0 = take_head0 ? head1 : head0;
  assign kept0_valid = take_head0 ? head1_valid & !take_head1 : head0_valid;
  assign kept1_valid = !take_head0 & head1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head0 <= 6'd0;
      head1 <= 6'd1;
      head0_valid <= 1'b1;
      head1_valid <= 1'b1;
      free_count <= COUNT_BITS'(ENTRIES);
    end else begin
      if (!kept0_valid) begin
        head0 <= encode(low_select);
        head1 <= encode(high_select);
        head0_valid <= low_found;
        head1_valid <= two_found;
      end else if (!kept1_valid) begin
        head0 <= kept0;
        head1 <= encode(low_select);
        head1_valid <= low_found;
      end
      if (take_head1)
        free_count <= free_less_two;
      else if (take_head0)
        free_count <= free_less_one;
      else
        free_count <= free_released;
    end
  end

  // ANSWERS
  logic [5:0] merge_entry;
  logic [5:0] prefetch_entry;

  assign merge_entry = encode(merge);
  assign prefetch_entry = demand_allocate ? head1 : head0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tp_drsp_valid <= 1'b0;
      tp_prsp_valid <= 1'b0;
    end else begin
      tp_drsp_valid <= demand_valid;
      tp_prsp_valid <= prefetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (demand_merge) begin
      tp_drsp_outcome <= MERGE;
      tp_drsp_entry <= merge_entry;
    end else if (demand_allocate) begin
      tp_drsp_outcome <= ALLOCATE;
      tp_drsp_entry <= head0;
    end else begin
      tp_drsp_outcome <= RETRY;
      tp_drsp_entry <= 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_duplicate) begin
      tp_prsp_outcome <= DUPLICATE;
      tp_prsp_entry <= 6'd0;
    end else if (prefetch_filtered) begin
      tp_prsp_outcome <= FILTERED;
      tp_prsp_entry <= 6'd0;
    end else if (prefetch_admit) begin
      tp_prsp_outcome <= ADMIT;
      tp_prsp_entry <= prefetch_entry;
    end else begin
      tp_prsp_outcome <= REFUSED;
      tp_prsp_entry <= 6'd0;
    end
  end

  // SIDE EFFECTS
  // Waiter writes, read requests and counter events leave one cycle after
  // the decision so that their consumers stay out of the lookup loop.
  logic [ENTRIES-1:0] late;
  logic [1:0]         merge_waiters;
  logic [3:0]         late_source;
  logic               request_clk;

  assign late = merge & entry_prefetch & ~entry_promoted;

  always_comb begin
    merge_waiters = '0;
    late_source = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      merge_waiters = merge_waiters | (entry_waiters[e*3 +: 2] & {2{merge[e]}});
      late_source = late_source | (entry_source[e*4 +: 4] & {4{late[e]}});
    end
  end

  fq_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (demand_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    waiter_write_req <= demand_req;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_write_valid <= 1'b0;
      demand_read_valid <= 1'b0;
      prefetch_read_valid <= 1'b0;
      promote_valid <= 1'b0;
      issue_event <= 1'b0;
    end else begin
      waiter_write_valid <= demand_allocate | demand_merge;
      demand_read_valid <= demand_allocate;
      prefetch_read_valid <= prefetch_admit;
      promote_valid <= |late;
      issue_event <= prefetch_admit;
    end
  end

  always_ff @(posedge clk) begin
    waiter_write_entry <= demand_merge ? merge_entry : head0;
    waiter_write_slot <= demand_merge ? merge_waiters : 2'd0;
    demand_read_entry <= head0;
    prefetch_read_entry <= prefetch_entry;
    promote_entry <= merge_entry;
    promote_src <= late_source;
    issue_src <= prefetch_src;
  end

endmodule
