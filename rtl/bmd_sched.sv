module bmd_sched
  import bmd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      ref_valid,
  output logic                      ref_ready,
  input  logic [5:0]                ref_tile,
  input  logic [7:0]                ref_x,
  input  logic [7:0]                ref_pitch,
  input  logic [3:0]                ref_count_m1,
  input  logic [9:0]                ref_rows_m1,
  input  logic [ROW_INDEX_BITS-1:0] ref_row,
  input  logic                      row_end,
  input  logic                      stripe_start,
  input  logic [7:0]                stripe_bands_m1,

  output logic                      rd_en,
  output logic [5:0]                rd_tile,
  output logic [4:0]                rd_row,

  output logic                      fd_valid,
  output logic                      fd_empty,
  output logic [7:0]                fd_x,
  output logic [7:0]                fd_pitch,
  output logic [3:0]                fd_first,
  output logic [3:0]                fd_count_m1,
  output logic                      fd_last,
  output logic                      fd_stripe_last,

  input  logic                      row_taken,
  output logic                      ref_overflow,
  output logic                      idle
);

  // two credits, one for each image the row builder can hold while it waits
  // for its run mask; the last fetch of a row takes one
  localparam int CREDITS = 2;
  localparam int QUEUE_INDEX_BITS = $clog2(REF_QUEUE);
  localparam int TABLE_INDEX_BITS = $clog2(ACTIVE_REFS);

  typedef struct packed {
    logic [5:0]                tile;
    logic [7:0]                x;
    logic [7:0]                pitch;
    logic [3:0]                count_m1;
    logic [9:0]                rows_m1;
    logic [ROW_INDEX_BITS-1:0] row;
  } queue_entry_t;

  typedef struct packed {
    logic [5:0] tile;
    logic [7:0] x;
    logic [7:0] pitch;
    logic [3:0] count_m1;
  } placement_t;

  typedef struct packed {
    logic       valid;
    logic       empty;
    logic [7:0] x;
    logic [7:0] pitch;
    logic [3:0] first;
    logic [3:0] count_m1;
    logic       last;
    logic       stripe_last;
  } descriptor_t;

  // reference queue
  queue_entry_t                queue [REF_QUEUE];
  logic [QUEUE_INDEX_BITS-1:0] queue_write;
  logic [QUEUE_INDEX_BITS-1:0] queue_read;
  logic [QUEUE_INDEX_BITS:0]   queue_count;
  logic                        queue_empty;
  queue_entry_t                head;
  logic                        admit;

  assign queue_empty = (queue_count == '0);
  assign ref_ready = (queue_count != REF_QUEUE[QUEUE_INDEX_BITS:0]);
  assign head = queue[queue_read];

  for (genvar i = 0; i < REF_QUEUE; i++) begin : g_queue
    logic queue_clk;

    bmd_clock_gate u_gate (
      .clk(clk),
      .enable(ref_valid && queue_write == QUEUE_INDEX_BITS'(i)),
      .scan_en(scan_en),
      .gated_clk(queue_clk)
    );

    queue_entry_t entry;

    always_ff @(posedge queue_clk) begin
      entry.tile <= ref_tile;
      entry.x <= ref_x;
      entry.pitch <= ref_pitch;
      entry.count_m1 <= ref_count_m1;
      entry.rows_m1 <= ref_rows_m1;
      entry.row <= ref_row;
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (ref_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (admit) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_INDEX_BITS+1)'(ref_valid) - (QUEUE_INDEX_BITS+1)'(admit);
    end
  end

  // row bookkeeping
  logic [ROW_INDEX_BITS-1:0] issue_row;
  logic [ROW_INDEX_BITS-1:0] next_row;
  logic [ROW_INDEX_BITS-1:0] last_row;
  logic [ROW_INDEX_BITS:0]   rows_waiting;
  logic                      stripe_last_row;
  logic                      head_now;
  logic                      head_next;
  logic                      head_later;

  assign next_row = issue_row + 1'b1;
  assign stripe_last_row = (issue_row == last_row);
  assign head_now = !queue_empty && head.row == issue_row;
  assign head_next = !queue_empty && head.row == next_row;
  assign head_later = queue_empty || head.row > issue_row;

  // active table
  logic [ACTIVE_REFS-1:0] active;
  logic [ACTIVE_REFS-1:0] later;
  logic [ACTIVE_REFS-1:0] done;
  placement_t             placement [ACTIVE_REFS];
  logic [9:0]             remaining [ACTIVE_REFS];
  logic [4:0]             tile_row [ACTIVE_REFS];

  // admission
  logic                        table_full;
  logic [TABLE_INDEX_BITS-1:0] free_slot;
  logic                        overflow_set;

  assign table_full = &active;

  always_comb begin
    free_slot = '0;
    for (int i = ACTIVE_REFS - 1; i >= 0; i--) begin
      if (!active[i]) begin
        free_slot = TABLE_INDEX_BITS'(i);
      end
    end
  end

  assign admit = (head_now || head_next) && !table_full && !ref_overflow;
  assign overflow_set = head_now && table_full;

  // fetch selection
  logic [ACTIVE_REFS-1:0]      pending;
  logic [ACTIVE_REFS-1:0]      pick;
  logic [TABLE_INDEX_BITS-1:0] pick_index;
  logic                        any_pending;
  logic                        others_pending;
  logic [3:0]                  first;
  logic [4:0]                  first_next;
  logic                        group_last;
  logic                        fetch_last;
  logic                        row_go;
  logic                        fetch;
  logic                        advance;
  logic [1:0]                  credits;
  placement_t                  picked;

  assign pending = active & ~later & ~done;
  assign any_pending = |pending;
  assign pick = pending & (~pending + 1'b1);
  assign others_pending = |(pending & ~pick);

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < ACTIVE_REFS; i++) begin
      if (pick[i]) begin
        pick_index = TABLE_INDEX_BITS'(i);
      end
    end
  end

  assign picked = placement[pick_index];
  assign first_next = {1'b0, first} + 5'(LANES);
  assign group_last = ({1'b0, picked.count_m1} < first_next);
  assign fetch_last = !any_pending || (group_last && !others_pending);

  assign row_go = rows_waiting != '0 && head_later && !ref_overflow;
  assign fetch = row_go && (!fetch_last || credits != '0);
  assign advance = fetch && fetch_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      done <= '0;
    end else begin
      if (advance) begin
        done <= '0;
      end else if (fetch && group_last) begin
        done <= done | pick;
      end
      if (fetch && any_pending) begin
        first <= group_last ? '0 : first_next[3:0];
      end
    end
  end

  // table state
  for (genvar i = 0; i < ACTIVE_REFS; i++) begin : g_table
    logic       admit_here;
    logic       placement_clk;
    logic       row_over;
    placement_t entry;

    assign admit_here = admit && free_slot == TABLE_INDEX_BITS'(i);
    assign row_over = stripe_last_row || remaining[i] == '0;

    bmd_clock_gate u_gate (
      .clk(clk),
      .enable(admit_here),
      .scan_en(scan_en),
      .gated_clk(placement_clk)
    );

    always_ff @(posedge placement_clk) begin
      entry.tile <= head.tile;
      entry.x <= head.x;
      entry.pitch <= head.pitch;
      entry.count_m1 <= head.count_m1;
    end

    assign placement[i] = entry;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active[i] <= 1'b0;
        later[i] <= 1'b0;
        remaining[i] <= '0;
        tile_row[i] <= '0;
      end else if (admit_here) begin
        active[i] <= 1'b1;
        later[i] <= !advance && head_next;
        remaining[i] <= head.rows_m1;
        tile_row[i] <= '0;
      end else if (advance) begin
        later[i] <= 1'b0;
        if (active[i] && !later[i]) begin
          if (row_over) begin
            active[i] <= 1'b0;
          end
          remaining[i] <= remaining[i] - 1'b1;
          tile_row[i] <= tile_row[i] + 1'b1;
        end else if (stripe_last_row) begin
          active[i] <= 1'b0;
        end
      end
    end
  end

  // row counters and credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_row <= '0;
      last_row <= '0;
      rows_waiting <= '0;
      credits <= 2'(CREDITS);
      ref_overflow <= 1'b0;
    end else begin
      if (stripe_start) begin
        issue_row <= '0;
        last_row <= {stripe_bands_m1, 5'h1f};
      end else if (advance) begin
        issue_row <= stripe_last_row ? '0 : next_row;
      end
      rows_waiting <= rows_waiting + (ROW_INDEX_BITS+1)'(row_end) - (ROW_INDEX_BITS+1)'(advance);
      credits <= credits + 2'(row_taken) - 2'(advance);
      if (overflow_set) begin
        ref_overflow <= 1'b1;
      end
    end
  end

  // descriptor pipeline
  descriptor_t fetch_descriptor;
  descriptor_t descriptor_s0;
  descriptor_t descriptor_s1;
  descriptor_t descriptor_s2;

  assign fetch_descriptor.valid = fetch;
  assign fetch_descriptor.empty = !any_pending;
  assign fetch_descriptor.x = picked.x;
  assign fetch_descriptor.pitch = picked.pitch;
  assign fetch_descriptor.first = first;
  assign fetch_descriptor.count_m1 = picked.count_m1;
  assign fetch_descriptor.last = fetch_last;
  assign fetch_descriptor.stripe_last = stripe_last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_tile <= '0;
      rd_row <= '0;
      descriptor_s0 <= '0;
      descriptor_s1 <= '0;
      descriptor_s2 <= '0;
    end else begin
      rd_en <= fetch && any_pending;
      if (fetch && any_pending) begin
        rd_tile <= picked.tile;
        rd_row <= tile_row[pick_index];
      end
      descriptor_s0 <= fetch_descriptor;
      descriptor_s1 <= descriptor_s0;
      descriptor_s2 <= descriptor_s1;
    end
  end

  assign fd_valid = descriptor_s2.valid;
  assign fd_empty = descriptor_s2.empty;
  assign fd_x = descriptor_s2.x;
  assign fd_pitch = descriptor_s2.pitch;
  assign fd_first = descriptor_s2.first;
  assign fd_count_m1 = descriptor_s2.count_m1;
  assign fd_last = descriptor_s2.last;
  assign fd_stripe_last = descriptor_s2.stripe_last;

  assign idle = queue_empty && !(|active) && rows_waiting == '0 && !descriptor_s0.valid && !descriptor_s1.valid && !descriptor_s2.valid;

  // invariants
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(ref_valid && !ref_ready));
      assert (!(row_taken && credits == 2'(CREDITS)));
      assert (!(advance && rows_waiting == '0));
      assert (!(admit && active[free_slot]));
    end
  end

endmodule
