module sorter
  import mu_pkg::*;
#(
  parameter int LIST_DEPTH = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic clear,
  input  logic offer_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  entry_t offer_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic shift,
  output entry_t head_entry,
  output logic [5:0] count
);

  localparam int GROUP = 8;
  localparam int GROUPS = (LIST_DEPTH + GROUP - 1) / GROUP;
  localparam int FIELD_BITS = $bits(entry_t) - $bits(offer_entry.reserved);

  logic insert_q;
  logic [FIELD_BITS-1:0] new_entry_q;
  (* keep *) logic [KEY_BITS-1:0] new_key_q [GROUPS];
  logic [FIELD_BITS-1:0] entry [LIST_DEPTH];
  logic [LIST_DEPTH-1:0] valid_q;
  logic [LIST_DEPTH-1:0] above_valid;
  logic [LIST_DEPTH-1:0] stay;
  logic [LIST_DEPTH-1:0] load;
  logic [5:0] count_q;

  // offer register, the key copied once per group of entries
  always_ff @(posedge clk) begin
    if (rst) begin
      insert_q <= 1'b0;
    end else begin
      insert_q <= offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_valid) begin
      new_entry_q <= offer_entry[FIELD_BITS-1:0];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_key
    always_ff @(posedge clk) begin
      if (offer_valid) begin
        new_key_q[g] <= offer_entry.key;
      end
    end
  end

  // insertion
  assign above_valid = {valid_q[LIST_DEPTH-2:0], 1'b1};

  // An entry stays when its key is not below the new one, so equal keys keep the earlier, lower station first.
  // During the copy the list moves up one place a cycle and the head is read.
  for (genvar i = 0; i < LIST_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [FIELD_BITS-1:0] entry_q;

    assign stay[i] = valid_q[i] & (entry_q[KEY_BITS-1:0] >= new_key_q[i / GROUP]);
    assign load[i] = insert_q & ~stay[i] & above_valid[i];

    if (i == 0) begin : g_head
      clock_gate u_gate (
        .clk(clk),
        .enable(load[i] | shift),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= shift ? entry[i+1] : new_entry_q;
      end
    end else if (i == LIST_DEPTH - 1) begin : g_tail
      clock_gate u_gate (
        .clk(clk),
        .enable(load[i]),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= stay[i-1] ? new_entry_q : entry[i-1];
      end
    end else begin : g_body
      clock_gate u_gate (
        .clk(clk),
        .enable(load[i] | shift),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (shift) begin
          entry_q <= entry[i+1];
        end else if (stay[i-1]) begin
          entry_q <= new_entry_q;
        end else begin
          entry_q <= entry[i-1];
        end
      end
    end

    assign entry[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_q | load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count_q <= 6'd0;
    end else if (insert_q && !valid_q[LIST_DEPTH-1]) begin
      count_q <= count_q + 6'd1;
    end
  end

  always_comb begin
    head_entry = '0;
    head_entry[FIELD_BITS-1:0] = entry[0];
  end

  assign count = count_q;

endmodule
