module reset_sync_plain (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic synced_n;
  logic stage3_q;
  logic stage4_q;

  reset_sync u_reset_sync (
    .clk(clk),
    .reset_in_n(reset_in_n),
    .scan_mode(scan_mode),
    .reset_out_n(synced_n)
  );

  // the synchronizer asserts at any point of the cycle, so two plain flops
  // retime it before synchronous logic samples it
  always_ff @(posedge clk) begin
    stage3_q <= synced_n;
    stage4_q <= stage3_q;
  end

  assign reset_out_n = scan_mode ? reset_in_n : stage4_q;

endmodule
