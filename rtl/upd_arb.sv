module upd_arb
  import mu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic qm_upd_valid,
  output logic qm_upd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] qm_upd_data,
  input  logic [47:0] mac_air_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic mac_air_valid,
  output logic mac_air_ready,

  input  logic sta_cmd_valid,
  input  logic [1:0] sta_cmd_op,
  input  logic [8:0] sta_cmd_station,
  input  logic sta_cmd_done,

  input  logic scan_req_valid,
  input  logic [8:0] scan_req_station,
  output logic scan_grant,
  input  logic scan_busy,
  input  logic share_ready,

  output logic issue_valid,
  output logic issue_scan,
  output logic issue_queue,
  output logic issue_air,
  output logic issue_host,
  output logic [8:0] issue_station,
  output logic [26:0] issue_argument,
  output logic issue_visited,
  output logic issue_ready,

  output logic charge_valid,
  output logic [AIR_TIME_BITS-1:0] charge_time
);

  localparam int QUEUE_BITS = 36;
  localparam int AIR_BITS = 9 + AIR_TIME_BITS;

  logic [QUEUE_BITS-1:0] queue_in;
  logic [QUEUE_BITS-1:0] queue_head;
  logic queue_valid;
  logic queue_pop;
  logic [AIR_BITS-1:0] air_in;
  logic [AIR_BITS-1:0] air_head;
  logic air_valid;
  logic air_pop;

  logic phase_q;
  logic slot_bank;
  logic access_valid_q;
  logic [8:0] access_station_q;
  logic host_issued_q;
  logic [1:0] turn_q;
  logic scan_ahead_q;
  logic update_ahead_q;

  logic [8:0] queue_station;
  logic [8:0] air_station;
  logic scan_wants;
  logic queue_wants;
  logic air_wants;
  logic host_wants;
  logic host_hold;
  logic [2:0] wants;
  logic [2:0] pick;
  logic any_update;
  logic grant_update;
  logic [8:0] next_station;
  logic [26:0] next_argument;

  // input buffers
  assign queue_in = {qm_upd_data[UPD_BYTES_LSB +: 24], qm_upd_data[UPD_AC_LSB +: 2], qm_upd_data[UPD_DIRECTION_BIT], qm_upd_data[UPD_STATION_LSB +: 9]};
  assign air_in = {mac_air_data[AIR_TIME_LSB +: AIR_TIME_BITS], mac_air_data[AIR_STATION_LSB +: 9]};

  port_buffer #(
    .WIDTH(QUEUE_BITS)
  ) u_queue_buffer (
    .clk(clk),
    .rst(rst),
    .in_valid(qm_upd_valid),
    .in_ready(qm_upd_ready),
    .in_data(queue_in),
    .out_valid(queue_valid),
    .out_pop(queue_pop),
    .out_data(queue_head)
  );

  port_buffer #(
    .WIDTH(AIR_BITS)
  ) u_air_buffer (
    .clk(clk),
    .rst(rst),
    .in_valid(mac_air_valid),
    .in_ready(mac_air_ready),
    .in_data(air_in),
    .out_valid(air_valid),
    .out_pop(air_pop),
    .out_data(air_head)
  );

  // requests for the next read slot
  // The op issued one cycle ago is on the same bank and is written back only after this slot, so its station waits.
  assign slot_bank = ~phase_q;
  assign queue_station = queue_head[8:0];
  assign air_station = air_head[8:0];
  assign scan_wants = scan_req_valid && scan_req_station[0] == slot_bank && !(access_valid_q && access_station_q == scan_req_station);
  assign queue_wants = queue_valid && queue_station[0] == slot_bank && !(access_valid_q && access_station_q == queue_station);
  assign air_wants = air_valid && air_station[0] == slot_bank && !(access_valid_q && access_station_q == air_station);
  // Station commands wait while a division runs, because a weight handed back then would miss its W.
  assign host_hold = scan_busy & ~scan_req_valid & ~share_ready;
  assign host_wants = sta_cmd_valid && !host_issued_q && !host_hold && sta_cmd_station[0] == slot_bank && !(access_valid_q && access_station_q == sta_cmd_station);
  assign wants = {host_wants, air_wants, queue_wants};

  // round robin among updates
  always_comb begin
    pick = 3'b000;
    case (turn_q)
      2'd1: begin
        if (wants[1]) pick = 3'b010;
        else if (wants[2]) pick = 3'b100;
        else if (wants[0]) pick = 3'b001;
      end
      2'd2: begin
        if (wants[2]) pick = 3'b100;
        else if (wants[0]) pick = 3'b001;
        else if (wants[1]) pick = 3'b010;
      end
      default: begin
        if (wants[0]) pick = 3'b001;
        else if (wants[1]) pick = 3'b010;
        else if (wants[2]) pick = 3'b100;
      end
    endcase
  end

  // scan against updates, in turn over the slots of both banks
  // The balance counts every issued slot, not only contested ones, because the scan needs
  // the banks alternately and loses the other bank's slot whenever it loses a contest.
  assign any_update = |wants;
  assign grant_update = any_update & (~scan_wants | scan_ahead_q);
  assign scan_grant = scan_wants & ~grant_update;
  assign queue_pop = grant_update & pick[0];
  assign air_pop = grant_update & pick[1];

  always_comb begin
    next_station = scan_req_station;
    next_argument = {queue_head[11:10], queue_head[9], queue_head[35:12]};
    if (pick[0]) begin
      next_station = queue_station;
    end
    if (pick[1]) begin
      next_station = air_station;
      next_argument = {7'd0, air_head[AIR_BITS-1:9]};
    end
    if (pick[2]) begin
      next_station = sta_cmd_station;
      next_argument = {25'd0, sta_cmd_op};
    end
    if (scan_grant) begin
      next_station = scan_req_station;
    end
  end

  // issue registers drive the bank read port
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
      issue_valid <= 1'b0;
      issue_scan <= 1'b0;
      issue_queue <= 1'b0;
      issue_air <= 1'b0;
      issue_host <= 1'b0;
      access_valid_q <= 1'b0;
      host_issued_q <= 1'b0;
      turn_q <= 2'd0;
      scan_ahead_q <= 1'b0;
      update_ahead_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
      issue_valid <= scan_grant | grant_update;
      issue_scan <= scan_grant;
      issue_queue <= queue_pop;
      issue_air <= air_pop;
      issue_host <= grant_update & pick[2];
      access_valid_q <= issue_valid;
      if (grant_update && pick[2]) begin
        host_issued_q <= 1'b1;
      end else if (sta_cmd_done) begin
        host_issued_q <= 1'b0;
      end
      if (grant_update) begin
        turn_q <= pick[0] ? 2'd1 : pick[1] ? 2'd2 : 2'd0;
      end
      if (grant_update) begin
        scan_ahead_q <= 1'b0;
        update_ahead_q <= ~scan_ahead_q;
      end
      if (scan_grant) begin
        scan_ahead_q <= ~update_ahead_q;
        update_ahead_q <= 1'b0;
      end
    end
  end

  // whether the latest scan has read the station, and whether its share is known
  always_ff @(posedge clk) begin
    issue_station <= next_station;
    issue_argument <= next_argument;
    issue_visited <= ~scan_req_valid | (sta_cmd_station < scan_req_station);
    issue_ready <= share_ready;
    access_station_q <= issue_station;
  end

  assign charge_valid = issue_valid & issue_air;
  assign charge_time = issue_argument[AIR_TIME_BITS-1:0];

endmodule
