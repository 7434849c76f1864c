module bmd_in_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [31:0] word_data,
  output logic        word_valid,
  input  logic        word_ready
);

  logic [31:0] entry0;
  logic [31:0] entry1;
  logic        write_select;
  logic        read_select;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        ready_q;
  logic        push;
  logic        pop;

  assign push = in_valid & ready_q;
  assign pop = word_valid & word_ready;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // pointers and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      read_select <= 1'b0;
      count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (push) begin
        write_select <= ~write_select;
      end
      if (pop) begin
        read_select <= ~read_select;
      end
      count <= count_next;
      ready_q <= (count_next != 2'd2);
    end
  end

  // entries are read only while counted, so they need no reset
  always_ff @(posedge clk) begin
    if (push && !write_select) begin
      entry0 <= in_data;
    end
    if (push && write_select) begin
      entry1 <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign word_valid = (count != 2'd0);
  assign word_data = read_select ? entry1 : entry0;

  assert property (@(posedge clk) ready_q |-> (count != 2'd2));

endmodule
