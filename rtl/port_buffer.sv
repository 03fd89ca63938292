module port_buffer #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_pop,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] slot_q [2];
  logic write_pointer_q;
  logic read_pointer_q;
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic ready_q;
  logic push;
  logic pop;

  assign push = in_valid & ready_q;
  assign pop = out_pop & out_valid;

  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 2'd1;
    end
    if (pop && !push) begin
      count_next = count_q - 2'd1;
    end
  end

  // ready is registered, so it drops one transfer early
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 2'd0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count_q <= count_next;
      ready_q <= count_next != 2'd2;
      if (push) begin
        write_pointer_q <= ~write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= ~read_pointer_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot_q[write_pointer_q] <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = count_q != 2'd0;
  assign out_data = slot_q[read_pointer_q];

endmodule
