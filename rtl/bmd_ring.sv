module bmd_ring
  import bmd_pkg::*;
(
  input  logic                     ring_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     ring_din,
  input  logic                     ring_shift,
  input  logic                     ring_capture,
  input  logic                     ring_update,
  output logic                     ring_dout,

  output logic [CONFIG_BITS-1:0]   cfg_shadow,
  output logic                     cfg_mark,

  output logic                     snap_req,
  input  logic                     snap_ack,
  input  logic [SNAPSHOT_BITS-1:0] snap_data
);

  logic [SEGMENT_BITS-1:0] segment;
  logic                    acknowledge;
  logic                    armed;
  logic                    pending;

  // commands in priority order
  logic do_capture;
  logic do_update;
  logic do_shift;
  logic any_command;

  assign do_capture = ring_capture;
  assign do_update = ring_update && !ring_capture;
  assign do_shift = ring_shift && !ring_capture && !ring_update;
  assign any_command = ring_capture || ring_update || ring_shift;

  // snapshot handshake, ring side
  logic handshake_idle;
  logic handshake_done;
  logic load_snapshot;
  logic start_request;

  bmd_sync u_ack_sync (
    .clk(ring_clk),
    .rst_n(rst_n),
    .load(1'b1),
    .d(snap_ack),
    .q(acknowledge)
  );

  assign handshake_idle = !snap_req && !acknowledge;
  assign handshake_done = snap_req && acknowledge;
  assign load_snapshot = handshake_done && armed && !any_command;
  assign start_request = handshake_idle && (do_capture || (pending && !any_command));

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_req <= 1'b0;
      armed <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (handshake_done) begin
        snap_req <= 1'b0;
      end else if (start_request) begin
        snap_req <= 1'b1;
      end

      if (start_request) begin
        armed <= 1'b1;
      end else if (do_capture || handshake_done || do_update || do_shift) begin
        armed <= 1'b0;
      end

      // a capture during a busy handshake is served by a fresh request once idle
      if (do_capture) begin
        pending <= !handshake_idle;
      end else if (do_update || do_shift || handshake_idle) begin
        pending <= 1'b0;
      end
    end
  end

  // segment
  logic segment_clk;

  bmd_clock_gate u_segment_gate (
    .clk(ring_clk),
    .enable(do_capture || do_shift || load_snapshot),
    .scan_en(scan_en),
    .gated_clk(segment_clk)
  );

  // bit 4 has no shadow in this revision, so capture reads it as 0
  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= '0;
    end else if (do_capture) begin
      segment[5:0] <= {2'b00, cfg_shadow};
    end else if (do_shift) begin
      segment <= {ring_din, segment[SEGMENT_BITS-1:1]};
    end else if (load_snapshot) begin
      segment[SEGMENT_BITS-1:5] <= {snap_data, 1'b1};
    end
  end

  // configuration shadow
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_shadow <= '0;
    end else if (do_update) begin
      cfg_shadow <= segment[CONFIG_BITS-1:0];
    end
  end

  // update mark
  // low in reset and for the cycle after each update, so the clk side takes the shadow only while
  // no update is in flight
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_mark <= 1'b0;
    end else begin
      cfg_mark <= !do_update;
    end
  end

  assign ring_dout = segment[0];

endmodule
