module bmd_config
  import bmd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [CONFIG_BITS-1:0] cfg_shadow,
  input  logic                   cfg_mark,
  input  logic                   cfg_load,
  output logic [CONFIG_BITS-1:0] cfg,
  output logic                   cfg_ready
);

  logic       settled;
  logic       stale;
  logic [1:0] quiet;
  (* keep *) logic take;

  // update mark
  bmd_sync u_mark_sync (
    .clk(clk),
    .rst_n(1'b1),
    .load(1'b1),
    .d(cfg_mark),
    .q(settled)
  );

  // The shadow is taken as one word, only between stripes and only while the mark is seen high.
  // An update that lands on the taking edge drops the mark within three edges, so STRIPE waits
  // three quiet edges after each take.
  assign take = cfg_load && settled && stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b1;
      quiet <= '0;
    end else begin
      stale <= !take && (stale || !settled);
      quiet <= take ? 2'd0 : quiet + {1'b0, quiet != 2'd3};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cfg <= cfg_shadow;
    end
  end

  assign cfg_ready = settled && !stale && (quiet == 2'd3);

endmodule
