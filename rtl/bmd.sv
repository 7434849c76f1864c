module bmd
  import bmd_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready,

  input  logic        ring_din,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_dout,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic ring_core_rst_n;

  bmd_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  bmd_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_pin(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_core_rst_n)
  );

  // input buffer to parser
  logic [31:0] word_data;
  logic        word_valid;
  logic        word_ready;

  bmd_in_buffer u_in_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .word_data(word_data),
    .word_valid(word_valid),
    .word_ready(word_ready)
  );

  // configuration crossing
  logic [CONFIG_BITS-1:0] cfg_shadow;
  logic                   cfg_mark;
  logic [CONFIG_BITS-1:0] cfg;
  logic                   cfg_load;
  logic                   cfg_ready;

  bmd_config u_cfg (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_shadow(cfg_shadow),
    .cfg_mark(cfg_mark),
    .cfg_load(cfg_load),
    .cfg(cfg),
    .cfg_ready(cfg_ready)
  );

  // parser outputs
  logic        drained;
  logic        error_stop;
  logic        format_error;
  logic        ref_valid;
  logic        ref_ready;
  logic [5:0]  ref_tile;
  logic [7:0]  ref_x;
  logic [7:0]  ref_pitch;
  logic [3:0]  ref_count_m1;
  logic [9:0]  ref_rows_m1;
  logic [ROW_INDEX_BITS-1:0] ref_row;
  logic        row_end;
  logic        stripe_start;
  logic [7:0]  stripe_bands_m1;
  logic        tile_we;
  logic [5:0]  tile_id;
  logic [4:0]  tile_row;
  logic [31:0] tile_data;
  logic [1:0]  run_valid;
  logic [15:0] run_entry0;
  logic [15:0] run_entry1;
  logic        run_ready;

  bmd_parser u_parser (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .word_data(word_data),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .cfg_halt(cfg[CFG_HALT]),
    .cfg_ready(cfg_ready),
    .drained(drained),
    .cfg_load(cfg_load),
    .error_stop(error_stop),
    .format_error(format_error),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_tile(ref_tile),
    .ref_x(ref_x),
    .ref_pitch(ref_pitch),
    .ref_count_m1(ref_count_m1),
    .ref_rows_m1(ref_rows_m1),
    .ref_row(ref_row),
    .row_end(row_end),
    .stripe_start(stripe_start),
    .stripe_bands_m1(stripe_bands_m1),
    .tile_we(tile_we),
    .tile_id(tile_id),
    .tile_row(tile_row),
    .tile_data(tile_data),
    .run_valid(run_valid),
    .run_entry0(run_entry0),
    .run_entry1(run_entry1),
    .run_ready(run_ready)
  );

  // scheduler
  logic        ref_overflow;
  logic        sched_idle;
  logic        rd_en;
  logic [5:0]  rd_tile;
  logic [4:0]  rd_row;
  logic        fd_valid;
  logic        fd_empty;
  logic [7:0]  fd_x;
  logic [7:0]  fd_pitch;
  logic [3:0]  fd_first;
  logic [3:0]  fd_count_m1;
  logic        fd_last;
  logic        fd_stripe_last;
  logic        row_taken;

  bmd_sched u_sched (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_tile(ref_tile),
    .ref_x(ref_x),
    .ref_pitch(ref_pitch),
    .ref_count_m1(ref_count_m1),
    .ref_rows_m1(ref_rows_m1),
    .ref_row(ref_row),
    .row_end(row_end),
    .stripe_start(stripe_start),
    .stripe_bands_m1(stripe_bands_m1),
    .rd_en(rd_en),
    .rd_tile(rd_tile),
    .rd_row(rd_row),
    .fd_valid(fd_valid),
    .fd_empty(fd_empty),
    .fd_x(fd_x),
    .fd_pitch(fd_pitch),
    .fd_first(fd_first),
    .fd_count_m1(fd_count_m1),
    .fd_last(fd_last),
    .fd_stripe_last(fd_stripe_last),
    .row_taken(row_taken),
    .ref_overflow(ref_overflow),
    .idle(sched_idle)
  );

  // tile dictionary
  logic [31:0] tile_word;

  bmd_dict u_dict (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tile_we(tile_we),
    .tile_id(tile_id),
    .tile_row(tile_row),
    .tile_data(tile_data),
    .rd_en(rd_en),
    .rd_tile(rd_tile),
    .rd_row(rd_row),
    .tile_word(tile_word)
  );

  // placement lanes
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][31:0] lane_word;
  logic [LANES-1:0][2:0]  lane_slice;
  logic [LANES-1:0][4:0]  lane_split;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    bmd_lane #(
      .INDEX(k)
    ) u_lane (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .fd_valid(fd_valid),
      .fd_empty(fd_empty),
      .fd_x(fd_x),
      .fd_pitch(fd_pitch),
      .fd_first(fd_first),
      .fd_count_m1(fd_count_m1),
      .tile_word(tile_word),
      .lane_valid(lane_valid[k]),
      .lane_word(lane_word[k]),
      .lane_slice(lane_slice[k]),
      .lane_split(lane_split[k])
    );
  end

  // run queue and decoder
  logic        run_overflow;
  logic        run_idle;
  logic        rq_valid;
  logic        rq_ready;
  logic [1:0]  rq_num;
  logic [15:0] rq_entry0;
  logic [15:0] rq_entry1;
  logic        rq_row_end;

  bmd_run_queue u_run_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .run_valid(run_valid),
    .run_entry0(run_entry0),
    .run_entry1(run_entry1),
    .row_end(row_end),
    .stripe_start(stripe_start),
    .run_ready(run_ready),
    .run_overflow(run_overflow),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_num(rq_num),
    .rq_entry0(rq_entry0),
    .rq_entry1(rq_entry1),
    .rq_row_end(rq_row_end),
    .idle(run_idle)
  );

  logic       mask_valid;
  logic       mask_ready;
  logic [8:0] run_start0;
  logic [8:0] run_end0;
  logic [8:0] run_start1;
  logic [8:0] run_end1;
  logic       run_first;
  logic       partial_load;
  logic       mask_load;
  logic       decoder_idle;

  bmd_run_decoder u_run_decoder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_num(rq_num),
    .rq_entry0(rq_entry0),
    .rq_entry1(rq_entry1),
    .rq_row_end(rq_row_end),
    .mask_valid(mask_valid),
    .mask_ready(mask_ready),
    .run_start0(run_start0),
    .run_end0(run_end0),
    .run_start1(run_start1),
    .run_end1(run_end1),
    .run_first(run_first),
    .partial_load(partial_load),
    .mask_load(mask_load),
    .idle(decoder_idle)
  );

  // row builder
  logic        row_valid;
  logic        row_ready;
  logic        row_last;
  logic        row_idle;
  logic [1:0]  word;
  logic [63:0] row_word;

  bmd_row u_row (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fd_valid(fd_valid),
    .fd_last(fd_last),
    .fd_stripe_last(fd_stripe_last),
    .lane_valid(lane_valid),
    .lane_word(lane_word),
    .lane_slice(lane_slice),
    .lane_split(lane_split),
    .mask_valid(mask_valid),
    .mask_ready(mask_ready),
    .run_start0(run_start0),
    .run_end0(run_end0),
    .run_start1(run_start1),
    .run_end1(run_end1),
    .run_first(run_first),
    .partial_load(partial_load),
    .mask_load(mask_load),
    .cfg_invert(cfg[CFG_INVERT]),
    .cfg_runs_off(cfg[CFG_RUNS_OFF]),
    .cfg_refs_off(cfg[CFG_REFS_OFF]),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_last(row_last),
    .row_taken(row_taken),
    .idle(row_idle),
    .word(word),
    .row_word(row_word)
  );

  // output port
  logic row_done;
  logic stripe_done;
  logic out_idle;

  bmd_out u_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .row_last(row_last),
    .word(word),
    .row_word(row_word),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_ready(out_ready),
    .row_done(row_done),
    .stripe_done(stripe_done),
    .idle(out_idle)
  );

  assign drained = sched_idle & run_idle & decoder_idle & row_idle & out_idle;

  // status and ring
  logic                     snap_req;
  logic                     snap_ack;
  logic [SNAPSHOT_BITS-1:0] snap_data;

  bmd_status u_status (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .row_done(row_done),
    .stripe_done(stripe_done),
    .format_error(format_error),
    .ref_overflow(ref_overflow),
    .run_overflow(run_overflow),
    .error_stop(error_stop),
    .snap_req(snap_req),
    .snap_ack(snap_ack),
    .snap_data(snap_data)
  );

  bmd_ring u_ring (
    .ring_clk(ring_clk),
    .rst_n(ring_core_rst_n),
    .scan_en(scan_en),
    .ring_din(ring_din),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_dout(ring_dout),
    .cfg_shadow(cfg_shadow),
    .cfg_mark(cfg_mark),
    .snap_req(snap_req),
    .snap_ack(snap_ack),
    .snap_data(snap_data)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
