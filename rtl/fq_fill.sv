// Fill beats, line buffers, data bank writes, notices, wake-ups and release.
module fq_fill #(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  core_open,

  input  logic                  ms_fill_valid,
  output logic                  ms_fill_ready,
  input  logic [5:0]            ms_fill_id,
  input  logic                  ms_fill_beat,
  input  logic [255:0]          ms_fill_data,

  output logic                  db_wr_valid,
  input  logic                  db_wr_ready,
  output logic [45:0]           db_wr_addr,
  output logic [511:0]          db_wr_data,
  output logic                  db_wr_low_pri,
  output logic [3:0]            db_wr_way,

  output logic                  tp_way_valid,
  input  logic                  tp_way_ready,
  output logic [45:0]           tp_way_addr,
  input  logic                  tp_grant_valid,
  input  logic [3:0]            tp_grant_way,
  output logic                  tp_fill_valid,
  input  logic                  tp_fill_ready,
  output logic [45:0]           tp_fill_addr,
  output logic [3:0]            tp_fill_src,
  output logic                  tp_fill_low_pri,
  output logic [3:0]            tp_fill_way,
  input  logic                  tp_fill_done,
  output logic                  tp_wake_valid,
  input  logic                  tp_wake_ready,
  output logic [27:0]           tp_wake_req,
  output logic [45:0]           tp_wake_addr,

  input  logic [ENTRIES-1:0]    entry_outstanding,
  input  logic [ENTRIES*46-1:0] entry_addr,
  input  logic [ENTRIES*4-1:0]  entry_source,
  input  logic [ENTRIES-1:0]    entry_prefetch,
  input  logic [ENTRIES-1:0]    entry_promoted,
  input  logic [ENTRIES-1:0]    entry_merge,
  input  logic [ENTRIES*3-1:0]  entry_waiters,

  output logic                  beat0_valid,
  output logic [5:0]            beat0_entry,
  output logic                  beat1_valid,
  output logic [5:0]            beat1_entry,
  output logic [ENTRIES-1:0]    release_entries,
  output logic [1:0]            release_count,

  output logic                  waiter_read_valid,
  output logic [5:0]            waiter_read_entry,
  output logic [2:0]            waiter_read_count,
  input  logic                  waiter_read_ready,
  input  logic [111:0]          waiter_read_data,

  input  logic                  promotion_busy,
  input  logic                  promotion_sent,
  input  logic [5:0]            promotion_entry,

  output logic [15:0]           order_errors,
  output logic [15:0]           id_errors
);

  function automatic logic [ENTRIES-1:0] decode(input logic [5:0] index);
    logic [ENTRIES-1:0] onehot;
    for (int e = 0; e < ENTRIES; e++)
      onehot[e] = index == 6'(e);
    return onehot;
  endfunction

  // Line order pointers carry a lap bit above the slot number.
  function automatic logic [6:0] advance(input logic [6:0] pointer);
    if (pointer[5:0] == 6'(ENTRIES - 1))
      return {!pointer[6], 6'd0};
    else
      return pointer + 7'd1;
  endfunction

  // ENTRY FIELDS BY NUMBER
  logic [45:0] addr_table [ENTRIES];
  logic [3:0]  source_table [ENTRIES];
  logic [2:0]  waiters_table [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_table
    assign addr_table[e] = entry_addr[e*46 +: 46];
    assign source_table[e] = entry_source[e*4 +: 4];
    assign waiters_table[e] = entry_waiters[e*3 +: 3];
  end

  // PORT REGISTER
  logic         port_ready;
  logic         port_accept;
  logic         port_valid;
  logic [5:0]   port_id;
  logic         port_beat;
  logic [255:0] port_data;
  logic         port_clk;

  assign ms_fill_ready = port_ready & rst_n;
  assign port_accept = ms_fill_valid & port_ready;

  fq_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_accept),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  // Beats accepted before the core opens belong to reads issued before a
  // core reset. They are taken off the link and dropped here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      port_ready <= 1'b1;
      port_valid <= port_accept & core_open;
    end
  end

  always_ff @(posedge port_clk) begin
    port_id <= ms_fill_id;
    port_beat <= ms_fill_beat;
    port_data <= ms_fill_data;
  end

  // BEAT ORDER
  logic         holding;        // a legal beat 0 waits for its beat 1
  logic [5:0]   hold_entry;
  logic [255:0] beat0_data;
  logic         beat0_clk;
  logic         outstanding;
  logic         beat_zero;
  logic         beat_one;
  logic         legal0;
  logic         legal1;
  logic         order_error;
  logic         id_error;

  assign outstanding = |(entry_outstanding & decode(port_id));
  assign beat_zero = port_valid & !port_beat;
  assign beat_one = port_valid & port_beat;
  assign legal0 = beat_zero & !holding & outstanding;
  assign legal1 = beat_one & holding & (port_id == hold_entry);
  assign id_error = beat_zero & !holding & !outstanding;
  assign order_error = (beat_zero & holding) | (beat_one & !legal1);

  assign beat0_valid = legal0;
  assign beat0_entry = port_id;
  assign beat1_valid = legal1;
  assign beat1_entry = hold_entry;

  fq_clock_gate u_beat0_gate (
    .clk       (clk),
    .enable    (legal0),
    .scan_en   (scan_en),
    .gated_clk (beat0_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      holding <= 1'b0;
    else
      holding <= legal0 | (holding & !legal1);
  end

  always_ff @(posedge beat0_clk) begin
    hold_entry <= port_id;
    beat0_data <= port_data;
  end

  // ERROR COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_errors <= '0;
      id_errors <= '0;
    end else begin
      if (order_error & (order_errors != 16'hffff))
        order_errors <= order_errors + 16'd1;
      if (id_error & (id_errors != 16'hffff))
        id_errors <= id_errors + 16'd1;
    end
  end

  // LINE ORDER
  // Every line takes a slot at its legal beat 0 and keeps it until its
  // install done. Only one beat 0 is held at a time, so beat 0 and beat 1
  // come in the same line order. Every line in the ring holds an entry in
  // flight, so the ring cannot overflow. The pointers mark the next line to
  // take a beat 0, a beat 1, a way request, a request transfer, a grant, a
  // load into the data bank register, a db_wr transfer, a notice, a notice
  // transfer and an install done.
  logic [5:0] order [ENTRIES];
  logic [3:0] way_table [ENTRIES];
  logic [6:0] beat0_pointer;
  logic [6:0] write_pointer;
  logic [6:0] way_pointer;
  logic [6:0] asked_pointer;
  logic [6:0] grant_pointer;
  logic [6:0] drain_pointer;
  logic [6:0] sent_pointer;
  logic [6:0] notice_pointer;
  logic [6:0] notified_pointer;
  logic [6:0] done_pointer;
  logic [6:0] drain_next;
  logic [6:0] notice_next;
  logic       line_waits;       // a line waits in the buffers
  logic       head_granted;     // the line at the drain pointer has its way
  logic       way_load;
  logic       grant_accept;
  logic       done_accept;
  logic       out_free;
  logic       out_load;
  logic       direct;
  logic       consume;
  logic       start;

  assign drain_next = advance(drain_pointer);
  assign notice_next = advance(notice_pointer);
  assign line_waits = drain_pointer != write_pointer;
  assign head_granted = drain_pointer != grant_pointer;

  // A grant or done with none outstanding can only follow a core reset,
  // and it is ignored.
  assign grant_accept = tp_grant_valid & (grant_pointer != asked_pointer);
  assign done_accept = tp_fill_done & (done_pointer != notified_pointer);

  always_ff @(posedge clk) begin
    if (legal0)
      order[beat0_pointer[5:0]] <= port_id;
  end

  always_ff @(posedge clk) begin
    if (grant_accept)
      way_table[grant_pointer[5:0]] <= tp_grant_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat0_pointer <= '0;
      write_pointer <= '0;
      way_pointer <= '0;
      asked_pointer <= '0;
      grant_pointer <= '0;
      drain_pointer <= '0;
      sent_pointer <= '0;
      notice_pointer <= '0;
      notified_pointer <= '0;
      done_pointer <= '0;
    end else begin
      if (legal0)
        beat0_pointer <= advance(beat0_pointer);
      if (legal1)
        write_pointer <= advance(write_pointer);
      if (way_load)
        way_pointer <= advance(way_pointer);
      if (tp_way_valid & tp_way_ready)
        asked_pointer <= advance(asked_pointer);
      if (grant_accept)
        grant_pointer <= advance(grant_pointer);
      if (out_load)
        drain_pointer <= drain_next;
      if (db_wr_valid & db_wr_ready)
        sent_pointer <= advance(sent_pointer);
      if (start)
        notice_pointer <= notice_next;
      if (tp_fill_valid & tp_fill_ready)
        notified_pointer <= advance(notified_pointer);
      if (done_accept)
        done_pointer <= advance(done_pointer);
    end
  end

  // WAY REQUESTS
  // A line can be loaded in the cycle of its legal beat 0. Its slot is
  // written only at the end of that cycle, so the entry comes from the port
  // register then.
  logic [5:0] way_entry;
  logic       way_waits;        // a line with beat 0 has not been loaded
  logic       way_clk;

  assign way_waits = way_pointer != beat0_pointer;
  assign way_entry = way_waits ? order[way_pointer[5:0]] : port_id;
  assign way_load = (!tp_way_valid | tp_way_ready) & (way_waits | legal0);

  fq_clock_gate u_way_gate (
    .clk       (clk),
    .enable    (way_load),
    .scan_en   (scan_en),
    .gated_clk (way_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      tp_way_valid <= 1'b0;
    else
      tp_way_valid <= way_load | (tp_way_valid & !tp_way_ready);
  end

  always_ff @(posedge way_clk) begin
    tp_way_addr <= addr_table[way_entry];
  end

  // LINE BUFFERS
  // A line is written to the buffers unless it is sure to go straight to
  // the data bank register, so that the macro pins never wait for
  // db_wr_ready or a grant. When the granted head line returns from a read,
  // the drain reads the next line on the guess that the head is taken now.
  // A wrong guess while db_wr_ready is low costs a read, and the head is
  // read again. A head without its grant is read again every cycle, so that
  // it is on the macro outputs when the grant arrives.
  logic         line_write;
  logic         drain_read;
  logic         head_returned;    // the head line is on the macro outputs
  logic         head_ready;
  logic [6:0]   read_pointer;
  logic [5:0]   read_entry;
  logic         read_back_valid;
  logic [6:0]   read_back_pointer;
  logic [5:0]   read_back_entry;
  logic [5:0]   line_addr;
  logic [255:0] low_data;
  logic [255:0] high_data;

  assign line_write = legal1 & (line_waits | db_wr_valid | !head_granted);
  assign head_returned = read_back_valid & (read_back_pointer == drain_pointer);
  assign head_ready = head_returned & head_granted;
  assign read_pointer = head_ready ? drain_next : drain_pointer;
  assign read_entry = head_ready ? order[drain_next[5:0]] : order[drain_pointer[5:0]];
  assign drain_read = !line_write & (read_pointer != write_pointer);
  assign line_addr = line_write ? hold_entry : read_entry;

  fq_sram_64x256 u_line_low (
    .clk        (clk),
    .enable     (line_write | drain_read),
    .write      (line_write),
    .addr       (line_addr),
    .write_data (beat0_data),
    .read_data  (low_data)
  );

  fq_sram_64x256 u_line_high (
    .clk        (clk),
    .enable     (line_write | drain_read),
    .write      (line_write),
    .addr       (line_addr),
    .write_data (port_data),
    .read_data  (high_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_back_valid <= 1'b0;
    else
      read_back_valid <= drain_read;
  end

  always_ff @(posedge clk) begin
    read_back_pointer <= read_pointer;
    read_back_entry <= read_entry;
  end

  // DATA BANK REGISTER
  // The drain pointer never passes the grant pointer, so the way of a line
  // is in the way table when the line is loaded.
  logic [5:0]  out_entry;
  logic [45:0] out_addr;
  logic        out_low_pri;
  logic        out_clk;

  assign out_free = !db_wr_valid | db_wr_ready;
  assign direct = legal1 & !line_waits & out_free & head_granted;
  assign consume = head_ready & out_free;
  assign out_load = direct | consume;
  assign out_entry = line_waits ? read_back_entry : hold_entry;

  // A demand merging in the cycle of the direct load still clears the
  // low-priority flag.
  assign out_addr = addr_table[out_entry];
  assign out_low_pri = entry_prefetch[out_entry] & !entry_promoted[out_entry] & !entry_merge[out_entry];

  fq_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      db_wr_valid <= 1'b0;
    else
      db_wr_valid <= out_load | (db_wr_valid & !db_wr_ready);
  end

  always_ff @(posedge out_clk) begin
    db_wr_data <= line_waits ? {high_data, low_data} : {port_data, beat0_data};
    db_wr_addr <= out_addr;
    db_wr_low_pri <= out_low_pri;
    db_wr_way <= way_table[drain_pointer[5:0]];
  end

  // NOTICE START
  // The entry and waiter count at the notice pointer are registered to keep
  // two table lookups off the waiter macro pins. They are sampled every
  // cycle, and a line starts at least two cycles after its slot and its
  // last merge are written, so the copy is always current at a start.
  // No waiter read is in flight at a start, because the notice register
  // loaded with it is still full, so one free group is enough room.
  logic [5:0]  head_entry;
  logic [5:0]  second_entry;
  logic [5:0]  notice_entry;
  logic [2:0]  notice_count;
  logic [45:0] notice_addr;
  logic [3:0]  notice_source;
  logic        notice_low_pri;
  logic        line_sent;
  logic        wake_room;
  logic [5:0]  fill_entry;
  logic        fill_clk;
  logic        wake_read_valid;
  logic [2:0]  wake_read_count;
  logic        group0_valid;
  logic        group1_valid;

  assign head_entry = order[notice_pointer[5:0]];
  assign second_entry = order[notice_next[5:0]];
  assign line_sent = notice_pointer != sent_pointer;

  always_ff @(posedge clk) begin
    if (start) begin
      notice_entry <= second_entry;
      notice_count <= waiters_table[second_entry];
    end else begin
      notice_entry <= head_entry;
      notice_count <= waiters_table[head_entry];
    end
  end

  assign notice_addr = addr_table[notice_entry];
  assign notice_source = source_table[notice_entry];
  assign notice_low_pri = entry_prefetch[notice_entry] & !entry_promoted[notice_entry];

  assign wake_room = !group1_valid;
  assign waiter_read_entry = notice_entry;
  assign waiter_read_count = notice_count;
  assign start = line_sent & !tp_fill_valid & ((notice_count == 3'd0) | (wake_room & waiter_read_ready));
  assign waiter_read_valid = start & (notice_count != 3'd0);

  fq_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tp_fill_valid <= 1'b0;
      wake_read_valid <= 1'b0;
    end else begin
      tp_fill_valid <= start | (tp_fill_valid & !tp_fill_ready);
      wake_read_valid <= waiter_read_valid;
    end
  end

  always_ff @(posedge fill_clk) begin
    tp_fill_addr <= notice_addr;
    tp_fill_src <= notice_source;
    tp_fill_low_pri <= notice_low_pri;
    tp_fill_way <= way_table[notice_pointer[5:0]];
    fill_entry <= notice_entry;
    wake_read_count <= notice_count;
  end

  // WAKE-UPS
  // Group 0 drives the wake link from its slot 0 and shifts after each
  // transfer. The entry and address of an incoming group are still in the
  // notice register, which cannot reload before the cycle after the
  // waiter read. Each group also records whether the install done of its
  // line has arrived.
  logic [5:0]  group0_entry;
  logic [2:0]  group0_count;
  logic [45:0] group0_addr;
  logic [27:0] group0_req [4];
  logic        group0_done;
  logic [5:0]  group1_entry;
  logic [2:0]  group1_count;
  logic [45:0] group1_addr;
  logic [27:0] group1_req [4];
  logic        group1_done;
  logic [5:0]  done_entry;
  logic        done_group0;
  logic        done_group1;
  logic        wake_done;
  logic        group0_stays;
  logic        group0_enable;
  logic        group1_enable;
  logic        group0_clk;
  logic        group1_clk;

  assign done_entry = order[done_pointer[5:0]];
  assign done_group0 = done_accept & group0_valid & (group0_entry == done_entry);
  assign done_group1 = done_accept & group1_valid & (group1_entry == done_entry);

  assign wake_done = group0_valid & tp_wake_ready;
  assign group0_stays = group0_valid & !(wake_done & (group0_count == 3'd1));
  assign group0_enable = wake_done | (!group0_valid & (group1_valid | wake_read_valid));
  assign group1_enable = wake_read_valid & (group1_valid ^ group0_stays);

  assign tp_wake_valid = group0_valid;
  assign tp_wake_req = group0_req[0];
  assign tp_wake_addr = group0_addr;

  fq_clock_gate u_group0_gate (
    .clk       (clk),
    .enable    (group0_enable),
    .scan_en   (scan_en),
    .gated_clk (group0_clk)
  );

  fq_clock_gate u_group1_gate (
    .clk       (clk),
    .enable    (group1_enable),
    .scan_en   (scan_en),
    .gated_clk (group1_clk)
  );

  // A line enters a group at the end of the cycle after its notice starts.
  // Its done comes at least one cycle later, so a new group never has its
  // done yet, and a done never meets the waiter read of its own line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group0_valid <= 1'b0;
      group1_valid <= 1'b0;
      group0_done <= 1'b0;
      group1_done <= 1'b0;
    end else if (group0_stays) begin
      group1_valid <= group1_valid | wake_read_valid;
      group0_done <= group0_done | done_group0;
      group1_done <= group1_done | done_group1;
    end else begin
      group0_valid <= group1_valid | wake_read_valid;
      group1_valid <= group1_valid & wake_read_valid;
      group0_done <= group1_done | done_group1;
      group1_done <= 1'b0;
    end
  end

  always_ff @(posedge group0_clk) begin
    if (group0_stays) begin
      group0_count <= group0_count - 3'd1;
      group0_req[0] <= group0_req[1];
      group0_req[1] <= group0_req[2];
      group0_req[2] <= group0_req[3];
    end else if (group1_valid) begin
      group0_entry <= group1_entry;
      group0_count <= group1_count;
      group0_addr <= group1_addr;
      for (int k = 0; k < 4; k++)
        group0_req[k] <= group1_req[k];
    end else begin
      group0_entry <= fill_entry;
      group0_count <= wake_read_count;
      group0_addr <= tp_fill_addr;
      for (int k = 0; k < 4; k++)
        group0_req[k] <= waiter_read_data[k*28 +: 28];
    end
  end

  always_ff @(posedge group1_clk) begin
    group1_entry <= fill_entry;
    group1_count <= wake_read_count;
    group1_addr <= tp_fill_addr;
    for (int k = 0; k < 4; k++)
      group1_req[k] <= waiter_read_data[k*28 +: 28];
  end

  // RELEASE
  // An entry is released after the last event that it waits for: its
  // install done, its last wake-up or a presented promotion. Each event is
  // checked against what stays pending after it, so up to three entries
  // are released together. A line that waits only for its promotion is
  // held in the blocked register until the promotion goes out. A done and
  // the last wake-up of one line in the same cycle release it once, through
  // the done.
  logic       last_wake;
  logic       promotion_kept;
  logic       done_free;
  logic       wake_free;
  logic       done_release;
  logic       wake_release;
  logic       promotion_release;
  logic       done_block;
  logic       wake_block;
  logic       blocked_valid;
  logic [5:0] blocked_entry;

  assign last_wake = wake_done & (group0_count == 3'd1);
  assign promotion_kept = promotion_busy & !promotion_sent;

  assign done_free = done_accept
                   & !(group1_valid & (group1_entry == done_entry))
                   & !(group0_valid & !last_wake & (group0_entry == done_entry));
  assign wake_free = last_wake & group0_done;
  assign done_release = done_free & !(promotion_kept & (promotion_entry == done_entry));
  assign done_block = done_free & promotion_kept & (promotion_entry == done_entry);
  assign wake_release = wake_free & !(promotion_kept & (promotion_entry == group0_entry));
  assign wake_block = wake_free & promotion_kept & (promotion_entry == group0_entry);
  assign promotion_release = promotion_sent & blocked_valid & (blocked_entry == promotion_entry);

  always_ff @(posedge clk) begin
    if (!rst_n)
      blocked_valid <= 1'b0;
    else
      blocked_valid <= (blocked_valid & !promotion_release) | done_block | wake_block;
  end

  always_ff @(posedge clk) begin
    if (done_block)
      blocked_entry <= done_entry;
    else if (wake_block)
      blocked_entry <= group0_entry;
  end

  // RELEASE DELAY
  // A released entry stays in flight for lookups in the four cycles after
  // its last event, because a prefetch accepted in the cycle of that event
  // can wait up to three cycles for the filter banks and must still find
  // the line. The last stage is decoded into registers, so the lookup sees
  // the release straight from flops.
  logic [2:0]  delay_valid [3];    // done, wake-up and promotion releases
  logic [17:0] delay_entry [3];
  logic [2:0]  last_valid;
  logic [17:0] last_entry;

  assign last_valid = delay_valid[2];
  assign last_entry = delay_entry[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid[0] <= '0;
      delay_valid[1] <= '0;
      delay_valid[2] <= '0;
      release_entries <= '0;
      release_count <= '0;
    end else begin
      delay_valid[0] <= {promotion_release, wake_release, done_release};
      delay_valid[1] <= delay_valid[0];
      delay_valid[2] <= delay_valid[1];
      release_entries <= (last_valid[0] ? decode(last_entry[5:0]) : '0)
                       | (last_valid[1] ? decode(last_entry[11:6]) : '0)
                       | (last_valid[2] ? decode(last_entry[17:12]) : '0);
      release_count <= {1'b0, last_valid[0]} + {1'b0, last_valid[1]} + {1'b0, last_valid[2]};
    end
  end

  always_ff @(posedge clk) begin
    delay_entry[0] <= {promotion_entry, group0_entry, done_entry};
    delay_entry[1] <= delay_entry[0];
    delay_entry[2] <= delay_entry[1];
  end

endmodule
