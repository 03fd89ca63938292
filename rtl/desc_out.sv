module desc_out #(
  parameter int LIST_DEPTH = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic desc_write,
  input  logic [63:0] desc_data,
  output logic desc_room,

  output logic tfb_desc_valid,
  input  logic tfb_desc_ready,
  output logic [63:0] tfb_desc_data
);

  localparam int ENTRIES = 4;
  localparam logic [9:0] ROOM_LIMIT = 10'(512 - LIST_DEPTH - 1);

  logic out_valid_q;
  logic [63:0] out_data_q;
  logic out_free;

  logic [63:0] entries [ENTRIES];
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_clock;
  logic [63:0] entry_data;
  logic [1:0] head_q;
  logic [1:0] tail_q;
  logic [2:0] count_q;
  logic count_full;
  logic count_empty;

  logic [8:0] write_pointer_q;
  logic [8:0] read_pointer_q;
  logic [9:0] stored_q;
  logic [9:0] stored_next;
  logic fetch_q;
  logic fetch_odd_q;
  logic backlog;

  logic to_registers;
  logic to_macros;
  logic straight;
  logic push;
  logic pop;
  logic fetch;

  logic write_even;
  logic write_odd;
  logic read_even;
  logic read_odd;
  logic [63:0] even_data;
  logic [63:0] odd_data;

  logic room_q;

  // routing of a new descriptor
  assign count_full = count_q == 3'(ENTRIES);
  assign count_empty = count_q == 3'd0;
  assign backlog = (stored_q != 10'd0) | fetch_q;
  assign to_registers = desc_write & ~backlog & ~count_full;
  assign to_macros = desc_write & ~to_registers;

  // tfb_desc_ready only steers the output register and the register queue counters
  assign out_free = ~out_valid_q | tfb_desc_ready;
  assign straight = to_registers & count_empty & out_free;
  assign pop = out_free & ~count_empty;
  assign push = (to_registers & ~straight) | fetch_q;

  // refill from the macros; a write takes the port when both want the same macro
  assign fetch = (stored_q != 10'd0) & ((count_q + {2'd0, fetch_q}) < 3'(ENTRIES)) & ~(to_macros & (write_pointer_q[0] == read_pointer_q[0]));

  assign write_even = to_macros & ~write_pointer_q[0];
  assign write_odd = to_macros & write_pointer_q[0];
  assign read_even = fetch & ~read_pointer_q[0];
  assign read_odd = fetch & read_pointer_q[0];

  sram_256x64 u_queue_even (
    .clk(clk),
    .enable(write_even | read_even),
    .write(write_even),
    .address(write_even ? write_pointer_q[8:1] : read_pointer_q[8:1]),
    .write_data(desc_data),
    .read_data(even_data)
  );

  sram_256x64 u_queue_odd (
    .clk(clk),
    .enable(write_odd | read_odd),
    .write(write_odd),
    .address(write_odd ? write_pointer_q[8:1] : read_pointer_q[8:1]),
    .write_data(desc_data),
    .read_data(odd_data)
  );

  assign stored_next = stored_q + {9'd0, to_macros} - {9'd0, fetch};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
      fetch_q <= 1'b0;
      room_q <= 1'b0;
    end else begin
      if (to_macros) begin
        write_pointer_q <= write_pointer_q + 9'd1;
      end
      if (fetch) begin
        read_pointer_q <= read_pointer_q + 9'd1;
      end
      stored_q <= stored_next;
      fetch_q <= fetch;
      room_q <= stored_next <= ROOM_LIMIT;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_odd_q <= read_pointer_q[0];
    end
  end

  // register queue
  assign entry_data = fetch_q ? (fetch_odd_q ? odd_data : even_data) : desc_data;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    assign entry_load[index] = (to_registers | fetch_q) & (tail_q == index[1:0]);

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[index]),
      .test_enable(scan_en),
      .gated_clk(entry_clock[index])
    );

    logic [63:0] data_q;

    always_ff @(posedge entry_clock[index]) begin
      data_q <= entry_data;
    end

    assign entries[index] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (pop) begin
        head_q <= head_q + 2'd1;
      end
      if (push) begin
        tail_q <= tail_q + 2'd1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= ~count_empty | straight;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data_q <= entries[head_q];
    end else if (straight) begin
      out_data_q <= desc_data;
    end
  end

  assign desc_room = room_q;
  assign tfb_desc_valid = out_valid_q;
  assign tfb_desc_data = out_data_q;

endmodule
