package bmd_pkg;

  // sizing
  parameter int LANES = 10;
  parameter int ROW_BITS = 256;
  parameter int SLICES = ROW_BITS / 32;
  parameter int GROUPS = SLICES;
  parameter int GROUP_BITS = ROW_BITS / SLICES / GROUPS;
  parameter int REF_QUEUE = 8;
  parameter int ACTIVE_REFS = 16;
  parameter int ROW_INDEX_BITS = 13;
  parameter int SEGMENT_BITS = 49;
  parameter int SNAPSHOT_BITS = 43;
  parameter int CONFIG_BITS = 4;
  parameter int START_LEAD = 4;

  // token headers, first stream bit on the left
  parameter logic [2:0] HDR_RUN = 3'b000;
  parameter logic [2:0] HDR_RUN_E = 3'b001;
  parameter logic [2:0] HDR_RUN2 = 3'b010;
  parameter logic [2:0] HDR_RUN2_E = 3'b011;
  parameter logic [2:0] HDR_EOR = 3'b100;
  parameter logic [2:0] HDR_REF = 3'b101;
  parameter logic [3:0] HDR_TILE = 4'b1100;
  parameter logic [3:0] HDR_BAND = 4'b1101;
  parameter logic [3:0] HDR_STRIPE = 4'b1110;
  parameter logic [3:0] HDR_RESERVED = 4'b1111;

  // token lengths in bits
  parameter int LEN_RUN = 19;
  parameter int LEN_RUN2 = 35;
  parameter int LEN_EOR = 3;
  parameter int LEN_REF = 39;
  parameter int LEN_TILE_HEAD = 10;
  parameter int LEN_BAND = 4;
  parameter int LEN_STRIPE = 12;

  // configuration bits of the ring segment
  parameter int CFG_INVERT = 0;
  parameter int CFG_RUNS_OFF = 1;
  parameter int CFG_REFS_OFF = 2;
  parameter int CFG_HALT = 3;

endpackage
