// MCS-spread rule as a patch of the base netlist, for the metal-only revision.
// Base registers are read at their QN nets, so those inputs arrive inverted.
module mcs_spread_lean (
  input  logic clk,
  input  logic rst,

  input  logic threshold_load,
  input  logic [3:0] wdata_n,
  input  logic pack_cfg_selected,
  input  logic hold,
  input  logic [3:0] rdata_base,
  output logic [3:0] rdata,

  input  logic start,
  input  logic decide_valid_n,
  input  logic mode_n,
  input  logic [3:0] mcs_n,
  input  logic mimo_accept,
  output logic accept
);

  logic [3:0] field_q;
  logic [3:0] span_q;
  logic [3:0] group_min_q;
  logic [3:0] mcs;
  logic [4:0] limit;
  logic reject;

  assign mcs = ~mcs_n;

  // field and read-back
  always_ff @(posedge clk) begin
    if (rst) begin
      field_q <= 4'd0;
    end else if (threshold_load) begin
      field_q <= ~wdata_n;
    end
  end

  // The read-back register's bits take the field where its next state is the read data and
  // PACK_CFG is selected. Without the hold term the OR differed from the reference on unused
  // codes of the one-hot host state, where the select decodes true and the register holds.
  assign rdata = rdata_base | ({4{pack_cfg_selected & ~hold}} & field_q);

  // span and group minimum, taken at round start
  always_ff @(posedge clk) begin
    if (start) begin
      span_q <= field_q;
    end
  end

  assign limit = {1'b0, group_min_q} + {1'b0, span_q};
  assign reject = (span_q != 4'd0) & ({1'b0, mcs} >= limit);
  assign accept = mimo_accept & ~reject;

  always_ff @(posedge clk) begin
    if (start) begin
      group_min_q <= 4'd15;
    end else if (~decide_valid_n & ~mode_n & accept & (mcs < group_min_q)) begin
      group_min_q <= mcs;
    end
  end

endmodule
