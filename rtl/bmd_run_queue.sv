module bmd_run_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  run_valid,
  input  logic [15:0] run_entry0,
  input  logic [15:0] run_entry1,
  input  logic        row_end,
  input  logic        stripe_start,
  output logic        run_ready,
  output logic        run_overflow,
  output logic        rq_valid,
  input  logic        rq_ready,
  output logic [1:0]  rq_num,
  output logic [15:0] rq_entry0,
  output logic [15:0] rq_entry1,
  output logic        rq_row_end,
  output logic        idle
);

  localparam logic [10:0] BAND_RUNS = 11'd1024;
  localparam int QUEUE_DEPTH = 8;

  // write side state
  logic [1:0]  write_band;
  logic [4:0]  write_row;
  logic [10:0] write_index;
  logic [10:0] row_runs;
  logic        write_bank;

  logic        pending_valid;
  logic        pending_bank;
  logic [8:0]  pending_word;
  logic [15:0] pending_entry;

  logic [1:0]       port0_enable;
  logic [1:0][8:0]  port0_address;
  logic [1:0][31:0] port0_data;
  logic [1:0][3:0]  port0_mask;
  logic [1:0][1:0]  port0_count;

  logic [1:0][10:0] stored;
  logic [1:0]       band_closed;
  logic [1:0][10:0] band_total;
  logic [10:0]      run_count [2][32];

  // read side state
  logic [1:0]  fetch_band;
  logic [10:0] fetch_index;
  logic        fetch_bank;

  logic        read_valid;
  logic        read_bank;
  logic        read_high;
  logic [1:0]  read_count;

  logic        capture_valid;
  logic        capture_high;
  logic [1:0]  capture_count;
  logic [31:0] capture_data;

  logic [15:0] slot [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_level;

  logic [1:0]  deliver_band;
  logic [4:0]  deliver_row;
  logic        deliver_busy;
  logic [10:0] deliver_left;
  logic        deliver_bank;

  logic [1:0][31:0] bank_rdata;
  logic [1:0][31:0] unused_read_data;
  logic [1:0]       port1_select;
  logic [8:0]       port1_address;

  assign write_bank = write_band[0];
  assign fetch_bank = fetch_band[0];
  assign deliver_bank = deliver_band[0];

  // parser token
  logic        accept0;
  logic        accept1;
  logic        closing;
  logic [1:0]  new_count;
  logic [10:0] room;
  logic        overflow_now;
  logic [1:0]  store_count;
  logic        close_row;
  logic        close_band;
  logic [1:0]  band_lead;

  assign band_lead = write_band - deliver_band;
  assign run_ready = ~run_overflow & (band_lead != 2'd2);

  assign accept0 = run_valid[0] & run_ready;
  assign accept1 = run_valid[1] & run_ready;
  assign closing = row_end & run_ready;
  assign new_count = {1'b0, accept0} + {1'b0, accept1};
  assign room = BAND_RUNS - write_index;
  assign overflow_now = {9'b0, new_count} > room;
  assign store_count = overflow_now ? room[1:0] : new_count;
  // an overflowing token leaves its row open, so the row never reaches the decoder
  assign close_row = closing & ~overflow_now;
  assign close_band = close_row & (write_row == 5'd31);

  // packer, pending entry first
  logic        current_pending;
  logic        old_pending;
  logic [9:0]  first_index;
  logic [8:0]  first_word;
  logic [15:0] list0;
  logic [15:0] list1;
  logic [15:0] list2;
  logic [1:0]  list_count;
  logic [15:0] pack_low;
  logic [15:0] pack_high;
  logic [3:0]  pack_mask;
  logic [1:0]  pack_written;
  logic        carry;
  logic [15:0] carry_entry;

  assign current_pending = pending_valid & (pending_bank == write_bank);
  assign old_pending = pending_valid & (pending_bank != write_bank);
  assign first_index = write_index[9:0] - {9'b0, current_pending};
  assign first_word = first_index[9:1];
  assign list0 = current_pending ? pending_entry : run_entry0;
  assign list1 = current_pending ? run_entry0 : run_entry1;
  assign list2 = run_entry1;
  assign list_count = {1'b0, current_pending} + store_count;

  always_comb begin
    pack_low = list0;
    pack_high = list1;
    pack_mask = 4'b0000;
    pack_written = list_count;
    carry = 1'b0;
    carry_entry = list2;
    if (first_index[0]) begin
      pack_high = list0;
      pack_mask = (list_count != 2'd0) ? 4'b1100 : 4'b0000;
      pack_written = (list_count != 2'd0) ? 2'd1 : 2'd0;
      carry = list_count == 2'd2;
      carry_entry = list1;
    end else begin
      if (list_count == 2'd1) begin
        pack_mask = 4'b0011;
      end else if (list_count != 2'd0) begin
        pack_mask = 4'b1111;
        pack_written = 2'd2;
      end
      carry = list_count == 2'd3;
    end
  end

  // port 0 write registers, one per bank
  for (genvar b = 0; b < 2; b++) begin : g_port0
    logic main_write;
    logic flush_write;

    assign main_write = (write_bank == 1'(b)) & (list_count != 2'd0);
    // a pending entry of the previous band goes to its own bank while the new band writes the other
    assign flush_write = old_pending & (pending_bank == 1'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port0_enable[b] <= 1'b0;
      end else begin
        port0_enable[b] <= main_write | flush_write;
      end
    end

    always_ff @(posedge clk) begin
      if (main_write) begin
        port0_address[b] <= first_word;
        port0_data[b] <= {pack_high, pack_low};
        port0_mask[b] <= pack_mask;
        port0_count[b] <= pack_written;
      end else if (flush_write) begin
        port0_address[b] <= pending_word;
        port0_data[b] <= {pending_entry, pending_entry};
        port0_mask[b] <= 4'b0011;
        port0_count[b] <= 2'd1;
      end
    end
  end

  // pending half word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= carry;
    end
  end

  always_ff @(posedge clk) begin
    if (carry) begin
      pending_bank <= write_bank;
      pending_word <= first_word + 9'd1;
      pending_entry <= carry_entry;
    end
  end

  // band and row position of the writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_band <= 2'd0;
      write_row <= 5'd0;
      write_index <= 11'd0;
      row_runs <= 11'd0;
      run_overflow <= 1'b0;
    end else begin
      if (overflow_now) begin
        run_overflow <= 1'b1;
      end
      if (stripe_start) begin
        write_band <= 2'd0;
        write_row <= 5'd0;
        write_index <= 11'd0;
        row_runs <= 11'd0;
      end else begin
        if (close_band) begin
          write_band <= write_band + 2'd1;
          write_index <= 11'd0;
        end else begin
          write_index <= write_index + {9'b0, store_count};
        end
        if (close_row) begin
          write_row <= write_row + 5'd1;
          row_runs <= 11'd0;
        end else begin
          row_runs <= row_runs + {9'b0, store_count};
        end
      end
    end
  end

  // row run counts
  logic [10:0] closing_count;

  assign closing_count = row_runs + {9'b0, store_count};

  for (genvar b = 0; b < 2; b++) begin : g_table
    for (genvar r = 0; r < 32; r++) begin : g_row
      logic        count_load;
      logic        count_clk;
      logic [10:0] count;

      assign count_load = close_row & (write_bank == 1'(b)) & (write_row == 5'(r));

      bmd_clock_gate u_count_gate (
        .clk(clk),
        .enable(count_load),
        .scan_en(scan_en),
        .gated_clk(count_clk)
      );

      always_ff @(posedge count_clk) begin
        count <= closing_count;
      end

      assign run_count[b][r] = count;
    end
  end

  // delivery to the decoder
  logic        row_closed;
  logic        row_open;
  logic [10:0] table_count;
  logic [10:0] left;
  logic [1:0]  send_count;
  logic [1:0]  pop_count;
  logic        send;
  logic        send_last;
  logic        release_band;

  assign table_count = run_count[deliver_bank][deliver_row];
  assign row_closed = (write_band != deliver_band) | (write_row > deliver_row);
  assign row_open = deliver_busy | row_closed;
  assign left = deliver_busy ? deliver_left : table_count;
  assign send_count = (left > 11'd1) ? 2'd2 : left[1:0];
  assign send_last = left <= 11'd2;
  assign send = row_open & (queue_level >= {2'b0, send_count}) & (~rq_valid | rq_ready);
  assign release_band = send & send_last & (deliver_row == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deliver_band <= 2'd0;
      deliver_row <= 5'd0;
      deliver_busy <= 1'b0;
      rq_valid <= 1'b0;
    end else begin
      if (stripe_start) begin
        deliver_band <= 2'd0;
        deliver_row <= 5'd0;
        deliver_busy <= 1'b0;
      end else if (send) begin
        deliver_busy <= ~send_last;
        if (send_last) begin
          deliver_row <= deliver_row + 5'd1;
        end
        if (release_band) begin
          deliver_band <= deliver_band + 2'd1;
        end
      end
      if (send) begin
        rq_valid <= 1'b1;
      end else if (rq_ready) begin
        rq_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      deliver_left <= left - 11'd2;
      rq_num <= send_count;
      rq_row_end <= send_last;
      rq_entry0 <= slot[queue_head];
      rq_entry1 <= slot[queue_head + 3'd1];
    end
  end

  // committed entries and closed bands per bank
  for (genvar b = 0; b < 2; b++) begin : g_fill
    logic band_release;
    logic band_close;

    assign band_release = release_band & (deliver_bank == 1'(b));
    assign band_close = close_band & (write_bank == 1'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stored[b] <= 11'd0;
        band_closed[b] <= 1'b0;
      end else begin
        if (stripe_start | band_release) begin
          stored[b] <= 11'd0;
          band_closed[b] <= 1'b0;
        end else begin
          if (port0_enable[b]) begin
            stored[b] <= stored[b] + {9'b0, port0_count[b]};
          end
          if (band_close) begin
            band_closed[b] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (band_close) begin
        band_total[b] <= write_index + {9'b0, store_count};
      end
    end
  end

  // fetch of committed entries
  logic [10:0] available;
  logic        fetch_high;
  logic [8:0]  fetch_word;
  logic [1:0]  fetch_count;
  logic        fetch_conflict;
  logic [3:0]  reserved;
  logic [15:0] push_first;
  logic [1:0]  push_count;
  logic        issue;
  logic [10:0] fetch_next;
  logic        fetch_done;
  logic        next_band;

  assign available = stored[fetch_bank] - fetch_index;
  assign fetch_high = fetch_index[0];
  assign fetch_word = fetch_index[9:1];
  assign fetch_count = (fetch_high | (available == 11'd1)) ? 2'd1 : 2'd2;
  // a word is never read in the cycle it is written, because the macro returns undefined data then
  assign fetch_conflict = port0_enable[fetch_bank] & (port0_address[fetch_bank] == fetch_word);
  // entries leaving in this cycle free their slots for the read issued now
  assign reserved = queue_level - {2'b0, pop_count} + {2'b0, capture_valid ? capture_count : 2'd0} + {2'b0, read_valid ? read_count : 2'd0};
  assign issue = (available != 11'd0) & ~fetch_conflict & ((reserved + {2'b0, fetch_count}) <= 4'(QUEUE_DEPTH));
  assign fetch_next = issue ? fetch_index + {9'b0, fetch_count} : fetch_index;

  // move to the next band with the last read of this one, to keep the queue filled
  assign fetch_done = band_closed[fetch_bank] & (fetch_next == band_total[fetch_bank]);
  assign next_band = fetch_done & (fetch_band == deliver_band);

  assign port1_select[0] = issue & ~fetch_bank;
  assign port1_select[1] = issue & fetch_bank;
  assign port1_address = fetch_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_band <= 2'd0;
      fetch_index <= 11'd0;
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (stripe_start) begin
        fetch_band <= 2'd0;
        fetch_index <= 11'd0;
      end else if (next_band) begin
        fetch_band <= fetch_band + 2'd1;
        fetch_index <= 11'd0;
      end else begin
        fetch_index <= fetch_next;
      end
      read_valid <= issue;
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_bank <= fetch_bank;
      read_high <= fetch_high;
      read_count <= fetch_count;
    end
  end

  // read data is valid only at this edge
  always_ff @(posedge clk) begin
    if (read_valid) begin
      capture_data <= bank_rdata[read_bank];
      capture_high <= read_high;
      capture_count <= read_count;
    end
  end

  // entry queue
  assign push_first = capture_high ? capture_data[31:16] : capture_data[15:0];
  assign push_count = capture_valid ? capture_count : 2'd0;
  assign pop_count = send ? send_count : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_level <= 4'd0;
    end else begin
      queue_head <= queue_head + {1'b0, pop_count};
      queue_tail <= queue_tail + {1'b0, push_count};
      queue_level <= queue_level + {2'b0, push_count} - {2'b0, pop_count};
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
    logic load_first;
    logic load_second;

    assign load_first = capture_valid & (queue_tail == 3'(i));
    assign load_second = capture_valid & (capture_count == 2'd2) & (queue_tail + 3'd1 == 3'(i));

    always_ff @(posedge clk) begin
      if (load_first) begin
        slot[i] <= push_first;
      end else if (load_second) begin
        slot[i] <= capture_data[31:16];
      end
    end
  end

  // run banks
  bmd_sram #(
    .READ_PORT1(1'b1)
  ) u_bank0 (
    .clk(clk),
    .cs(port0_enable[0]),
    .we(1'b1),
    .wmask(port0_mask[0]),
    .addr(port0_address[0]),
    .wdata(port0_data[0]),
    .rdata(unused_read_data[0]),
    .cs1(port1_select[0]),
    .addr1(port1_address),
    .rdata1(bank_rdata[0])
  );

  bmd_sram #(
    .READ_PORT1(1'b1)
  ) u_bank1 (
    .clk(clk),
    .cs(port0_enable[1]),
    .we(1'b1),
    .wmask(port0_mask[1]),
    .addr(port0_address[1]),
    .wdata(port0_data[1]),
    .rdata(unused_read_data[1]),
    .cs1(port1_select[1]),
    .addr1(port1_address),
    .rdata1(bank_rdata[1])
  );

  assign idle = (write_band == deliver_band) & (write_row == deliver_row) & ~deliver_busy & ~rq_valid & (queue_level == 4'd0) & ~read_valid & ~capture_valid & ~pending_valid & ~port0_enable[0] & ~port0_enable[1];

  // invariants
  always_comb begin
    if (rst_n) begin
      assert final (queue_level <= 4'(QUEUE_DEPTH));
      assert final (run_valid != 2'b10);
      assert final (!(port1_select[0] & port0_enable[0] & (port0_address[0] == port1_address)));
      assert final (!(port1_select[1] & port0_enable[1] & (port0_address[1] == port1_address)));
      assert final (fetch_index <= stored[fetch_bank]);
      assert final (!(release_band & port0_enable[deliver_bank]));
    end
  end

endmodule
