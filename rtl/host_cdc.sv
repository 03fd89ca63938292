module host_cdc (
  input  logic clk_ahb,
  input  logic rst_ahb_n,
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic core_rst,
  input  logic scan_mode,

  // fabric side
  input  logic request_valid,
  input  logic request_write,
  input  logic [9:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic response_valid,
  output logic [31:0] response_rdata,
  output logic link_up,
  output logic link_fault,

  // core side
  output logic host_req_valid,
  output logic host_req_write,
  output logic [11:2] host_req_addr,
  output logic [31:0] host_req_wdata,
  input  logic host_resp_valid,
  input  logic [31:0] host_resp_rdata
);

  logic ahb_rst;
  logic core_reset_seen_n;
  logic core_reset_seen;
  logic core_down_seen;
  logic ahb_down_q;
  logic ahb_link_rst;
  logic fault_q;
  logic request_toggle_q;
  logic held_write_q;
  logic [9:0] held_addr_q;
  logic [31:0] held_wdata_q;
  logic response_synced;
  logic response_stage3_q;
  logic response_stage4_q;
  logic response_prev_q;

  logic ahb_down_seen;
  logic core_down_q;
  logic core_saw_q;
  logic core_link_rst;
  logic request_synced;
  logic request_stage3_q;
  logic request_stage4_q;
  logic request_prev_q;
  logic request_event;
  logic pending_q;
  logic start;
  logic busy_q;
  logic live_q;
  logic host_req_valid_q;
  logic req_write_q;
  logic [9:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic response_toggle_q;
  logic [31:0] response_rdata_q;

  assign ahb_rst = ~rst_ahb_n;

  // core reset as seen by the fabric side
  reset_sync_plain u_core_reset_ahb (
    .clk(clk_ahb),
    .reset_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset_out_n(core_reset_seen_n)
  );

  assign core_reset_seen = ~core_reset_seen_n;

  // The fabric side leads the restart. It stays down until it has seen the
  // core side down after its own entry, and the core side follows it down and
  // up, so neither side samples a toggle that the other has not yet cleared.
  sync_2ff u_core_down_sync (
    .clk(clk_ahb),
    .rst(~ahb_down_q),
    .data_in(core_down_q),
    .data_out(core_down_seen)
  );

  always_ff @(posedge clk_ahb) begin
    if (ahb_rst || core_reset_seen) begin
      ahb_down_q <= 1'b1;
    end else if (core_down_seen) begin
      ahb_down_q <= 1'b0;
    end
  end

  assign ahb_link_rst = ahb_rst | core_reset_seen | ahb_down_q;
  assign link_up = ~ahb_link_rst;

  // error responses from the core reset until the restart
  always_ff @(posedge clk_ahb) begin
    if (ahb_rst) begin
      fault_q <= 1'b0;
    end else if (core_reset_seen) begin
      fault_q <= 1'b1;
    end else if (core_down_seen) begin
      fault_q <= 1'b0;
    end
  end

  assign link_fault = fault_q;

  // request toggle and held request
  always_ff @(posedge clk_ahb) begin
    if (ahb_link_rst) begin
      request_toggle_q <= 1'b0;
    end else if (request_valid) begin
      request_toggle_q <= ~request_toggle_q;
    end
  end

  always_ff @(posedge clk_ahb) begin
    if (request_valid) begin
      held_write_q <= request_write;
      held_addr_q <= request_addr;
      held_wdata_q <= request_wdata;
    end
  end

  // response toggle receiver
  sync_2ff u_response_sync (
    .clk(clk_ahb),
    .rst(ahb_link_rst),
    .data_in(response_toggle_q),
    .data_out(response_synced)
  );

  always_ff @(posedge clk_ahb) begin
    if (ahb_link_rst) begin
      response_stage3_q <= 1'b0;
      response_stage4_q <= 1'b0;
      response_prev_q <= 1'b0;
    end else begin
      response_stage3_q <= response_synced;
      response_stage4_q <= response_stage3_q;
      response_prev_q <= response_stage4_q;
    end
  end

  assign response_valid = response_stage4_q ^ response_prev_q;
  assign response_rdata = response_rdata_q;

  // The core side learns of a fabric reset only through the fabric side's down
  // state, because rst_ahb_n is synchronous to clk_ahb and a pulse that no
  // clk_ahb edge samples must not take the core side down on its own.
  // core side restart
  sync_2ff u_ahb_down_sync (
    .clk(clk_core),
    .rst(core_rst),
    .data_in(ahb_down_q),
    .data_out(ahb_down_seen)
  );

  always_ff @(posedge clk_core) begin
    if (core_rst || ahb_down_seen) begin
      core_down_q <= 1'b1;
    end else if (core_saw_q) begin
      core_down_q <= 1'b0;
    end
  end

  // the fabric side must have gone down and come back since this entry
  always_ff @(posedge clk_core) begin
    if (core_rst || !core_down_q) begin
      core_saw_q <= 1'b0;
    end else if (ahb_down_seen) begin
      core_saw_q <= 1'b1;
    end
  end

  assign core_link_rst = core_rst | core_down_q;

  // request toggle receiver
  sync_2ff u_request_sync (
    .clk(clk_core),
    .rst(core_link_rst),
    .data_in(request_toggle_q),
    .data_out(request_synced)
  );

  always_ff @(posedge clk_core) begin
    if (core_link_rst) begin
      request_stage3_q <= 1'b0;
      request_stage4_q <= 1'b0;
      request_prev_q <= 1'b0;
    end else begin
      request_stage3_q <= request_synced;
      request_stage4_q <= request_stage3_q;
      request_prev_q <= request_stage4_q;
    end
  end

  assign request_event = request_stage4_q ^ request_prev_q;

  always_ff @(posedge clk_core) begin
    if (request_event) begin
      req_write_q <= held_write_q;
      req_addr_q <= held_addr_q;
      req_wdata_q <= held_wdata_q;
    end
  end

  // issue to the registers
  // An access cut off by a link reset still completes in the core, so a new
  // request waits for it and its response is dropped.
  assign start = (request_event | pending_q) & ~busy_q;

  always_ff @(posedge clk_core) begin
    if (core_link_rst) begin
      pending_q <= 1'b0;
      host_req_valid_q <= 1'b0;
    end else begin
      pending_q <= (request_event | pending_q) & ~start;
      host_req_valid_q <= start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      busy_q <= 1'b0;
    end else if (host_req_valid_q) begin
      busy_q <= 1'b1;
    end else if (host_resp_valid) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_link_rst) begin
      live_q <= 1'b0;
    end else if (host_req_valid_q) begin
      live_q <= 1'b1;
    end else if (host_resp_valid) begin
      live_q <= 1'b0;
    end
  end

  assign host_req_valid = host_req_valid_q;
  assign host_req_write = req_write_q;
  assign host_req_addr = req_addr_q;
  assign host_req_wdata = req_wdata_q;

  // response toggle and held response
  always_ff @(posedge clk_core) begin
    if (core_link_rst) begin
      response_toggle_q <= 1'b0;
    end else if (host_resp_valid && live_q) begin
      response_toggle_q <= ~response_toggle_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (host_resp_valid && live_q) begin
      response_rdata_q <= host_resp_rdata;
    end
  end

endmodule
