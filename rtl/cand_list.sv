module cand_list
  import mu_pkg::*;
#(
  parameter int LIST_DEPTH = 32
) (
  input  logic clk,
  input  logic rst,

  input  logic scan_start,
  input  logic copy_start,
  output logic copy_done,
  output logic sorter_shift,
  input  entry_t sorter_entry_dl,
  input  entry_t sorter_entry_ul,
  input  logic [5:0] sorter_count_dl,
  input  logic [5:0] sorter_count_ul,

  input  logic active_set,

  input  logic list_read,
  input  logic list_read_dir,
  input  logic [5:0] list_read_index,
  output entry_t list_read_data,
  output logic [5:0] front_count_dl,
  output logic [5:0] front_count_ul,
  output logic list_swap_pending,
  input  logic list_swap,
  output logic tags_clean,
  output logic lists_valid
);

  logic copying_q;
  logic copy;
  logic [5:0] index_q;
  logic copy_done_q;
  logic write_dl;
  logic write_ul;

  logic front_half_q;
  logic [5:0] back_count_dl_q;
  logic [5:0] back_count_ul_q;
  logic [5:0] front_count_dl_q;
  logic [5:0] front_count_ul_q;
  logic pending_q;
  logic lists_valid_q;
  logic read_dir_q;
  entry_t dl_data;
  entry_t ul_data;

  logic active_set_q;
  logic score_swap;
  logic scan_fresh_q;
  logic back_fresh_q;
  logic tags_clean_q;
  logic swap;

  // copy from the sorter heads into the back halves, one entry a cycle
  assign copy = copy_start | copying_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      copying_q <= 1'b0;
      index_q <= 6'd0;
      copy_done_q <= 1'b0;
    end else begin
      copy_done_q <= copy & (index_q == 6'(LIST_DEPTH - 1));
      if (copy && index_q == 6'(LIST_DEPTH - 1)) begin
        copying_q <= 1'b0;
        index_q <= 6'd0;
      end else if (copy) begin
        copying_q <= 1'b1;
        index_q <= index_q + 6'd1;
      end
    end
  end

  assign sorter_shift = copy;
  assign write_dl = copy & (index_q < sorter_count_dl);
  assign write_ul = copy & (index_q < sorter_count_ul);

  // list macros, front half read by the packer
  regfile_128x64 u_list_dl (
    .clk(clk),
    .write(write_dl),
    .write_address({~front_half_q, index_q}),
    .write_data(sorter_entry_dl),
    .read(list_read & ~list_read_dir),
    .read_address({front_half_q, list_read_index}),
    .read_data(dl_data)
  );

  regfile_128x64 u_list_ul (
    .clk(clk),
    .write(write_ul),
    .write_address({~front_half_q, index_q}),
    .write_data(sorter_entry_ul),
    .read(list_read & list_read_dir),
    .read_address({front_half_q, list_read_index}),
    .read_data(ul_data)
  );

  always_ff @(posedge clk) begin
    if (list_read) begin
      read_dir_q <= list_read_dir;
    end
  end

  assign list_read_data = read_dir_q ? ul_data : dl_data;

  // halves and counts
  // A swap is refused while a copy is filling the back halves, since pending is low then.
  // It is also refused in the cycle the copy starts, which already writes the old back half.
  assign swap = list_swap & pending_q & ~copy_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_half_q <= 1'b0;
      back_count_dl_q <= 6'd0;
      back_count_ul_q <= 6'd0;
      front_count_dl_q <= 6'd0;
      front_count_ul_q <= 6'd0;
      pending_q <= 1'b0;
      lists_valid_q <= 1'b0;
    end else begin
      if (swap) begin
        front_half_q <= ~front_half_q;
        front_count_dl_q <= back_count_dl_q;
        front_count_ul_q <= back_count_ul_q;
        lists_valid_q <= 1'b1;
      end
      if (copy_start) begin
        pending_q <= 1'b0;
      end else if (copy_done_q) begin
        pending_q <= 1'b1;
        back_count_dl_q <= sorter_count_dl;
        back_count_ul_q <= sorter_count_ul;
      end else if (swap) begin
        pending_q <= 1'b0;
      end
    end
  end

  // tag freshness against score-set swaps
  assign score_swap = active_set != active_set_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_set_q <= 1'b0;
      scan_fresh_q <= 1'b0;
      back_fresh_q <= 1'b0;
      tags_clean_q <= 1'b0;
    end else begin
      active_set_q <= active_set;
      if (score_swap) begin
        scan_fresh_q <= 1'b0;
        back_fresh_q <= 1'b0;
        tags_clean_q <= 1'b0;
      end else begin
        if (scan_start) begin
          scan_fresh_q <= 1'b1;
        end
        if (copy_done_q) begin
          back_fresh_q <= scan_fresh_q;
        end
        if (swap) begin
          tags_clean_q <= back_fresh_q;
        end
      end
    end
  end

  assign copy_done = copy_done_q;
  assign front_count_dl = front_count_dl_q;
  assign front_count_ul = front_count_ul_q;
  assign list_swap_pending = pending_q;
  assign tags_clean = tags_clean_q;
  assign lists_valid = lists_valid_q;

endmodule
