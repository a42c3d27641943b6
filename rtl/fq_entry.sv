// One fill queue entry with its address compares.
module fq_entry (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        demand_valid,
  input  logic [45:0] demand_addr,
  input  logic [45:0] prefetch_addr,
  output logic        demand_match,
  output logic        prefetch_match,
  output logic        merge,

  input  logic        head0,
  input  logic        head1,
  input  logic [45:0] head0_addr,
  input  logic [3:0]  head0_source,
  input  logic        head0_prefetch,
  input  logic [45:0] head1_addr,
  input  logic [3:0]  head1_source,
  input  logic        allocate,
  input  logic        allocate_demand,

  input  logic        read_sent,
  input  logic        beat0_done,
  input  logic        beat1_done,
  input  logic        release_entry,

  output logic        valid,
  output logic [45:0] addr,
  output logic [3:0]  source,
  output logic        prefetch,
  output logic        promoted,
  output logic [2:0]  waiters,
  output logic        outstanding,
  output logic        filled
);

  localparam logic [1:0] QUEUED  = 2'd0;
  localparam logic [1:0] SENT    = 2'd1;
  localparam logic [1:0] FILLING = 2'd2;
  localparam logic [1:0] CLOSED  = 2'd3;

  logic [1:0] state;
  logic       mergeable;   // valid, not closed, fewer than four waiters

  // COMPARES
  assign demand_match = valid & (addr == demand_addr);
  assign prefetch_match = valid & (addr == prefetch_addr);
  assign merge = demand_valid & demand_match & mergeable;

  assign outstanding = valid & (state == SENT);
  assign filled = state[1];

  // LINE FIELDS
  // A head is always free, so its fields are loaded every cycle whether or
  // not it is allocated. This keeps the lookup decision off their enables.
  always_ff @(posedge clk) begin
    if (head0) begin
      addr <= head0_addr;
      source <= head0_source;
      prefetch <= head0_prefetch;
    end else if (head1) begin
      addr <= head1_addr;
      source <= head1_source;
      prefetch <= 1'b1;
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      mergeable <= 1'b0;
    end else if (allocate) begin
      valid <= 1'b1;
      mergeable <= 1'b1;
    end else begin
      valid <= valid & !release_entry;
      mergeable <= mergeable & !(merge & waiters[1] & waiters[0]) & !beat1_done & !release_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      state <= QUEUED;
      waiters <= {2'b0, allocate_demand};
      promoted <= 1'b0;
    end else begin
      if (read_sent)
        state <= SENT;
      if (beat0_done)
        state <= FILLING;
      if (beat1_done)
        state <= CLOSED;
      if (merge) begin
        waiters <= waiters + 3'd1;
        promoted <= 1'b1;
      end
    end
  end

endmodule
