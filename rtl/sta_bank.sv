module sta_bank
  import mu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic issue_valid,
  input  logic issue_scan,
  input  logic issue_queue,
  input  logic issue_air,
  input  logic issue_host,
  input  logic [8:0] issue_station,
  input  logic [26:0] issue_argument,
  input  logic issue_visited,
  input  logic issue_ready,

  input  logic [KEY_BITS-1:0] share_q,
  input  logic [KEY_BITS-1:0] share_next,
  input  logic active_set,
  input  logic [127:0] sta_cmd_wdata,
  output logic sta_cmd_done,
  output logic [127:0] sta_cmd_rdata,

  output logic scan_result_valid,
  output logic [8:0] scan_result_station,
  output logic scan_result_backlogged,
  output station_t scan_result_word,
  output logic return_valid,
  output logic [7:0] return_weight
);

  localparam logic signed [DEBT_BITS-1:0] DEBT_MAX = {1'b0, {(DEBT_BITS-1){1'b1}}};
  localparam logic signed [DEBT_BITS-1:0] DEBT_MIN = {1'b1, {(DEBT_BITS-1){1'b0}}};

  logic access_valid_q;
  logic access_scan_q;
  logic access_queue_q;
  logic access_air_q;
  logic access_host_q;
  logic [8:0] access_station_q;
  logic [26:0] access_argument_q;
  logic access_visited_q;
  logic access_ready_q;

  logic word_valid_q;
  logic word_scan_q;
  logic word_queue_q;
  logic word_air_q;
  logic word_host_q;
  logic [8:0] word_station_q;
  logic [26:0] word_argument_q;
  logic word_visited_q;
  logic word_ready_q;
  logic [KEY_BITS-1:0] word_share_q;
  station_t word_q;

  logic update_valid_q;
  logic update_scan_q;
  logic update_queue_q;
  logic update_host_q;
  logic [8:0] update_station_q;
  logic [1:0] update_host_op_q;
  logic [3:0][COUNT_BITS-1:0] dl_queue_new;
  logic [3:0][COUNT_BITS-1:0] ul_queue_new;
  logic update_direction_q;
  logic [1:0] update_class_q;
  logic [COUNT_BITS-1:0] update_count_q;
  logic update_stale_q;
  logic update_backlogged_q;
  logic update_settle_q;
  logic update_return_q;
  logic signed [33:0] update_delta_q;
  station_t update_word_q;

  logic result_valid_q;
  logic result_scan_q;
  logic result_host_q;
  logic result_backlogged_q;
  logic result_return_q;
  logic [7:0] result_weight_q;
  logic [8:0] result_station_q;
  station_t result_word_q;

  logic word_clk;
  logic update_clk;
  logic result_clk;

  station_t even_data;
  station_t odd_data;
  logic even_read;
  logic odd_read;
  logic even_write;
  logic odd_write;
  logic [7:0] even_address;
  logic [7:0] odd_address;

  logic [31:0] accrual;
  logic backlogged;
  logic [16:0] units;
  logic [COUNT_BITS-1:0] count;
  logic signed [33:0] delta;
  logic signed [33:0] debt_sum;
  logic signed [DEBT_BITS-1:0] debt_new;
  logic write_back;
  logic weight_change;
  logic settle;
  logic hand_back;
  station_t host_word;
  station_t new_word;

  // station banks
  assign write_back = update_valid_q & ~(update_host_q & update_host_op_q == STA_CMD_READ);
  assign even_read = issue_valid & ~issue_station[0];
  assign odd_read = issue_valid & issue_station[0];
  assign even_write = write_back & ~update_station_q[0];
  assign odd_write = write_back & update_station_q[0];
  assign even_address = even_write ? update_station_q[8:1] : issue_station[8:1];
  assign odd_address = odd_write ? update_station_q[8:1] : issue_station[8:1];

  sram_256x128 u_ram_even (
    .clk(clk),
    .enable(even_read | even_write),
    .write(even_write),
    .address(even_address),
    .write_data(new_word),
    .read_data(even_data)
  );

  sram_256x128 u_ram_odd (
    .clk(clk),
    .enable(odd_read | odd_write),
    .write(odd_write),
    .address(odd_address),
    .write_data(new_word),
    .read_data(odd_data)
  );

  // pipeline control
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid_q <= 1'b0;
      word_valid_q <= 1'b0;
      update_valid_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      access_valid_q <= issue_valid;
      word_valid_q <= access_valid_q;
      update_valid_q <= word_valid_q;
      result_valid_q <= update_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    access_scan_q <= issue_scan;
    access_queue_q <= issue_queue;
    access_air_q <= issue_air;
    access_host_q <= issue_host;
    access_station_q <= issue_station;
    access_argument_q <= issue_argument;
    access_visited_q <= issue_visited;
    access_ready_q <= issue_ready;
  end

  // read word
  clock_gate u_word_gate (
    .clk(clk),
    .enable(access_valid_q),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_scan_q <= access_scan_q;
    word_queue_q <= access_queue_q;
    word_air_q <= access_air_q;
    word_host_q <= access_host_q;
    word_station_q <= access_station_q;
    word_argument_q <= access_argument_q;
    word_visited_q <= access_visited_q;
    word_ready_q <= access_ready_q;
    word_share_q <= access_visited_q ? share_next : share_q;
    word_q <= access_station_q[0] ? odd_data : even_data;
  end

  // accrual, airtime and queue count
  assign accrual = word_q.weight * word_share_q;
  assign backlogged = word_q.enable & ((|word_q.dl_queue) | (|word_q.ul_queue));
  assign units = {1'b0, word_argument_q[23:8]} + {16'd0, |word_argument_q[7:0]};
  assign count = |units[16:COUNT_BITS] ? {COUNT_BITS{1'b1}} : units[COUNT_BITS-1:0];

  // A host-fields weight change settles a due share at the counted weight: with the q it is
  // owed when known, otherwise by taking the weight out of the running scan's W.
  assign weight_change = word_host_q & word_argument_q[1:0] == STA_CMD_WRITE_HOST & word_q.share_due & sta_cmd_wdata[7:0] != word_q.weight;
  assign hand_back = weight_change & word_visited_q & ~word_ready_q;
  assign settle = weight_change & ~hand_back;

  always_comb begin
    delta = 34'sd0;
    if ((word_scan_q || settle) && word_q.share_due) begin
      delta = {2'b00, accrual};
    end
    if (word_air_q) begin
      delta = -{14'd0, word_argument_q[AIR_TIME_BITS-1:0]};
    end
  end

  clock_gate u_update_gate (
    .clk(clk),
    .enable(word_valid_q),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_scan_q <= word_scan_q;
    update_queue_q <= word_queue_q;
    update_host_q <= word_host_q;
    update_station_q <= word_station_q;
    update_host_op_q <= word_argument_q[1:0];
    update_direction_q <= word_argument_q[24];
    update_class_q <= word_argument_q[26:25];
    update_count_q <= count;
    update_stale_q <= word_q.sound_set != active_set;
    update_backlogged_q <= backlogged;
    update_settle_q <= weight_change;
    update_return_q <= hand_back;
    update_delta_q <= delta;
    update_word_q <= word_q;
  end

  // new word, written in the bank's next write slot
  assign debt_sum = {{10{update_word_q.debt[DEBT_BITS-1]}}, update_word_q.debt} + update_delta_q;
  assign host_word = station_t'(sta_cmd_wdata);

  always_comb begin
    debt_new = debt_sum[DEBT_BITS-1:0];
    if (debt_sum[33:DEBT_BITS-1] != {(35-DEBT_BITS){debt_sum[33]}}) begin
      debt_new = debt_sum[33] ? DEBT_MIN : DEBT_MAX;
    end
  end

  always_comb begin
    dl_queue_new = update_word_q.dl_queue;
    ul_queue_new = update_word_q.ul_queue;
    if (update_queue_q && !update_direction_q) begin
      dl_queue_new[update_class_q] = update_count_q;
    end
    if (update_queue_q && update_direction_q) begin
      ul_queue_new[update_class_q] = update_count_q;
    end
  end

  always_comb begin
    new_word = update_word_q;
    new_word.debt = debt_new;
    if (update_scan_q) begin
      new_word.share_due = update_backlogged_q;
    end
    if (update_scan_q && update_stale_q) begin
      new_word.sound_valid = 1'b0;
    end
    new_word.dl_queue = dl_queue_new;
    new_word.ul_queue = ul_queue_new;
    if (update_host_q && update_host_op_q == STA_CMD_WRITE) begin
      new_word = host_word;
    end
    if (update_host_q && update_host_op_q == STA_CMD_WRITE_HOST) begin
      new_word.weight = host_word.weight;
      new_word.mcs = host_word.mcs;
      new_word.nss_m1 = host_word.nss_m1;
      new_word.sound_index = host_word.sound_index;
      new_word.sound_valid = host_word.sound_valid;
      new_word.sound_set = host_word.sound_set;
      new_word.ru_class = host_word.ru_class;
      new_word.enable = host_word.enable;
      new_word.reserved = host_word.reserved;
    end
    if (update_settle_q) begin
      new_word.share_due = 1'b0;
    end
  end

  // results
  clock_gate u_result_gate (
    .clk(clk),
    .enable(update_valid_q),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_scan_q <= update_scan_q;
    result_host_q <= update_host_q;
    result_backlogged_q <= update_backlogged_q;
    result_return_q <= update_return_q;
    result_weight_q <= update_word_q.weight;
    result_station_q <= update_station_q;
    result_word_q <= new_word;
  end

  assign sta_cmd_done = result_valid_q & result_host_q;
  assign sta_cmd_rdata = result_word_q;
  assign scan_result_valid = result_valid_q & result_scan_q;
  assign scan_result_station = result_station_q;
  assign scan_result_backlogged = result_backlogged_q;
  assign scan_result_word = result_word_q;
  assign return_valid = result_valid_q & result_host_q & result_return_q;
  assign return_weight = result_weight_q;

endmodule
