// Per-interval averaging and aggressiveness stepping of the prefetcher sources.
module fq_throttle (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                core_in_reset,

  input  logic                interval_toggle,
  input  logic [16*4*16-1:0]  snapshot,

  input  logic                throttle_enable,
  input  logic [9:0]          accuracy_low,
  input  logic [9:0]          accuracy_high,
  input  logic [9:0]          lateness,
  input  logic [9:0]          pollution,

  output logic                thr_valid,
  input  logic                thr_ready,
  output logic [3:0]          thr_src,
  output logic [2:0]          thr_level,

  output logic [16*3-1:0]     levels,
  output logic [16*4*16-1:0]  averages,
  output logic [15:0]         interval_count
);

  // INTERVAL END
  // The copy of the toggle follows 0 while the core is in reset, where the
  // toggle itself is forced to 0, so a core reset never looks like an end.
  logic       toggle_seen;
  logic       start;
  logic       running;
  logic [3:0] index;

  assign start = !running & !core_in_reset & (interval_toggle != toggle_seen);

  always_ff @(posedge clk) begin
    if (!rst_n | core_in_reset)
      toggle_seen <= 1'b0;
    else if (start)
      toggle_seen <= interval_toggle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n | core_in_reset)
      interval_count <= '0;
    else if (start)
      interval_count <= interval_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      index <= '0;
    end else if (start) begin
      running <= 1'b1;
      index <= '0;
    end else if (running) begin
      running <= index != 4'd15;
      index <= index + 4'd1;
    end
  end

  // AVERAGING
  // Every source register takes the shared new-average bus, and only the
  // source in process is clocked, so the registers need no hold mux.
  logic [63:0] source_snapshot;
  logic [63:0] source_average;
  logic [63:0] new_average;
  logic [63:0] average_data;

  assign source_snapshot = snapshot[index*64 +: 64];
  assign source_average = averages[index*64 +: 64];

  for (genvar k = 0; k < 4; k++) begin : g_average
    logic [16:0] sum;

    assign sum = {1'b0, source_average[k*16 +: 16]} + {1'b0, source_snapshot[k*16 +: 16]};
    assign new_average[k*16 +: 16] = sum[16:1];
  end

  assign average_data = rst_n ? new_average : '0;

  for (genvar s = 0; s < 16; s++) begin : g_source
    logic [63:0] average;
    logic        average_enable;
    logic        average_clk;

    assign average_enable = !rst_n | (running & (index == 4'(s)));

    fq_clock_gate u_average_gate (
      .clk       (clk),
      .enable    (average_enable),
      .scan_en   (scan_en),
      .gated_clk (average_clk)
    );

    always_ff @(posedge average_clk) begin
      average <= average_data;
    end

    assign averages[s*64 +: 64] = average;
  end

  // CLASSIFICATION
  logic        stage_valid;
  logic [3:0]  stage_src;
  logic [63:0] stage_average;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= running;
  end

  always_ff @(posedge clk) begin
    if (running) begin
      stage_src <= index;
      stage_average <= new_average;
    end
  end

  logic [15:0] issued;
  logic [15:0] used;
  logic [15:0] late;
  logic [15:0] evicted;
  logic        accuracy_is_high;
  logic        accuracy_is_low;
  logic        is_late;
  logic        is_polluting;
  logic [25:0] high_product;
  logic [25:0] low_product;
  logic [25:0] late_product;
  logic [25:0] pollution_product;

  assign issued = stage_average[15:0];
  assign used = stage_average[31:16];
  assign late = stage_average[47:32];
  assign evicted = stage_average[63:48];

  assign high_product = accuracy_high * issued;
  assign low_product = accuracy_low * issued;
  assign late_product = lateness * used;
  assign pollution_product = pollution * issued;

  assign accuracy_is_high = {used, 10'b0} >= high_product;
  assign accuracy_is_low = !accuracy_is_high & ({used, 10'b0} < low_product);
  assign is_late = (used != '0) & ({late, 10'b0} >= late_product);
  assign is_polluting = {evicted, 10'b0} >= pollution_product;

  // LEVEL STEP
  logic [2:0] old_level;
  logic [2:0] new_level;
  logic       step_up;
  logic       step_down;
  logic       level_change;

  assign old_level = levels[stage_src*3 +: 3];

  // Table 2 of "Feedback Directed Prefetching", keyed {high, low, late, polluting}
  always_comb begin
    step_up = 1'b0;
    step_down = 1'b0;
    case ({accuracy_is_high, accuracy_is_low, is_late, is_polluting})
      4'b1010: step_up = 1'b1;
      4'b1011: step_up = 1'b1;
      4'b1001: step_down = 1'b1;
      4'b0010: step_up = 1'b1;
      4'b0011: step_down = 1'b1;
      4'b0001: step_down = 1'b1;
      4'b0111: step_down = 1'b1;
      4'b0100: step_down = 1'b1;
      4'b0101: step_down = 1'b1;
      default: ;
    endcase
  end

  always_comb begin
    new_level = old_level;
    if (throttle_enable & (issued != '0)) begin
      if (step_up & (old_level != 3'd4))
        new_level = old_level + 3'd1;
      else if (step_down & (old_level != 3'd0))
        new_level = old_level - 3'd1;
    end
  end

  assign level_change = stage_valid & (new_level != old_level);

  for (genvar s = 0; s < 16; s++) begin : g_level
    always_ff @(posedge clk) begin
      if (!rst_n)
        levels[s*3 +: 3] <= 3'd2;
      else if (stage_valid & (stage_src == 4'(s)))
        levels[s*3 +: 3] <= new_level;
    end
  end

  // MESSAGES
  // A change of the source being loaded into the link register this cycle
  // is loaded directly, so it needs no second message. Every source is
  // pending after a control reset, so the prefetchers learn the reset
  // levels.
  logic [15:0] pending;
  logic [15:0] load;
  logic [3:0]  first_src;
  logic        any_pending;
  logic        advance;

  assign any_pending = |pending;
  assign advance = !thr_valid | thr_ready;

  always_comb begin
    first_src = '0;
    for (int s = 15; s >= 0; s--) begin
      if (pending[s])
        first_src = 4'(s);
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_pending
    assign load[s] = advance & pending[s] & (first_src == 4'(s));

    always_ff @(posedge clk) begin
      if (!rst_n)
        pending[s] <= 1'b1;
      else if (load[s])
        pending[s] <= 1'b0;
      else if (level_change & (stage_src == 4'(s)))
        pending[s] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thr_valid <= 1'b0;
      thr_src <= '0;
      thr_level <= '0;
    end else if (advance) begin
      thr_valid <= any_pending;
      if (any_pending) begin
        thr_src <= first_src;
        thr_level <= (level_change & (stage_src == first_src)) ? new_level : levels[first_src*3 +: 3];
      end
    end
  end

endmodule
