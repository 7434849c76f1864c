module bmd_row
  import bmd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   fd_valid,
  input  logic                   fd_last,
  input  logic                   fd_stripe_last,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][31:0] lane_word,
  input  logic [LANES-1:0][2:0]  lane_slice,
  input  logic [LANES-1:0][4:0]  lane_split,

  input  logic                   mask_valid,
  output logic                   mask_ready,
  input  logic [8:0]             run_start0,
  input  logic [8:0]             run_end0,
  input  logic [8:0]             run_start1,
  input  logic [8:0]             run_end1,
  input  logic                   run_first,
  input  logic                   partial_load,
  input  logic                   mask_load,

  input  logic                   cfg_invert,
  input  logic                   cfg_runs_off,
  input  logic                   cfg_refs_off,

  output logic                   row_valid,
  input  logic                   row_ready,
  output logic                   row_last,
  output logic                   row_taken,
  output logic                   idle,

  input  logic [1:0]             word,
  output logic [63:0]            row_word
);

  // tag aligned with the lane registers
  logic tag_valid;
  logic tag_last;
  logic tag_stripe_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_last <= 1'b0;
      tag_stripe_last <= 1'b0;
    end else begin
      tag_valid <= fd_valid;
      tag_last <= fd_last;
      tag_stripe_last <= fd_stripe_last;
    end
  end

  // accumulator control
  logic accumulating;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulating <= 1'b0;
    end else if (tag_valid) begin
      accumulating <= !tag_last;
    end
  end

  // two completed images waiting for their run masks
  logic [1:0]          image_valid;
  logic [1:0]          image_last;
  logic                image_write;
  logic                image_read;
  logic                image_done;
  logic                image_move;

  assign image_done = tag_valid && tag_last;

  // stripe start lead
  // a stripe's second row waits START_LEAD cycles once its image and mask are ready, so that the
  // parser runs ahead of the output by what the slowest row of the stripe can take
  logic       first_row;
  logic       second_row;
  logic [2:0] lead_count;
  logic       lead_hold;

  assign lead_hold = second_row && (lead_count != 3'(START_LEAD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_row <= 1'b1;
      second_row <= 1'b0;
      lead_count <= '0;
    end else if (image_move) begin
      first_row <= image_last[image_read];
      second_row <= first_row;
      lead_count <= '0;
    end else if (lead_hold && image_valid[image_read] && mask_valid) begin
      lead_count <= lead_count + 1'b1;
    end
  end

  assign mask_ready = image_valid[image_read] && (!row_valid || row_ready) && !lead_hold;
  assign image_move = mask_ready && mask_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_valid <= '0;
      image_last <= '0;
      image_write <= 1'b0;
      image_read <= 1'b0;
    end else begin
      if (image_done) begin
        image_valid[image_write] <= 1'b1;
        image_last[image_write] <= tag_stripe_last;
        image_write <= !image_write;
      end
      if (image_move) begin
        image_valid[image_read] <= 1'b0;
        image_read <= !image_read;
      end
    end
  end

  // bit groups
  for (genvar q = 0; q < GROUPS; q++) begin : g_group
    logic [LANES-1:0][GROUP_BITS-1:0] lane_bits;
    logic [2*GROUP_BITS-1:0]          word_bits;

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      assign lane_bits[k] = lane_word[k][q*GROUP_BITS +: GROUP_BITS];
    end

    bmd_row_group #(
      .GROUP(q)
    ) u_group (
      .clk(clk),
      .scan_en(scan_en),
      .lane_valid(lane_valid),
      .lane_bits(lane_bits),
      .lane_slice(lane_slice),
      .lane_split(lane_split),
      .accumulating(accumulating),
      .accumulator_load(tag_valid && !tag_last),
      .image_load({image_done && image_write, image_done && !image_write}),
      .image_read(image_read),
      .row_load(image_move),
      .run_start0(run_start0),
      .run_end0(run_end0),
      .run_start1(run_start1),
      .run_end1(run_end1),
      .run_first(run_first),
      .partial_load(partial_load),
      .mask_load(mask_load),
      .cfg_invert(cfg_invert),
      .cfg_runs_off(cfg_runs_off),
      .cfg_refs_off(cfg_refs_off),
      .word(word),
      .word_bits(word_bits)
    );

    assign row_word[q*GROUP_BITS +: GROUP_BITS] = word_bits[GROUP_BITS-1:0];
    assign row_word[32 + q*GROUP_BITS +: GROUP_BITS] = word_bits[2*GROUP_BITS-1:GROUP_BITS];
  end

  // row handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_last <= 1'b0;
      row_taken <= 1'b0;
    end else begin
      if (image_move) begin
        row_valid <= 1'b1;
        row_last <= image_last[image_read];
      end else if (row_ready) begin
        row_valid <= 1'b0;
      end
      row_taken <= image_move;
    end
  end

  assign idle = !tag_valid && !accumulating && image_valid == '0 && !row_valid;

  // invariants
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(image_done && image_valid[image_write]));
      assert (!(row_ready && !row_valid));
    end
  end

endmodule
