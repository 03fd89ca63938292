module cfg_regs
  import mu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // host access
  input  logic host_req_valid,
  input  logic host_req_write,
  input  logic [11:2] host_req_addr,
  input  logic [31:0] host_req_wdata,
  output logic host_resp_valid,
  output logic [31:0] host_resp_rdata,

  // control
  output logic scan_enable,
  output logic scan_once,
  output logic [7:0] score_threshold,
  output logic [15:0] duration_dl,
  output logic [15:0] duration_ul,

  // station command
  output logic sta_cmd_valid,
  output logic [1:0] sta_cmd_op,
  output logic [8:0] sta_cmd_station,
  output logic [127:0] sta_cmd_wdata,
  input  logic sta_cmd_done,
  input  logic [127:0] sta_cmd_rdata,

  // packer window
  output logic cfg_access_valid,
  output logic cfg_access_rate,
  output logic rate_access_write,
  output logic [7:0] rate_access_index,
  output logic [31:0] rate_access_wdata,
  input  logic cfg_access_grant,
  input  logic rate_access_done,
  input  logic [31:0] rate_access_rdata,

  // status
  input  logic scan_busy,
  input  logic lists_valid,
  input  logic score_swap_pending,
  input  logic active_set,
  input  logic round_busy,
  input  logic [31:0] scan_count,
  input  logic [31:0] round_count,
  input  logic [23:0] share_q
);

  typedef enum logic [1:0] {
    IDLE,
    STATION,
    WINDOW,
    RATE
  } state_t;

  typedef enum logic [1:0] {
    TARGET_PACK_CFG,
    TARGET_DURATION_DL,
    TARGET_DURATION_UL
  } target_t;

  state_t state_q;
  logic [9:0] address;
  logic rate_space;
  logic window_write;
  logic command_write;
  logic [31:0] read_data;

  // kept through synthesis as join points of the MCS-spread change
  (* keep *) logic threshold_load;
  (* keep *) logic pack_cfg_selected;

  logic scan_enable_q;
  logic scan_once_q;
  logic [7:0] threshold_q;
  logic [15:0] duration_dl_q;
  logic [15:0] duration_ul_q;
  logic [8:0] station_q;
  logic [127:0] station_data_q;
  logic [1:0] command_q;
  target_t target_q;
  logic cfg_access_valid_q;
  logic cfg_access_rate_q;
  logic rate_write_q;
  logic [7:0] rate_index_q;
  logic [31:0] held_wdata_q;
  logic host_resp_valid_q;
  logic [31:0] host_resp_rdata_q;

  // decode
  assign address = host_req_addr;
  assign rate_space = (address[9:8] == 2'b01);
  assign window_write = host_req_write & ((address == REG_PACK_CFG) | (address == REG_DURATION_DL) | (address == REG_DURATION_UL));
  assign command_write = host_req_write & (address == REG_STA_CMD) & (host_req_wdata[1:0] != 2'd0);

  assign threshold_load = (state_q == WINDOW) & cfg_access_grant & ~cfg_access_rate_q & (target_q == TARGET_PACK_CFG);
  assign pack_cfg_selected = ~rst & (state_q == IDLE) & host_req_valid & (address == REG_PACK_CFG);

  // read data
  always_comb begin
    case (address)
      REG_CTRL: read_data = {31'd0, scan_enable_q};
      REG_STATUS: read_data = {27'd0, round_busy, active_set, score_swap_pending, lists_valid, scan_busy};
      REG_DURATION_DL: read_data = {16'd0, duration_dl_q};
      REG_DURATION_UL: read_data = {16'd0, duration_ul_q};
      REG_STA_NUM: read_data = {23'd0, station_q};
      REG_STA_DATA0: read_data = station_data_q[31:0];
      REG_STA_DATA0 + 10'd1: read_data = station_data_q[63:32];
      REG_STA_DATA0 + 10'd2: read_data = station_data_q[95:64];
      REG_STA_DATA0 + 10'd3: read_data = station_data_q[127:96];
      REG_SCAN_COUNT: read_data = scan_count;
      REG_ROUND_COUNT: read_data = round_count;
      REG_SHARE: read_data = {8'd0, share_q};
      default: read_data = 32'd0;
    endcase
  end

  // access held for the packer window
  always_ff @(posedge clk) begin
    if (host_req_valid) begin
      rate_write_q <= host_req_write;
      rate_index_q <= address[7:0];
      held_wdata_q <= host_req_wdata;
      if (address == REG_DURATION_DL) begin
        target_q <= TARGET_DURATION_DL;
      end else if (address == REG_DURATION_UL) begin
        target_q <= TARGET_DURATION_UL;
      end else begin
        target_q <= TARGET_PACK_CFG;
      end
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      host_resp_valid_q <= 1'b0;
      host_resp_rdata_q <= 32'd0;
      cfg_access_valid_q <= 1'b0;
      cfg_access_rate_q <= 1'b0;
      command_q <= 2'd0;
    end else begin
      host_resp_valid_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (host_req_valid) begin
            host_resp_rdata_q <= pack_cfg_selected ? {24'd0, threshold_q} : read_data;
            if (rate_space) begin
              state_q <= WINDOW;
              cfg_access_valid_q <= 1'b1;
              cfg_access_rate_q <= 1'b1;
            end else if (window_write) begin
              state_q <= WINDOW;
              cfg_access_valid_q <= 1'b1;
              cfg_access_rate_q <= 1'b0;
            end else if (command_write) begin
              state_q <= STATION;
              command_q <= host_req_wdata[1:0];
            end else begin
              host_resp_valid_q <= 1'b1;
            end
          end
        end
        STATION: begin
          if (sta_cmd_done) begin
            state_q <= IDLE;
            command_q <= 2'd0;
            host_resp_valid_q <= 1'b1;
          end
        end
        WINDOW: begin
          if (cfg_access_grant) begin
            cfg_access_valid_q <= 1'b0;
            if (!cfg_access_rate_q) begin
              state_q <= IDLE;
              host_resp_valid_q <= 1'b1;
            end else begin
              state_q <= RATE;
            end
          end
        end
        default: begin
          if (rate_access_done) begin
            state_q <= IDLE;
            host_resp_valid_q <= 1'b1;
            host_resp_rdata_q <= rate_write_q ? 32'd0 : rate_access_rdata;
          end
        end
      endcase
    end
  end

  // register file
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_enable_q <= 1'b0;
      scan_once_q <= 1'b0;
      threshold_q <= THRESHOLD_RESET;
      duration_dl_q <= 16'd0;
      duration_ul_q <= 16'd0;
      station_q <= 9'd0;
      station_data_q <= 128'd0;
    end else begin
      scan_once_q <= 1'b0;
      if (state_q == IDLE && host_req_valid && host_req_write) begin
        case (address)
          REG_CTRL: begin
            scan_enable_q <= host_req_wdata[0];
            scan_once_q <= host_req_wdata[1];
          end
          REG_STA_NUM: station_q <= host_req_wdata[8:0];
          REG_STA_DATA0: station_data_q[31:0] <= host_req_wdata;
          REG_STA_DATA0 + 10'd1: station_data_q[63:32] <= host_req_wdata;
          REG_STA_DATA0 + 10'd2: station_data_q[95:64] <= host_req_wdata;
          REG_STA_DATA0 + 10'd3: station_data_q[127:96] <= host_req_wdata;
          default: begin
          end
        endcase
      end
      if (state_q == STATION && sta_cmd_done && command_q == STA_CMD_READ) begin
        station_data_q <= sta_cmd_rdata;
      end
      if (state_q == WINDOW && cfg_access_grant && !cfg_access_rate_q) begin
        case (target_q)
          TARGET_DURATION_DL: duration_dl_q <= held_wdata_q[15:0];
          TARGET_DURATION_UL: duration_ul_q <= held_wdata_q[15:0];
          default: begin
          end
        endcase
      end
      if (threshold_load) begin
        threshold_q <= held_wdata_q[7:0];
      end
    end
  end

  assign host_resp_valid = host_resp_valid_q;
  assign host_resp_rdata = host_resp_rdata_q;

  assign scan_enable = scan_enable_q;
  assign scan_once = scan_once_q;
  assign score_threshold = threshold_q;
  assign duration_dl = duration_dl_q;
  assign duration_ul = duration_ul_q;

  assign sta_cmd_valid = (command_q != 2'd0);
  assign sta_cmd_op = command_q;
  assign sta_cmd_station = station_q;
  assign sta_cmd_wdata = station_data_q;

  assign cfg_access_valid = cfg_access_valid_q;
  assign cfg_access_rate = cfg_access_rate_q;
  assign rate_access_write = rate_write_q;
  assign rate_access_index = rate_index_q;
  assign rate_access_wdata = held_wdata_q;

endmodule
