module mu_sched
  import mu_pkg::*;
#(
  parameter int LIST_DEPTH = 40
) (
  input  logic clk_core,
  input  logic clk_ahb,
  input  logic rst_core_n,
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_ahb_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic scan_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0] scan_out,

  input  logic qm_upd_valid,
  output logic qm_upd_ready,
  input  logic [63:0] qm_upd_data,

  input  logic mac_air_valid,
  output logic mac_air_ready,
  input  logic [47:0] mac_air_data,

  input  logic snd_wr_valid,
  output logic snd_wr_ready,
  input  logic [8:0] snd_wr_addr,
  input  logic [63:0] snd_wr_data,
  input  logic snd_wr_last,

  input  logic tfb_req_valid,
  output logic tfb_req_ready,
  input  logic [7:0] tfb_req_data,
  output logic tfb_desc_valid,
  input  logic tfb_desc_ready,
  output logic [63:0] tfb_desc_data,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  logic core_rst_n;
  logic core_rst;
  logic handshake_enable;

  // host path
  logic request_valid;
  logic request_write;
  logic [9:0] request_addr;
  logic [31:0] request_wdata;
  logic response_valid;
  logic [31:0] response_rdata;
  logic link_up;
  logic link_fault;
  logic host_req_valid;
  logic host_req_write;
  logic [11:2] host_req_addr;
  logic [31:0] host_req_wdata;
  logic host_resp_valid;
  logic [31:0] host_resp_rdata;

  // configuration
  logic scan_enable;
  logic scan_once;
  logic [7:0] score_threshold;
  logic [15:0] duration_dl;
  logic [15:0] duration_ul;
  logic sta_cmd_valid;
  logic [1:0] sta_cmd_op;
  logic [8:0] sta_cmd_station;
  logic [127:0] sta_cmd_wdata;
  logic sta_cmd_done;
  logic [127:0] sta_cmd_rdata;
  logic cfg_access_valid;
  logic cfg_access_rate;
  logic cfg_access_grant;
  logic rate_access_write;
  logic [7:0] rate_access_index;
  logic [31:0] rate_access_wdata;
  logic rate_access_done;
  logic [31:0] rate_access_rdata;

  // scan
  logic scan_req_valid;
  logic [8:0] scan_req_station;
  logic scan_grant;
  logic issue_valid;
  logic issue_scan;
  logic issue_queue;
  logic issue_air;
  logic issue_host;
  logic [8:0] issue_station;
  logic [26:0] issue_argument;
  logic charge_valid;
  logic [AIR_TIME_BITS-1:0] charge_time;
  logic scan_result_valid;
  logic [8:0] scan_result_station;
  logic scan_result_backlogged;
  station_t scan_result_word;
  logic offer_dl;
  logic offer_ul;
  entry_t offer_entry;
  logic scan_start;
  logic copy_start;
  logic copy_done;
  logic scan_busy;
  logic [31:0] scan_count;
  logic [KEY_BITS-1:0] share_q;
  logic [KEY_BITS-1:0] share_next;
  logic share_ready;
  logic issue_visited;
  logic issue_ready;
  logic return_valid;
  logic [7:0] return_weight;
  logic sorter_shift;
  entry_t head_entry_dl;
  entry_t head_entry_ul;
  logic [5:0] sorter_count_dl;
  logic [5:0] sorter_count_ul;

  // lists and scores
  logic list_read;
  logic list_read_dir;
  logic [5:0] list_read_index;
  entry_t list_read_data;
  logic [5:0] front_count_dl;
  logic [5:0] front_count_ul;
  logic list_swap_pending;
  logic list_swap;
  logic tags_clean;
  logic lists_valid;
  logic active_set;
  logic score_swap_pending;
  logic score_swap;
  logic score_read;
  logic [5:0] score_read_row;
  logic [63:0] score_over;

  // round
  logic rate_read;
  logic [7:0] rate_index;
  logic [2:0] rate_streams_m1;
  logic [23:0] budget_bytes;
  logic desc_write;
  logic [63:0] desc_data;
  logic desc_room;
  logic round_busy;
  logic [31:0] round_count;
  logic upd_ready;
  logic air_ready;
  logic score_write_ready;
  logic request_ready;
  logic descriptor_valid;

  // core reset
  reset_sync u_core_reset (
    .clk(clk_core),
    .reset_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset_out_n(core_rst_n)
  );

  assign core_rst = ~core_rst_n;

  // The handshakes drop as the core reset is asserted. Their registers reset only at the next
  // clock edge, and a transfer at that edge would be lost. The pin itself, asserted on a clock
  // edge, gives the timed path to each port, and the synchronizer output keeps the gate closed
  // through a pulse shorter than a cycle.
  assign handshake_enable = rst_core_n & core_rst_n;
  assign qm_upd_ready = upd_ready & handshake_enable;
  assign mac_air_ready = air_ready & handshake_enable;
  assign snd_wr_ready = score_write_ready & handshake_enable;
  assign tfb_req_ready = request_ready & handshake_enable;
  assign tfb_desc_valid = descriptor_valid & handshake_enable;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // host interface
  ahb_slave u_ahb_slave (
    .clk(clk_ahb),
    .rst_n(rst_ahb_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .response_valid(response_valid),
    .response_rdata(response_rdata),
    .link_up(link_up),
    .link_fault(link_fault)
  );

  host_cdc u_host_cdc (
    .clk_ahb(clk_ahb),
    .rst_ahb_n(rst_ahb_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .core_rst(core_rst),
    .scan_mode(scan_mode),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .response_valid(response_valid),
    .response_rdata(response_rdata),
    .link_up(link_up),
    .link_fault(link_fault),
    .host_req_valid(host_req_valid),
    .host_req_write(host_req_write),
    .host_req_addr(host_req_addr),
    .host_req_wdata(host_req_wdata),
    .host_resp_valid(host_resp_valid),
    .host_resp_rdata(host_resp_rdata)
  );

  cfg_regs u_cfg_regs (
    .clk(clk_core),
    .rst(core_rst),
    .host_req_valid(host_req_valid),
    .host_req_write(host_req_write),
    .host_req_addr(host_req_addr),
    .host_req_wdata(host_req_wdata),
    .host_resp_valid(host_resp_valid),
    .host_resp_rdata(host_resp_rdata),
    .scan_enable(scan_enable),
    .scan_once(scan_once),
    .score_threshold(score_threshold),
    .duration_dl(duration_dl),
    .duration_ul(duration_ul),
    .sta_cmd_valid(sta_cmd_valid),
    .sta_cmd_op(sta_cmd_op),
    .sta_cmd_station(sta_cmd_station),
    .sta_cmd_wdata(sta_cmd_wdata),
    .sta_cmd_done(sta_cmd_done),
    .sta_cmd_rdata(sta_cmd_rdata),
    .cfg_access_valid(cfg_access_valid),
    .cfg_access_rate(cfg_access_rate),
    .rate_access_write(rate_access_write),
    .rate_access_index(rate_access_index),
    .rate_access_wdata(rate_access_wdata),
    .cfg_access_grant(cfg_access_grant),
    .rate_access_done(rate_access_done),
    .rate_access_rdata(rate_access_rdata),
    .scan_busy(scan_busy),
    .lists_valid(lists_valid),
    .score_swap_pending(score_swap_pending),
    .active_set(active_set),
    .round_busy(round_busy),
    .scan_count(scan_count),
    .round_count(round_count),
    .share_q(share_q)
  );

  // station banks and scan
  upd_arb u_upd_arb (
    .clk(clk_core),
    .rst(core_rst),
    .qm_upd_valid(qm_upd_valid),
    .qm_upd_ready(upd_ready),
    .qm_upd_data(qm_upd_data),
    .mac_air_data(mac_air_data),
    .mac_air_valid(mac_air_valid),
    .mac_air_ready(air_ready),
    .sta_cmd_valid(sta_cmd_valid),
    .sta_cmd_op(sta_cmd_op),
    .sta_cmd_station(sta_cmd_station),
    .sta_cmd_done(sta_cmd_done),
    .scan_req_valid(scan_req_valid),
    .scan_req_station(scan_req_station),
    .scan_grant(scan_grant),
    .scan_busy(scan_busy),
    .share_ready(share_ready),
    .issue_valid(issue_valid),
    .issue_scan(issue_scan),
    .issue_queue(issue_queue),
    .issue_air(issue_air),
    .issue_host(issue_host),
    .issue_station(issue_station),
    .issue_argument(issue_argument),
    .issue_visited(issue_visited),
    .issue_ready(issue_ready),
    .charge_valid(charge_valid),
    .charge_time(charge_time)
  );

  sta_bank u_sta_bank (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_scan(issue_scan),
    .issue_queue(issue_queue),
    .issue_air(issue_air),
    .issue_host(issue_host),
    .issue_station(issue_station),
    .issue_argument(issue_argument),
    .issue_visited(issue_visited),
    .issue_ready(issue_ready),
    .share_q(share_q),
    .share_next(share_next),
    .active_set(active_set),
    .sta_cmd_wdata(sta_cmd_wdata),
    .sta_cmd_done(sta_cmd_done),
    .sta_cmd_rdata(sta_cmd_rdata),
    .scan_result_valid(scan_result_valid),
    .scan_result_station(scan_result_station),
    .scan_result_backlogged(scan_result_backlogged),
    .scan_result_word(scan_result_word),
    .return_valid(return_valid),
    .return_weight(return_weight)
  );

  scan_eng u_scan_eng (
    .clk(clk_core),
    .rst(core_rst),
    .scan_enable(scan_enable),
    .scan_once(scan_once),
    .scan_req_valid(scan_req_valid),
    .scan_req_station(scan_req_station),
    .scan_grant(scan_grant),
    .charge_valid(charge_valid),
    .charge_time(charge_time),
    .scan_result_valid(scan_result_valid),
    .scan_result_station(scan_result_station),
    .scan_result_backlogged(scan_result_backlogged),
    .scan_result_word(scan_result_word),
    .return_valid(return_valid),
    .return_weight(return_weight),
    .offer_dl(offer_dl),
    .offer_ul(offer_ul),
    .offer_entry(offer_entry),
    .scan_start(scan_start),
    .copy_start(copy_start),
    .copy_done(copy_done),
    .scan_busy(scan_busy),
    .scan_count(scan_count),
    .share_q(share_q),
    .share_next(share_next),
    .share_ready(share_ready)
  );

  sorter #(
    .LIST_DEPTH(LIST_DEPTH)
  ) u_sorter_dl (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .clear(scan_start),
    .offer_valid(offer_dl),
    .offer_entry(offer_entry),
    .shift(sorter_shift),
    .head_entry(head_entry_dl),
    .count(sorter_count_dl)
  );

  sorter #(
    .LIST_DEPTH(LIST_DEPTH)
  ) u_sorter_ul (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .clear(scan_start),
    .offer_valid(offer_ul),
    .offer_entry(offer_entry),
    .shift(sorter_shift),
    .head_entry(head_entry_ul),
    .count(sorter_count_ul)
  );

  cand_list #(
    .LIST_DEPTH(LIST_DEPTH)
  ) u_cand_list (
    .clk(clk_core),
    .rst(core_rst),
    .scan_start(scan_start),
    .copy_start(copy_start),
    .copy_done(copy_done),
    .sorter_shift(sorter_shift),
    .sorter_entry_dl(head_entry_dl),
    .sorter_entry_ul(head_entry_ul),
    .sorter_count_dl(sorter_count_dl),
    .sorter_count_ul(sorter_count_ul),
    .active_set(active_set),
    .list_read(list_read),
    .list_read_dir(list_read_dir),
    .list_read_index(list_read_index),
    .list_read_data(list_read_data),
    .front_count_dl(front_count_dl),
    .front_count_ul(front_count_ul),
    .list_swap_pending(list_swap_pending),
    .list_swap(list_swap),
    .tags_clean(tags_clean),
    .lists_valid(lists_valid)
  );

  // packing round
  score_mem u_score_mem (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .snd_wr_valid(snd_wr_valid),
    .snd_wr_ready(score_write_ready),
    .snd_wr_addr(snd_wr_addr),
    .snd_wr_data(snd_wr_data),
    .snd_wr_last(snd_wr_last),
    .active_set(active_set),
    .score_swap_pending(score_swap_pending),
    .score_swap(score_swap),
    .score_read(score_read),
    .score_read_row(score_read_row),
    .score_threshold(score_threshold),
    .score_over(score_over)
  );

  packer u_packer (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .tfb_req_valid(tfb_req_valid),
    .tfb_req_ready(request_ready),
    .tfb_req_data(tfb_req_data),
    .list_read(list_read),
    .list_read_dir(list_read_dir),
    .list_read_index(list_read_index),
    .list_read_data(list_read_data),
    .front_count_dl(front_count_dl),
    .front_count_ul(front_count_ul),
    .list_swap_pending(list_swap_pending),
    .list_swap(list_swap),
    .tags_clean(tags_clean),
    .score_swap_pending(score_swap_pending),
    .score_swap(score_swap),
    .active_set(active_set),
    .score_read(score_read),
    .score_read_row(score_read_row),
    .score_over(score_over),
    .cfg_access_valid(cfg_access_valid),
    .cfg_access_grant(cfg_access_grant),
    .rate_read(rate_read),
    .rate_index(rate_index),
    .rate_streams_m1(rate_streams_m1),
    .budget_bytes(budget_bytes),
    .desc_write(desc_write),
    .desc_data(desc_data),
    .desc_room(desc_room),
    .round_busy(round_busy),
    .round_count(round_count)
  );

  budget u_budget (
    .clk(clk_core),
    .rst(core_rst),
    .rate_read(rate_read),
    .rate_index(rate_index),
    .rate_streams_m1(rate_streams_m1),
    .budget_bytes(budget_bytes),
    .duration_dl(duration_dl),
    .duration_ul(duration_ul),
    .cfg_access_grant(cfg_access_grant),
    .cfg_access_rate(cfg_access_rate),
    .rate_access_write(rate_access_write),
    .rate_access_index(rate_access_index),
    .rate_access_wdata(rate_access_wdata),
    .rate_access_done(rate_access_done),
    .rate_access_rdata(rate_access_rdata)
  );

  desc_out #(
    .LIST_DEPTH(LIST_DEPTH)
  ) u_desc_out (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .desc_write(desc_write),
    .desc_data(desc_data),
    .desc_room(desc_room),
    .tfb_desc_valid(descriptor_valid),
    .tfb_desc_ready(tfb_desc_ready),
    .tfb_desc_data(tfb_desc_data)
  );

endmodule
