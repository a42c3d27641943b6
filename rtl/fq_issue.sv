// Line reads and promotions to the mesh stop, in strict class priority.
module fq_issue #(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  demand_read_valid,
  input  logic [5:0]            demand_read_entry,
  input  logic                  prefetch_read_valid,
  input  logic [5:0]            prefetch_read_entry,
  input  logic                  promote_valid,
  input  logic [5:0]            promote_entry,

  input  logic [ENTRIES-1:0]    entry_filled,
  input  logic [ENTRIES*46-1:0] entry_addr,
  input  logic                  beat0_valid,
  input  logic [5:0]            beat0_entry,

  output logic                  ms_req_valid,
  input  logic                  ms_req_ready,
  output logic [45:0]           ms_req_addr,
  output logic [5:0]            ms_req_id,
  output logic                  ms_req_prefetch,
  output logic                  ms_req_promote,

  output logic                  read_sent_valid,
  output logic [5:0]            read_sent_entry,
  output logic                  promotion_busy,
  output logic                  promotion_sent
);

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

  // Two-level search for the lowest set bit: the first bit within each
  // group of eight and the first group that has one. This keeps the choice
  // shallow enough for one cycle together with the address selection.
  localparam int GROUPS = (ENTRIES + 7) / 8;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [GROUPS*8-1:0] padded;
    logic [GROUPS*8-1:0] local_first;
    logic [GROUPS-1:0]   group_any;
    logic [GROUPS-1:0]   group_first;
    logic [GROUPS*8-1:0] first;
    logic                seen;
    padded = (GROUPS*8)'(bits);
    for (int g = 0; g < GROUPS; g++) begin
      seen = 1'b0;
      for (int b = 0; b < 8; b++) begin
        local_first[g*8+b] = padded[g*8+b] & !seen;
        seen = seen | padded[g*8+b];
      end
      group_any[g] = seen;
    end
    seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_any[g] & !seen;
      seen = seen | group_any[g];
    end
    for (int i = 0; i < GROUPS*8; i++)
      first[i] = local_first[i] & group_first[i/8];
    return first[ENTRIES-1:0];
  endfunction

  // WAITING MESSAGES
  // A message counts as waiting from the cycle after the lookup that made
  // it, so the registered pushes and promotions join the pending vectors
  // before the choice.
  logic [ENTRIES-1:0] read_pending;
  logic [ENTRIES-1:0] read_demand;
  logic [ENTRIES-1:0] promotion_pending;
  logic [ENTRIES-1:0] pushed_demand;
  logic [ENTRIES-1:0] pushed_prefetch;
  logic [ENTRIES-1:0] promoted_now;
  logic [ENTRIES-1:0] beat0_done;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] demand_class;
  logic [ENTRIES-1:0] promotion_new;
  logic [ENTRIES-1:0] promotion_waiting;
  logic [ENTRIES-1:0] demand_reads;
  logic [ENTRIES-1:0] prefetch_reads;
  logic [ENTRIES-1:0] promotion_masked;

  assign pushed_demand = demand_read_valid ? decode(demand_read_entry) : '0;
  assign pushed_prefetch = prefetch_read_valid ? decode(prefetch_read_entry) : '0;
  assign promoted_now = promote_valid ? decode(promote_entry) : '0;
  assign beat0_done = beat0_valid ? decode(beat0_entry) : '0;

  assign pending = read_pending | pushed_demand | pushed_prefetch;
  assign demand_class = read_demand | pushed_demand | promoted_now;

  // A promotion is queued only for a read already presented and not yet
  // answered by beat 0. A beat 0 being checked in the fill stage now
  // cancels it at once, but its legality is known late, so the choice is
  // prepared both with and without that entry.
  assign promotion_new = promoted_now & ~pending & ~entry_filled;
  assign promotion_waiting = promotion_pending | promotion_new;
  assign promotion_masked = promotion_waiting & ~decode(beat0_entry);
  assign demand_reads = pending & demand_class;
  assign prefetch_reads = pending & ~demand_class;

  // CHOICE
  logic               any_demand;
  logic               any_promotion;
  logic               any_prefetch;
  logic               load;
  logic               take;
  logic               take_promotion;
  logic [ENTRIES-1:0] demand_first;
  logic [ENTRIES-1:0] promotion_first;
  logic [ENTRIES-1:0] prefetch_first;
  logic [ENTRIES-1:0] chosen;
  logic [ENTRIES-1:0] taken_reads;
  logic [ENTRIES-1:0] taken_promotions;
  logic [45:0]        chosen_addr;

  assign any_demand = |demand_reads;
  assign any_promotion = beat0_valid ? |promotion_masked : |promotion_waiting;
  assign any_prefetch = |prefetch_reads;
  assign load = !ms_req_valid | ms_req_ready;
  assign take = load & (any_demand | any_promotion | any_prefetch);
  assign take_promotion = !any_demand & any_promotion;

  assign demand_first = lowest(demand_reads);
  assign promotion_first = beat0_valid ? lowest(promotion_masked) : lowest(promotion_waiting);
  assign prefetch_first = lowest(prefetch_reads);
  assign chosen = demand_first
                | (promotion_first & {ENTRIES{!any_demand}})
                | (prefetch_first & {ENTRIES{!any_demand & !any_promotion}});

  always_comb begin
    chosen_addr = '0;
    for (int e = 0; e < ENTRIES; e++)
      chosen_addr = chosen_addr | (entry_addr[e*46 +: 46] & {46{chosen[e]}});
  end

  assign taken_reads = chosen & {ENTRIES{take & !take_promotion}};
  assign taken_promotions = chosen & {ENTRIES{take & take_promotion}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
      promotion_pending <= '0;
    end else begin
      read_pending <= pending & ~taken_reads;
      promotion_pending <= promotion_waiting & ~beat0_done & ~taken_promotions;
    end
  end

  always_ff @(posedge clk) begin
    read_demand <= demand_class & pending & ~taken_reads;
  end

  // OUTPUT REGISTER
  logic message_clk;

  fq_clock_gate u_message_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (message_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      ms_req_valid <= 1'b0;
    else if (load)
      ms_req_valid <= take;
  end

  always_ff @(posedge message_clk) begin
    ms_req_addr <= chosen_addr;
    ms_req_id <= encode(chosen);
    ms_req_prefetch <= !any_demand & !any_promotion;
    ms_req_promote <= take_promotion;
  end

  assign promotion_busy = ms_req_valid & ms_req_promote;
  assign promotion_sent = promotion_busy & ms_req_ready;

  // READ SENT
  // The entry turns to read sent one cycle after the transfer, so a beat 0
  // accepted in the transfer cycle itself still finds no read outstanding.
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_sent_valid <= 1'b0;
    else
      read_sent_valid <= ms_req_valid & ms_req_ready & !ms_req_promote;
  end

  always_ff @(posedge clk) begin
    read_sent_entry <= ms_req_id;
  end

endmodule
