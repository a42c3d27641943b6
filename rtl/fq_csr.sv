// AXI4-Lite control and status registers.
module fq_csr (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [11:0]         axi_awaddr,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [11:0]         axi_araddr,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,

  output logic                filter_enable,
  output logic                throttle_enable,
  output logic [15:0]         interval_length,
  output logic [5:0]          demand_reserve,
  output logic [9:0]          accuracy_low,
  output logic [9:0]          accuracy_high,
  output logic [9:0]          lateness,
  output logic [9:0]          pollution,

  input  logic                core_in_reset,
  input  logic                core_open,
  input  logic [15:0]         interval_count,
  input  logic [15:0]         order_errors,
  input  logic [15:0]         id_errors,
  input  logic [16*3-1:0]     levels,
  input  logic [16*4*16-1:0]  averages
);

  localparam logic [9:0] ID          = 10'h000;
  localparam logic [9:0] CONTROL     = 10'h001;
  localparam logic [9:0] INTERVAL    = 10'h002;
  localparam logic [9:0] RESERVE     = 10'h003;
  localparam logic [9:0] ACCURACY    = 10'h004;
  localparam logic [9:0] LATENESS    = 10'h005;
  localparam logic [9:0] POLLUTION   = 10'h006;
  localparam logic [9:0] STATUS      = 10'h007;
  localparam logic [9:0] FILL_ERRORS = 10'h008;
  localparam logic [9:0] LEVELS_LOW  = 10'h009;
  localparam logic [9:0] LEVELS_HIGH = 10'h00a;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic awake;

  always_ff @(posedge clk) begin
    if (!rst_n)
      awake <= 1'b0;
    else
      awake <= 1'b1;
  end

  // WRITE CHANNEL
  // Ready rises the cycle after both valids are seen, since a ready output
  // may not depend on an input combinationally.
  logic       write_ready;
  logic       write_fire;
  logic       writable;
  logic [9:0] write_word;

  assign axi_awready = write_ready & rst_n;
  assign axi_wready = axi_awready;
  assign write_fire = axi_awready & axi_awvalid & axi_wvalid;
  assign write_word = axi_awaddr[11:2];

  always_comb begin
    case (write_word)
      CONTROL:   writable = 1'b1;
      INTERVAL:  writable = 1'b1;
      RESERVE:   writable = 1'b1;
      ACCURACY:  writable = 1'b1;
      LATENESS:  writable = 1'b1;
      POLLUTION: writable = 1'b1;
      default:   writable = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else begin
      write_ready <= !write_ready & axi_awvalid & axi_wvalid & !(axi_bvalid & !axi_bready);
      if (write_fire) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= writable ? OKAY : SLVERR;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // FIELDS
  logic [25:0] strobe_mask;
  logic [1:0]  control_merged;
  logic [15:0] interval_merged;
  logic [5:0]  reserve_merged;
  logic [9:0]  accuracy_low_merged;
  logic [9:0]  accuracy_high_merged;
  logic [9:0]  lateness_merged;
  logic [9:0]  pollution_merged;
  logic        fields_enable;
  logic        fields_clk;

  assign strobe_mask = {{2{axi_wstrb[3]}}, {8{axi_wstrb[2]}}, {8{axi_wstrb[1]}}, {8{axi_wstrb[0]}}};

  assign control_merged = (axi_wdata[1:0] & strobe_mask[1:0]) | ({throttle_enable, filter_enable} & ~strobe_mask[1:0]);
  assign interval_merged = (axi_wdata[15:0] & strobe_mask[15:0]) | (interval_length & ~strobe_mask[15:0]);
  assign reserve_merged = (axi_wdata[5:0] & strobe_mask[5:0]) | (demand_reserve & ~strobe_mask[5:0]);
  assign accuracy_low_merged = (axi_wdata[9:0] & strobe_mask[9:0]) | (accuracy_low & ~strobe_mask[9:0]);
  assign accuracy_high_merged = (axi_wdata[25:16] & strobe_mask[25:16]) | (accuracy_high & ~strobe_mask[25:16]);
  assign lateness_merged = (axi_wdata[9:0] & strobe_mask[9:0]) | (lateness & ~strobe_mask[9:0]);
  assign pollution_merged = (axi_wdata[9:0] & strobe_mask[9:0]) | (pollution & ~strobe_mask[9:0]);

  assign fields_enable = !rst_n | write_fire;

  fq_clock_gate u_fields_gate (
    .clk       (clk),
    .enable    (fields_enable),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (!rst_n) begin
      filter_enable <= 1'b1;
      throttle_enable <= 1'b1;
      interval_length <= 16'd8192;
      demand_reserve <= 6'd4;
      accuracy_low <= 10'd410;
      accuracy_high <= 10'd768;
      lateness <= 10'd102;
      pollution <= 10'd256;
    end else begin
      case (write_word)
        CONTROL: begin
          filter_enable <= control_merged[0];
          throttle_enable <= control_merged[1];
        end
        INTERVAL:
          interval_length <= (interval_merged[15:8] == 8'd0) ? 16'd256 : interval_merged;
        RESERVE:
          demand_reserve <= reserve_merged;
        ACCURACY: begin
          accuracy_low <= accuracy_low_merged;
          accuracy_high <= accuracy_high_merged;
        end
        LATENESS:
          lateness <= lateness_merged;
        POLLUTION:
          pollution <= pollution_merged;
        default: ;
      endcase
    end
  end

  // READ CHANNEL
  logic        read_fire;
  logic        readable;
  logic [31:0] read_value;
  logic [9:0]  read_word;
  logic        rdata_enable;
  logic        rdata_clk;

  logic [31:0] control_word;
  logic [31:0] interval_word;
  logic [31:0] reserve_word;
  logic [31:0] accuracy_word;
  logic [31:0] lateness_word;
  logic [31:0] pollution_word;
  logic [63:0] levels_word;

  assign control_word = {30'b0, throttle_enable, filter_enable};
  assign interval_word = {16'b0, interval_length};
  assign reserve_word = {26'b0, demand_reserve};
  assign accuracy_word = {6'b0, accuracy_high, 6'b0, accuracy_low};
  assign lateness_word = {22'b0, lateness};
  assign pollution_word = {22'b0, pollution};

  for (genvar s = 0; s < 16; s++) begin : g_levels
    assign levels_word[s*4 +: 4] = {1'b0, levels[s*3 +: 3]};
  end

  assign axi_arready = awake & rst_n & !axi_rvalid;
  assign read_fire = axi_arvalid & axi_arready;
  assign read_word = axi_araddr[11:2];

  always_comb begin
    readable = 1'b1;
    read_value = '0;
    if (read_word[9:6] == 4'h1) begin
      read_value = {16'b0, averages[read_word[5:0]*16 +: 16]};
    end else begin
      case (read_word)
        ID:          read_value = 32'h41465130;
        CONTROL:     read_value = control_word;
        INTERVAL:    read_value = interval_word;
        RESERVE:     read_value = reserve_word;
        ACCURACY:    read_value = accuracy_word;
        LATENESS:    read_value = lateness_word;
        POLLUTION:   read_value = pollution_word;
        STATUS:      read_value = {interval_count, 14'b0, core_open, core_in_reset};
        FILL_ERRORS: read_value = {id_errors, order_errors};
        LEVELS_LOW:  read_value = levels_word[31:0];
        LEVELS_HIGH: read_value = levels_word[63:32];
        default:     readable = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
    end else if (read_fire) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= readable ? OKAY : SLVERR;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  // Read data holds while rvalid is high, so its register is loaded only
  // by a read handshake.
  assign rdata_enable = !rst_n | read_fire;

  fq_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_enable),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n)
      axi_rdata <= '0;
    else
      axi_rdata <= read_value;
  end

endmodule
