// Prefetch pollution filter with two generations of two hashed banks.
module fq_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        evict_valid,
  output logic        evict_ready,
  input  logic [45:0] evict_addr,

  output logic        banks_busy,
  input  logic        lookup_valid,
  input  logic [45:0] lookup_addr,
  output logic        lookup_hit,

  input  logic        swap
);

  // HASHES
  function automatic logic [12:0] hash_bank0(input logic [45:0] line);
    return line[12:0] ^ line[25:13] ^ line[38:26] ^ {6'b0, line[45:39]};
  endfunction

  function automatic logic [12:0] hash_bank1(input logic [45:0] line);
    return line[12:0] ^ {line[13], line[25:14]} ^ {line[27:26], line[38:28]} ^ {line[41:39], 6'b0, line[45:42]};
  endfunction

  logic [12:0] lookup_hash [2];
  logic [12:0] insert_hash [2];

  assign lookup_hash[0] = hash_bank0(lookup_addr);
  assign lookup_hash[1] = hash_bank1(lookup_addr);

  // INSERTION ENGINE
  logic        awake;
  logic        insert_read;         // first bank cycle: plain write or read
  logic        insert_write;        // second bank cycle of a read-modify-write
  logic        insert_rmw;
  logic        insert_keep [2];     // word was valid at the read
  logic        current;             // generation taking insertions
  logic        current_valid [2];
  logic        swap_pending;
  logic        apply_swap;
  logic        bank_write;
  logic        evict_accept;
  logic [31:0] insert_bit [2];

  assign banks_busy = insert_read | insert_write;
  assign evict_ready = awake & rst_n & !banks_busy;
  assign evict_accept = evict_valid & evict_ready;
  assign insert_rmw = insert_read & (current_valid[0] | current_valid[1]);
  assign bank_write = (insert_read & !insert_rmw) | insert_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake <= 1'b0;
      insert_read <= 1'b0;
      insert_write <= 1'b0;
    end else begin
      awake <= 1'b1;
      insert_read <= evict_accept;
      insert_write <= insert_rmw;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_accept) begin
      insert_hash[0] <= hash_bank0(evict_addr);
      insert_hash[1] <= hash_bank1(evict_addr);
    end
  end

  always_ff @(posedge clk) begin
    if (insert_read) begin
      insert_keep[0] <= current_valid[0];
      insert_keep[1] <= current_valid[1];
    end
  end

  // GENERATION SWAP
  // The swap waits for the insertion to finish, so an insertion never
  // writes a generation that was cleared between its read and its write.
  assign apply_swap = (swap | swap_pending) & !banks_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      current <= 1'b0;
    end else begin
      swap_pending <= (swap | swap_pending) & !apply_swap;
      current <= current ^ apply_swap;
    end
  end

  // LOOKUP SAMPLING
  logic         lookup_read;
  logic [4:0]   lookup_bit [2];
  logic         lookup_word_valid [2][2];
  logic         hit_bit [2][2];
  logic [255:0] word_valid [2][2];

  assign lookup_read = lookup_valid & !banks_busy;

  always_ff @(posedge clk) begin
    if (lookup_read) begin
      lookup_bit[0] <= lookup_hash[0][4:0];
      lookup_bit[1] <= lookup_hash[1][4:0];
    end
  end

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : g_insert_bit
    assign insert_bit[b] = 32'b1 << insert_hash[b][4:0];
  end

  for (genvar g = 0; g < 2; g++) begin : g_gen
    logic selected;
    logic clear;
    logic valid_enable;
    logic valid_clk;

    assign selected = current == 1'(g);
    assign clear = !rst_n | (apply_swap & !selected);
    assign valid_enable = clear | (selected & bank_write);

    fq_clock_gate u_valid_gate (
      .clk       (clk),
      .enable    (valid_enable),
      .scan_en   (scan_en),
      .gated_clk (valid_clk)
    );

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic [255:0] valid_bits;
      logic [255:0] insert_word;
      logic [7:0]   addr;
      logic [31:0]  write_data;
      logic [31:0]  read_data;
      logic         enable;
      logic         write;

      assign enable = banks_busy ? selected : lookup_valid;
      assign write = selected & bank_write;
      assign addr = banks_busy ? insert_hash[b][12:5] : lookup_hash[b][12:5];
      assign write_data = insert_write ? (read_data & {32{insert_keep[b]}}) | insert_bit[b] : insert_bit[b];

      fq_sram_256x32 u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .addr       (addr),
        .write_data (write_data),
        .read_data  (read_data)
      );

      // Valid bits change only on a clear or on a write of this generation.
      assign insert_word = 256'b1 << insert_hash[b][12:5];

      always_ff @(posedge valid_clk) begin
        if (clear)
          valid_bits <= '0;
        else
          valid_bits <= valid_bits | insert_word;
      end

      assign word_valid[g][b] = valid_bits;

      always_ff @(posedge clk) begin
        if (!rst_n)
          lookup_word_valid[g][b] <= 1'b0;
        else
          lookup_word_valid[g][b] <= lookup_read & word_valid[g][b][lookup_hash[b][12:5]];
      end

      assign hit_bit[g][b] = read_data[lookup_bit[b]] & lookup_word_valid[g][b];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_current
    assign current_valid[b] = word_valid[current][b][insert_hash[b][12:5]];
  end

  // HIT
  assign lookup_hit = (hit_bit[0][0] & hit_bit[0][1]) | (hit_bit[1][0] & hit_bit[1][1]);

endmodule
