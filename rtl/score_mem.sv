module score_mem (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic snd_wr_valid,
  output logic snd_wr_ready,
  input  logic [8:0] snd_wr_addr,
  input  logic [63:0] snd_wr_data,
  input  logic snd_wr_last,

  output logic active_set,
  output logic score_swap_pending,
  input  logic score_swap,

  input  logic score_read,
  input  logic [5:0] score_read_row,
  input  logic [7:0] score_threshold,
  output logic [63:0] score_over
);

  logic ready_q;
  logic closed_q;
  logic closed_next;
  logic accept;

  logic word_valid_q;
  logic [8:0] word_addr_q;
  logic [63:0] word_data_q;
  logic word_last_q;

  logic [5:0] stage_load;
  logic [5:0] stage_clock;
  logic [63:0] staged [2][3];
  logic [1:0] flush;
  logic [255:0] flush_data [2];

  logic active_q;
  logic pending_q;

  logic [1:0] write_a;
  logic [1:0] write_b;
  logic [5:0] address_a;
  logic [5:0] address_b;
  logic [255:0] read_a [2];
  logic [255:0] read_b [2];
  logic [511:0] row;
  logic [63:0] over;

  logic read_q;
  logic over_clock;
  logic [63:0] over_q;

  // input register, ready low from the last word until the set swap
  assign accept = snd_wr_valid & ready_q;
  assign closed_next = (closed_q | (accept & snd_wr_last)) & ~score_swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      closed_q <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      ready_q <= ~closed_next;
      closed_q <= closed_next;
      word_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    word_addr_q <= snd_wr_addr;
    word_data_q <= snd_wr_data;
    word_last_q <= snd_wr_last;
  end

  // staging of words 0 to 2 of each half row, word 3 is written straight from the input register
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar word = 0; word < 3; word++) begin : g_word
      assign stage_load[3 * half + word] = word_valid_q & (word_addr_q[2] == half[0]) & (word_addr_q[1:0] == word[1:0]);

      clock_gate u_stage_gate (
        .clk(clk),
        .enable(stage_load[3 * half + word]),
        .test_enable(scan_en),
        .gated_clk(stage_clock[3 * half + word])
      );

      logic [63:0] stage_q;

      always_ff @(posedge stage_clock[3 * half + word]) begin
        stage_q <= word_data_q;
      end

      assign staged[half][word] = stage_q;
    end

    assign flush[half] = word_valid_q & (word_addr_q[2] == half[0]) & (word_addr_q[1:0] == 2'd3);
    assign flush_data[half] = {word_data_q, staged[half][2], staged[half][1], staged[half][0]};
  end

  // active set and swap
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      if (score_swap) begin
        active_q <= ~active_q;
        pending_q <= 1'b0;
      end else if (word_valid_q & word_last_q) begin
        pending_q <= 1'b1;
      end
    end
  end

  assign active_set = active_q;
  assign score_swap_pending = pending_q;

  // the packer reads the active set, the sounding engine writes the other one
  assign write_a = active_q ? flush : 2'b00;
  assign write_b = active_q ? 2'b00 : flush;
  assign address_a = active_q ? word_addr_q[8:3] : score_read_row;
  assign address_b = active_q ? score_read_row : word_addr_q[8:3];

  sram_64x256 u_set_a_lo (
    .clk(clk),
    .enable(write_a[0] | (score_read & ~active_q)),
    .write(write_a[0]),
    .address(address_a),
    .write_data(flush_data[0]),
    .read_data(read_a[0])
  );

  sram_64x256 u_set_a_hi (
    .clk(clk),
    .enable(write_a[1] | (score_read & ~active_q)),
    .write(write_a[1]),
    .address(address_a),
    .write_data(flush_data[1]),
    .read_data(read_a[1])
  );

  sram_64x256 u_set_b_lo (
    .clk(clk),
    .enable(write_b[0] | (score_read & active_q)),
    .write(write_b[0]),
    .address(address_b),
    .write_data(flush_data[0]),
    .read_data(read_b[0])
  );

  sram_64x256 u_set_b_hi (
    .clk(clk),
    .enable(write_b[1] | (score_read & active_q)),
    .write(write_b[1]),
    .address(address_b),
    .write_data(flush_data[1]),
    .read_data(read_b[1])
  );

  // threshold compares at the macro outputs
  assign row = active_q ? {read_b[1], read_b[0]} : {read_a[1], read_a[0]};

  for (genvar column = 0; column < 64; column++) begin : g_compare
    assign over[column] = row[8 * column +: 8] >= score_threshold;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= score_read;
    end
  end

  clock_gate u_over_gate (
    .clk(clk),
    .enable(read_q),
    .test_enable(scan_en),
    .gated_clk(over_clock)
  );

  always_ff @(posedge over_clock) begin
    over_q <= over;
  end

  assign score_over = over_q;
  assign snd_wr_ready = ready_q;

endmodule
