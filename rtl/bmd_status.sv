module bmd_status
  import bmd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     row_done,
  input  logic                     stripe_done,
  input  logic                     format_error,
  input  logic                     ref_overflow,
  input  logic                     run_overflow,
  output logic                     error_stop,

  input  logic                     snap_req,
  output logic                     snap_ack,
  output logic [SNAPSHOT_BITS-1:0] snap_data
);

  logic [23:0] row_count;
  logic [15:0] stripe_count;
  logic        format_error_seen;
  logic        ref_overflow_seen;
  logic        run_overflow_seen;

  // counters and sticky errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count <= '0;
      stripe_count <= '0;
      format_error_seen <= 1'b0;
      ref_overflow_seen <= 1'b0;
      run_overflow_seen <= 1'b0;
    end else begin
      if (row_done) begin
        row_count <= row_count + 24'd1;
      end
      if (stripe_done) begin
        stripe_count <= stripe_count + 16'd1;
      end
      if (format_error) begin
        format_error_seen <= 1'b1;
      end
      if (ref_overflow) begin
        ref_overflow_seen <= 1'b1;
      end
      if (run_overflow) begin
        run_overflow_seen <= 1'b1;
      end
    end
  end

  assign error_stop = format_error_seen || ref_overflow_seen || run_overflow_seen;

  // snapshot handshake, clock side
  logic request;
  logic take_snapshot;

  bmd_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .load(1'b1),
    .d(snap_req),
    .q(request)
  );

  assign take_snapshot = request && !snap_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else if (take_snapshot) begin
      snap_ack <= 1'b1;
    end else if (!request) begin
      snap_ack <= 1'b0;
    end
  end

  // the ring reads the snapshot only after it sees ack, and ack follows the first load
  logic snapshot_clk;

  bmd_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(take_snapshot),
    .scan_en(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snap_data <= {row_count, stripe_count, run_overflow_seen, ref_overflow_seen, format_error_seen};
  end

endmodule
