// Per-source prefetch event counts and the interval timer.
module fq_counters (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                ctl_in_reset,

  input  logic                use_valid,
  output logic                use_ready,
  input  logic [3:0]          use_src,

  input  logic                evict_event,
  input  logic [3:0]          evict_src,
  input  logic                issue_event,
  input  logic [3:0]          issue_src,
  input  logic                late_event,
  input  logic [3:0]          late_src,

  input  logic [15:0]         interval_length,
  output logic                interval_end,
  output logic                interval_toggle,
  output logic [16*4*16-1:0]  snapshot
);

  logic clear;
  logic awake;

  assign clear = !rst_n | ctl_in_reset;
  assign use_ready = awake & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      awake <= 1'b0;
    else
      awake <= 1'b1;
  end

  // EVENT REGISTERS
  // Events are counted one cycle after they happen, to keep the counter
  // adders off the port and lookup paths.
  logic       use_seen;
  logic       evict_seen;
  logic       issue_seen;
  logic       late_seen;
  logic [3:0] use_seen_src;
  logic [3:0] evict_seen_src;
  logic [3:0] issue_seen_src;
  logic [3:0] late_seen_src;

  always_ff @(posedge clk) begin
    if (clear) begin
      use_seen <= 1'b0;
      evict_seen <= 1'b0;
      issue_seen <= 1'b0;
      late_seen <= 1'b0;
    end else begin
      use_seen <= use_valid & use_ready;
      evict_seen <= evict_event;
      issue_seen <= issue_event;
      late_seen <= late_event;
    end
  end

  always_ff @(posedge clk) begin
    use_seen_src <= use_src;
    evict_seen_src <= evict_src;
    issue_seen_src <= issue_src;
    late_seen_src <= late_src;
  end

  // INTERVAL TIMER
  // The length is compared one cycle ahead, so the end that clears 1,024
  // counters comes straight from a register.
  logic [15:0] timer;
  logic        last_cycle;     // final cycle of the interval
  logic        reach;

  assign reach = {1'b0, timer} + 17'd2 >= {1'b0, interval_length};
  assign interval_end = last_cycle & !clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      timer <= '0;
      last_cycle <= 1'b0;
      interval_toggle <= 1'b0;
    end else begin
      timer <= last_cycle ? '0 : timer + 16'd1;
      last_cycle <= !last_cycle & reach;
      interval_toggle <= interval_toggle ^ last_cycle;
    end
  end

  // COUNTS
  logic snapshot_clk;

  fq_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (interval_end),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  for (genvar s = 0; s < 16; s++) begin : g_source
    logic [1:0]  increment [4];
    logic [15:0] count [4];
    logic [15:0] count_next [4];
    logic        count_enable;
    logic        count_clk;

    assign increment[0] = {1'b0, issue_seen & (issue_seen_src == 4'(s))};
    assign increment[1] = 2'(use_seen & (use_seen_src == 4'(s))) + 2'(late_seen & (late_seen_src == 4'(s)));
    assign increment[2] = {1'b0, late_seen & (late_seen_src == 4'(s))};
    assign increment[3] = {1'b0, evict_seen & (evict_seen_src == 4'(s))};

    assign count_enable = clear | last_cycle | (|increment[0]) | (|increment[1]) | (|increment[3]);

    fq_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (count_enable),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    for (genvar k = 0; k < 4; k++) begin : g_count
      logic [16:0] sum;

      assign sum = {1'b0, count[k]} + {15'b0, increment[k]};
      assign count_next[k] = sum[16] ? 16'hffff : sum[15:0];

      always_ff @(posedge count_clk) begin
        if (clear | last_cycle)
          count[k] <= '0;
        else
          count[k] <= count_next[k];
      end

      always_ff @(posedge snapshot_clk) begin
        snapshot[(s*4+k)*16 +: 16] <= count_next[k];
      end
    end
  end

endmodule
