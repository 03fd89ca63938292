module budget (
  input  logic clk,
  input  logic rst,

  input  logic rate_read,
  input  logic [7:0] rate_index,
  input  logic [2:0] rate_streams_m1,
  output logic [23:0] budget_bytes,

  input  logic [15:0] duration_dl,
  input  logic [15:0] duration_ul,

  input  logic cfg_access_grant,
  input  logic cfg_access_rate,
  input  logic rate_access_write,
  input  logic [7:0] rate_access_index,
  input  logic [31:0] rate_access_wdata,
  output logic rate_access_done,
  output logic [31:0] rate_access_rdata
);

  logic host_access;
  logic table_enable;
  logic table_write;
  logic [7:0] table_address;
  logic [31:0] table_data;

  logic read_q;
  logic direction_q;
  logic [2:0] streams_m1_q;
  logic [15:0] rate_q;
  logic [18:0] airtime_q;
  logic [15:0] duration;
  logic [18:0] airtime;
  logic [34:0] product;
  logic [30:0] scaled;

  logic host_read_q;
  logic host_busy_q;
  logic host_done_q;
  logic [31:0] host_data_q;

  // rate table, shared with host accesses granted in the idle window
  assign host_access = cfg_access_grant & cfg_access_rate;
  assign table_enable = rate_read | host_access;
  assign table_write = host_access & rate_access_write;
  assign table_address = host_access ? rate_access_index : rate_index;

  sram_256x32 u_rate (
    .clk(clk),
    .enable(table_enable),
    .write(table_write),
    .address(table_address),
    .write_data(rate_access_wdata),
    .read_data(table_data)
  );

  // rate and airtime of each stream group
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= rate_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rate_read) begin
      direction_q <= rate_index[0];
      streams_m1_q <= rate_streams_m1;
    end
  end

  assign duration = direction_q ? duration_ul : duration_dl;
  assign airtime = duration * ({16'd0, streams_m1_q} + 19'd1);

  always_ff @(posedge clk) begin
    if (read_q) begin
      rate_q <= table_data[15:0];
      airtime_q <= airtime;
    end
  end

  // rate is in 1/16 byte per us, so drop four bits and saturate
  assign product = rate_q * airtime_q;
  assign scaled = 31'(product >> 4);
  assign budget_bytes = (scaled[30:24] != 7'd0) ? 24'hffffff : scaled[23:0];

  // host access answer two cycles after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      host_read_q <= 1'b0;
      host_busy_q <= 1'b0;
      host_done_q <= 1'b0;
    end else begin
      host_read_q <= host_access & ~rate_access_write;
      host_busy_q <= host_access;
      host_done_q <= host_busy_q;
    end
  end

  always_ff @(posedge clk) begin
    if (host_read_q) begin
      host_data_q <= table_data;
    end
  end

  assign rate_access_done = host_done_q;
  assign rate_access_rdata = host_data_q;

endmodule
