// Waiter slots of the fill queue entries in four single-port macros.
module fq_waiters (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_valid,
  input  logic [5:0]   write_entry,
  input  logic [1:0]   write_slot,
  input  logic [27:0]  write_req,

  input  logic         read_valid,
  input  logic [5:0]   read_entry,
  input  logic [2:0]   read_count,
  output logic         read_ready,
  output logic [111:0] read_data
);

  // Slot k of entry e lives in macro (e + k) mod 4 at word e.
  logic [1:0] write_bank;
  logic [3:0] read_banks;      // macros holding the slots in use
  logic [3:0] read_use;

  assign write_bank = write_entry[1:0] + write_slot;

  for (genvar k = 0; k < 4; k++) begin : g_use
    logic [1:0] slot;

    assign slot = 2'(k) - read_entry[1:0];
    assign read_banks[k] = {1'b0, slot} < read_count;
  end

  assign read_use = read_banks & {4{read_valid}};

  // WRITE BUFFER
  // A waiter write that meets a completion read of its macro waits here
  // for one cycle. The buffered write always goes first and the read waits
  // for it, so a read never needs the buffer's word and the buffer never
  // holds more than one write.
  logic        held_valid;
  logic [1:0]  held_bank;
  logic [5:0]  held_entry;
  logic [27:0] held_req;
  logic        write_blocked;

  assign read_ready = !(held_valid & read_banks[held_bank]);
  assign write_blocked = (held_valid & (held_bank == write_bank)) | read_use[write_bank];

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= write_valid & write_blocked;
  end

  always_ff @(posedge clk) begin
    if (write_valid & write_blocked) begin
      held_bank <= write_bank;
      held_entry <= write_entry;
      held_req <= write_req;
    end
  end

  // MACROS
  logic [1:0]  read_rotate;
  logic [27:0] bank_data [4];

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic        held_here;
    logic        write_here;
    logic        enable;
    logic        write;
    logic [5:0]  addr;
    logic [27:0] write_data;

    assign held_here = held_valid & (held_bank == 2'(k));
    assign write_here = write_valid & (write_bank == 2'(k)) & !write_blocked;
    assign enable = held_here | read_use[k] | write_here;
    assign write = held_here | write_here;
    assign addr = held_here ? held_entry : (read_use[k] ? read_entry : write_entry);
    assign write_data = held_here ? held_req : write_req;

    fq_sram_64x28 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .addr       (addr),
      .write_data (write_data),
      .read_data  (bank_data[k])
    );
  end

  // READ DATA IN SLOT ORDER
  always_ff @(posedge clk) begin
    if (read_valid)
      read_rotate <= read_entry[1:0];
  end

  for (genvar k = 0; k < 4; k++) begin : g_slot
    assign read_data[k*28 +: 28] = bank_data[2'(k) + read_rotate];
  end

endmodule
