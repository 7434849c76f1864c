module bmd_run_decoder
  import bmd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                rq_valid,
  output logic                rq_ready,
  input  logic [1:0]          rq_num,
  input  logic [15:0]         rq_entry0,
  input  logic [15:0]         rq_entry1,
  input  logic                rq_row_end,
  output logic                mask_valid,
  input  logic                mask_ready,
  output logic [8:0]          run_start0,
  output logic [8:0]          run_end0,
  output logic [8:0]          run_start1,
  output logic [8:0]          run_end1,
  output logic                run_first,
  output logic                partial_load,
  output logic                mask_load,
  output logic                idle
);

  localparam logic [8:0] ROW_LIMIT = 9'(ROW_BITS);

  // positions clip at the row end, so x never needs more than 9 bits
  function automatic logic [8:0] clip(input logic [10:0] position);
    clip = (position > {2'b0, ROW_LIMIT}) ? ROW_LIMIT : position[8:0];
  endfunction

  // offsets within the transfer
  logic [7:0] gap0;
  logic [7:0] length0;
  logic [7:0] gap1;
  logic [7:0] length1;
  logic [8:0] end0_offset;
  logic [9:0] start1_offset;
  logic [9:0] end1_offset;
  logic [9:0] step;

  assign gap0 = rq_entry0[15:8];
  assign length0 = rq_entry0[7:0];
  assign gap1 = rq_entry1[15:8];
  assign length1 = rq_entry1[7:0];
  assign end0_offset = {1'b0, gap0} + {1'b0, length0};
  assign start1_offset = {1'b0, end0_offset} + {2'b0, gap1};
  assign end1_offset = start1_offset + {2'b0, length1};

  always_comb begin
    case (rq_num)
      2'd1: step = {1'b0, end0_offset};
      2'd2: step = end1_offset;
      default: step = 10'd0;
    endcase
  end

  // x loop
  logic [8:0] x;
  logic [8:0] x_next;
  logic [8:0] start0;
  logic [8:0] end0;
  logic [8:0] start1;
  logic [8:0] end1;
  logic       take;
  logic       advance;

  assign x_next = clip({2'b0, x} + {1'b0, step});
  assign start0 = clip({2'b0, x} + {3'b0, gap0});
  assign end0 = clip({2'b0, x} + {2'b0, end0_offset});
  assign start1 = clip({2'b0, x} + {1'b0, start1_offset});
  assign end1 = clip({2'b0, x} + {1'b0, end1_offset});
  assign take = rq_valid & advance;
  assign rq_ready = advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= 9'd0;
    end else if (take) begin
      x <= rq_row_end ? 9'd0 : x_next;
    end
  end

  // registered run positions
  logic       position_valid;
  logic       position_row_end;
  logic [8:0] start0_q;
  logic [8:0] end0_q;
  logic [8:0] start1_q;
  logic [8:0] end1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end else if (advance) begin
      position_valid <= rq_valid;
    end
  end

  // an absent run gets the empty range at 0, because its entry may come from
  // a queue slot that was never loaded
  always_ff @(posedge clk) begin
    if (take) begin
      position_row_end <= rq_row_end;
      start0_q <= (rq_num != 2'd0) ? start0 : 9'd0;
      end0_q <= (rq_num != 2'd0) ? end0 : 9'd0;
      start1_q <= (rq_num == 2'd2) ? start1 : 9'd0;
      end1_q <= (rq_num == 2'd2) ? end1 : 9'd0;
    end
  end

  // mask accumulation, whose partial and mask registers are in the row groups
  logic commit;
  logic first;

  assign advance = ~(position_valid & position_row_end & mask_valid & ~mask_ready);
  assign commit = position_valid & advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b1;
    end else if (commit) begin
      first <= position_row_end;
    end
  end

  assign run_start0 = start0_q;
  assign run_end0 = end0_q;
  assign run_start1 = start1_q;
  assign run_end1 = end1_q;
  assign run_first = first;
  assign partial_load = commit & ~position_row_end;
  assign mask_load = commit & position_row_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else if (commit & position_row_end) begin
      mask_valid <= 1'b1;
    end else if (mask_ready) begin
      mask_valid <= 1'b0;
    end
  end

  assign idle = ~position_valid & ~mask_valid & first;

  // invariants
  always_comb begin
    if (rst_n) begin
      assert final (x <= ROW_LIMIT);
      assert final (!(rq_valid & (rq_num == 2'd3)));
    end
  end

endmodule
