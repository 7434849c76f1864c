module bmd_parser
  import bmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] word_data,
  input  logic        word_valid,
  output logic        word_ready,

  input  logic        cfg_halt,
  input  logic        cfg_ready,
  input  logic        drained,
  output logic        cfg_load,
  input  logic        error_stop,
  output logic        format_error,

  output logic        ref_valid,
  input  logic        ref_ready,
  output logic [5:0]  ref_tile,
  output logic [7:0]  ref_x,
  output logic [7:0]  ref_pitch,
  output logic [3:0]  ref_count_m1,
  output logic [9:0]  ref_rows_m1,
  output logic [ROW_INDEX_BITS-1:0] ref_row,

  output logic        row_end,
  output logic        stripe_start,
  output logic [7:0]  stripe_bands_m1,

  output logic        tile_we,
  output logic [5:0]  tile_id,
  output logic [4:0]  tile_row,
  output logic [31:0] tile_data,

  output logic [1:0]  run_valid,
  output logic [15:0] run_entry0,
  output logic [15:0] run_entry1,
  input  logic        run_ready
);

  localparam int BUFFER_BITS = 96;
  localparam int FILL_BITS = 7;
  localparam int SHIFT_BITS = 6;
  localparam logic [FILL_BITS-1:0] APPEND_LIMIT = FILL_BITS'(BUFFER_BITS - 32);

  typedef enum logic [2:0] {
    BETWEEN_STRIPES,
    STRIPE_HEADER,
    TILE_PAYLOAD,
    BAND_ROWS,
    BAND_GAP,
    ALIGN
  } grammar_t;

  grammar_t                  state;
  logic [BUFFER_BITS-1:0]    buffer;
  logic [FILL_BITS-1:0]      fill;
  logic [ROW_INDEX_BITS-1:0] row_index;
  logic [7:0]                band_index;
  logic [7:0]                bands_m1;
  logic [4:0]                payload_row;
  logic [5:0]                payload_tile;
  logic                      format_stop;

  // length decode
  // the decode's length, completion and class outputs are kept as nets of their own, so that
  // a later revision's short run pair can be added to the routed layout at these points
  logic [3:0]                       header;
  (* keep *) logic [SHIFT_BITS-1:0] token_length;
  logic                             header_complete;
  (* keep *) logic                  token_complete;
  (* keep *) logic                  token_row;
  (* keep *) logic                  token_run;
  logic                             token_ref;
  logic                             token_tile;
  logic                             token_band;
  logic                             token_stripe;
  logic                             token_ends_row;
  (* keep *) logic [1:0]            token_runs;

  assign header = buffer[BUFFER_BITS-1 -: 4];

  always_comb begin
    token_length = SHIFT_BITS'(LEN_BAND);
    header_complete = (fill >= FILL_BITS'(4));
    token_complete = (fill >= FILL_BITS'(LEN_BAND));
    token_row = 1'b0;
    token_run = 1'b0;
    token_ref = 1'b0;
    token_tile = 1'b0;
    token_band = 1'b0;
    token_stripe = 1'b0;
    token_ends_row = 1'b0;
    token_runs = 2'b00;
    casez (header)
      {HDR_RUN, 1'b?}, {HDR_RUN_E, 1'b?}: begin
        token_length = SHIFT_BITS'(LEN_RUN);
        header_complete = (fill >= FILL_BITS'(3));
        token_complete = (fill >= FILL_BITS'(LEN_RUN));
        token_row = 1'b1;
        token_run = 1'b1;
        token_ends_row = (header[3:1] == HDR_RUN_E);
        token_runs = 2'b01;
      end
      {HDR_RUN2, 1'b?}, {HDR_RUN2_E, 1'b?}: begin
        token_length = SHIFT_BITS'(LEN_RUN2);
        header_complete = (fill >= FILL_BITS'(3));
        token_complete = (fill >= FILL_BITS'(LEN_RUN2));
        token_row = 1'b1;
        token_run = 1'b1;
        token_ends_row = (header[3:1] == HDR_RUN2_E);
        token_runs = 2'b11;
      end
      {HDR_EOR, 1'b?}: begin
        token_length = SHIFT_BITS'(LEN_EOR);
        header_complete = (fill >= FILL_BITS'(3));
        token_complete = (fill >= FILL_BITS'(LEN_EOR));
        token_row = 1'b1;
        token_run = 1'b1;
        token_ends_row = 1'b1;
      end
      {HDR_REF, 1'b?}: begin
        token_length = SHIFT_BITS'(LEN_REF);
        header_complete = (fill >= FILL_BITS'(3));
        token_complete = (fill >= FILL_BITS'(LEN_REF));
        token_row = 1'b1;
        token_ref = 1'b1;
      end
      HDR_TILE: begin
        token_length = SHIFT_BITS'(LEN_TILE_HEAD);
        token_complete = (fill >= FILL_BITS'(LEN_TILE_HEAD));
        token_tile = 1'b1;
      end
      HDR_BAND: begin
        token_band = 1'b1;
      end
      HDR_STRIPE: begin
        token_length = SHIFT_BITS'(LEN_STRIPE);
        token_complete = (fill >= FILL_BITS'(LEN_STRIPE));
        token_stripe = 1'b1;
      end
      HDR_RESERVED: begin
        // the reserved code is a format error in this revision, so no class is set
      end
    endcase
  end

  // grammar check
  logic decode_enable;
  logic token_legal;
  logic token_accepted;
  logic take_token;
  logic take_payload;
  logic consume;

  assign decode_enable = !error_stop && !format_stop && (state != TILE_PAYLOAD) && (state != ALIGN);

  always_comb begin
    token_legal = 1'b0;
    if (token_row) begin
      token_legal = (state == BAND_ROWS);
    end else if (token_tile) begin
      token_legal = (state == STRIPE_HEADER);
    end else if (token_band) begin
      token_legal = (state == STRIPE_HEADER) || (state == BAND_GAP);
    end else if (token_stripe) begin
      token_legal = (state == BETWEEN_STRIPES);
    end
  end

  always_comb begin
    token_accepted = 1'b1;
    if (token_run) begin
      token_accepted = run_ready;
    end else if (token_ref) begin
      token_accepted = ref_ready;
    end else if (token_stripe) begin
      token_accepted = drained && cfg_load && cfg_ready && !cfg_halt;
    end
  end

  assign format_error = decode_enable && header_complete && !token_legal;
  assign take_token = decode_enable && token_complete && token_legal && token_accepted;
  assign take_payload = (state == TILE_PAYLOAD) && !error_stop && (fill >= FILL_BITS'(32));
  assign consume = take_token || take_payload || (state == ALIGN);

  // bit pointer loop
  logic [SHIFT_BITS-1:0]  shift_amount;
  logic [FILL_BITS-1:0]   fill_left;
  logic                   stopped;
  logic                   ready_kept;
  logic                   ready_consumed;
  logic [BUFFER_BITS-1:0] placed_kept;
  logic [BUFFER_BITS-1:0] placed_consumed;
  logic [BUFFER_BITS-1:0] merged_kept;
  logic [BUFFER_BITS-1:0] merged_consumed;
  logic [FILL_BITS-1:0]   fill_kept;
  logic [FILL_BITS-1:0]   fill_consumed;

  always_comb begin
    if (state == ALIGN) begin
      // drop the rest of the word that holds the stripe's last bit
      shift_amount = {1'b0, fill[4:0]};
    end else if (state == TILE_PAYLOAD) begin
      shift_amount = SHIFT_BITS'(32);
    end else begin
      shift_amount = token_length;
    end
  end

  // a word is taken when at most 64 bits are left after this cycle's token. Both
  // outcomes are built beside the decode, and consume only selects one of them.
  assign fill_left = fill - FILL_BITS'(shift_amount);
  assign stopped = error_stop || format_stop;
  assign ready_kept = (fill <= APPEND_LIMIT) && !stopped;
  assign ready_consumed = (fill_left <= APPEND_LIMIT) && !stopped;
  assign word_ready = consume ? ready_consumed : ready_kept;

  assign placed_kept = (word_valid && ready_kept) ? ({word_data, 64'b0} >> fill) : '0;
  assign placed_consumed = (word_valid && ready_consumed) ? ({word_data, 64'b0} >> fill_left) : '0;
  assign merged_kept = buffer | placed_kept;
  assign merged_consumed = (buffer << shift_amount) | placed_consumed;
  assign fill_kept = (word_valid && ready_kept) ? (fill + FILL_BITS'(32)) : fill;
  assign fill_consumed = (word_valid && ready_consumed) ? (fill_left + FILL_BITS'(32)) : fill_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      fill <= '0;
    end else begin
      buffer <= consume ? merged_consumed : merged_kept;
      fill <= consume ? fill_consumed : fill_kept;
    end
  end

  // grammar state
  logic last_row_of_band;
  logic last_band;
  logic take_stripe;
  logic take_tile;

  assign last_row_of_band = (row_index[4:0] == 5'd31);
  assign last_band = (band_index == bands_m1);
  assign take_stripe = take_token && token_stripe;
  assign take_tile = take_token && token_tile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BETWEEN_STRIPES;
      row_index <= '0;
      payload_row <= '0;
      format_stop <= 1'b0;
    end else begin
      if (format_error) begin
        format_stop <= 1'b1;
      end

      if (state == ALIGN) begin
        state <= BETWEEN_STRIPES;
      end

      if (take_payload) begin
        payload_row <= payload_row + 5'd1;
        if (payload_row == 5'd31) begin
          state <= STRIPE_HEADER;
        end
      end

      if (take_token) begin
        if (token_stripe) begin
          state <= STRIPE_HEADER;
          row_index <= '0;
        end
        if (token_tile) begin
          state <= TILE_PAYLOAD;
          payload_row <= '0;
        end
        if (token_band) begin
          state <= BAND_ROWS;
        end
        if (token_ends_row) begin
          row_index <= row_index + 1'b1;
          if (last_row_of_band) begin
            state <= last_band ? ALIGN : BAND_GAP;
          end
        end
      end
    end
  end

  // band index is read only inside a band, after the first BAND has cleared it
  always_ff @(posedge clk) begin
    if (take_token && token_band) begin
      band_index <= (state == STRIPE_HEADER) ? 8'd0 : band_index + 8'd1;
    end
  end

  // header fields, loaded once per token and read only after the load
  logic stripe_clk;
  logic tile_clk;

  bmd_clock_gate u_stripe_gate (
    .clk(clk),
    .enable(take_stripe),
    .scan_en(scan_en),
    .gated_clk(stripe_clk)
  );

  bmd_clock_gate u_tile_gate (
    .clk(clk),
    .enable(take_tile),
    .scan_en(scan_en),
    .gated_clk(tile_clk)
  );

  always_ff @(posedge stripe_clk) begin
    bands_m1 <= buffer[91:84];
  end

  always_ff @(posedge tile_clk) begin
    payload_tile <= buffer[91:86];
  end

  // configuration handoff
  // cfg_load lets the configuration register take the ring's shadow. It is set in reset and in every
  // cycle after one in which the parser was between stripes and the block drained, and it falls at
  // the edge that takes STRIPE.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_load <= 1'b1;
    end else begin
      cfg_load <= (state == BETWEEN_STRIPES) && drained && !(take_token && token_stripe);
    end
  end

  // field extraction
  assign ref_valid = take_token && token_ref;
  assign ref_tile = buffer[92:87];
  assign ref_x = buffer[86:79];
  assign ref_pitch = buffer[78:71];
  assign ref_count_m1 = buffer[70:67];
  assign ref_rows_m1 = buffer[66:57];
  assign ref_row = row_index;

  assign run_valid = (take_token && token_run) ? token_runs : 2'b00;
  assign run_entry0 = buffer[92:77];
  assign run_entry1 = buffer[76:61];
  assign row_end = take_token && token_ends_row;

  assign stripe_start = take_stripe;
  assign stripe_bands_m1 = buffer[91:84];

  assign tile_we = take_payload;
  assign tile_id = payload_tile;
  assign tile_row = payload_row;
  assign tile_data = buffer[95:64];

  // invariants, which also hold in reset
  assert property (@(posedge clk) fill <= FILL_BITS'(BUFFER_BITS));
  assert property (@(posedge clk) (buffer << fill) == '0);
  assert property (@(posedge clk) consume |-> (fill >= FILL_BITS'(shift_amount)));
  assert property (@(posedge clk) (state == ALIGN) |=> (state == BETWEEN_STRIPES));
  assert property (@(posedge clk) (state == TILE_PAYLOAD) |-> !take_token);

endmodule
