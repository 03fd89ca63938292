module scan_eng
  import mu_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic scan_enable,
  input  logic scan_once,

  output logic scan_req_valid,
  output logic [8:0] scan_req_station,
  input  logic scan_grant,

  input  logic charge_valid,
  input  logic [AIR_TIME_BITS-1:0] charge_time,

  input  logic scan_result_valid,
  input  logic [8:0] scan_result_station,
  input  logic scan_result_backlogged,
  /* verilator lint_off UNUSEDSIGNAL */
  input  station_t scan_result_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic return_valid,
  input  logic [7:0] return_weight,

  output logic offer_dl,
  output logic offer_ul,
  output entry_t offer_entry,
  output logic scan_start,
  output logic copy_start,
  input  logic copy_done,

  output logic scan_busy,
  output logic [31:0] scan_count,
  output logic [KEY_BITS-1:0] share_q,
  output logic [KEY_BITS-1:0] share_next,
  output logic share_ready
);

  logic start;
  logic start_q;
  logic busy_q;
  logic reading_q;
  logic [8:0] pointer_q;
  logic copy_wait_q;
  logic divide_wait_q;
  logic [31:0] scan_count_q;

  logic last_result;
  logic offer_last_q;
  logic settle_q;
  logic copy_start_q;
  logic offer_dl_q;
  logic offer_ul_q;
  entry_t offer_entry_q;

  logic [16:0] weight_sum_q;
  logic [31:0] charged_q;
  logic [32:0] charged_sum;
  logic [32:0] dividend_sum;
  logic [31:0] carry_q;
  logic [KEY_BITS-1:0] share_q_q;
  logic [KEY_BITS-1:0] share_next_q;
  logic share_ready_q;

  logic divide_run_q;
  logic divide_finish_q;
  logic [4:0] divide_step_q;
  logic [16:0] divisor_q;
  logic [16:0] remainder_q;
  logic [31:0] shift_q;
  logic [17:0] trial;
  logic fits;

  // scan control
  // A scan starts only after the previous one has copied its lists and computed its share.
  assign start = ~busy_q & (scan_enable | scan_once);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      busy_q <= 1'b0;
      reading_q <= 1'b0;
      pointer_q <= 9'd0;
      copy_wait_q <= 1'b0;
      divide_wait_q <= 1'b0;
      scan_count_q <= 32'd0;
      share_q_q <= '0;
    end else begin
      start_q <= start;
      if (start) begin
        busy_q <= 1'b1;
        reading_q <= 1'b1;
        pointer_q <= 9'd0;
        copy_wait_q <= 1'b1;
        divide_wait_q <= 1'b1;
        share_q_q <= share_next_q;
      end else begin
        if (scan_grant) begin
          pointer_q <= pointer_q + 9'd1;
        end
        if (scan_grant && &pointer_q) begin
          reading_q <= 1'b0;
        end
        if (copy_done) begin
          copy_wait_q <= 1'b0;
        end
        if (divide_finish_q) begin
          divide_wait_q <= 1'b0;
        end
        if (busy_q && !copy_wait_q && !divide_wait_q) begin
          busy_q <= 1'b0;
          scan_count_q <= scan_count_q + 32'd1;
        end
      end
    end
  end

  // offers to the sorters
  assign last_result = scan_result_valid & (&scan_result_station);

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_dl_q <= 1'b0;
      offer_ul_q <= 1'b0;
      offer_last_q <= 1'b0;
      settle_q <= 1'b0;
      copy_start_q <= 1'b0;
    end else begin
      offer_dl_q <= scan_result_valid & scan_result_word.enable & (|scan_result_word.dl_queue);
      offer_ul_q <= scan_result_valid & scan_result_word.enable & (|scan_result_word.ul_queue);
      offer_last_q <= last_result;
      settle_q <= offer_last_q;
      copy_start_q <= settle_q;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_result_valid) begin
      offer_entry_q.reserved <= '0;
      offer_entry_q.key <= {~scan_result_word.debt[DEBT_BITS-1], scan_result_word.debt[DEBT_BITS-2:0]};
      offer_entry_q.station <= scan_result_station;
      offer_entry_q.sound_index <= scan_result_word.sound_index;
      offer_entry_q.sound_set <= scan_result_word.sound_set;
      offer_entry_q.sound_valid <= scan_result_word.sound_valid;
      offer_entry_q.mcs <= scan_result_word.mcs;
      offer_entry_q.nss_m1 <= scan_result_word.nss_m1;
      offer_entry_q.ru_class <= scan_result_word.ru_class;
    end
  end

  // weight sum and charged airtime
  assign charged_sum = {1'b0, charged_q} + {13'd0, charge_time};
  assign dividend_sum = {1'b0, charged_q} + {1'b0, carry_q};

  // A host-fields write that changes a counted weight before the division hands it back.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      weight_sum_q <= 17'd0;
    end else if (scan_result_valid && scan_result_backlogged) begin
      weight_sum_q <= weight_sum_q + {9'd0, scan_result_word.weight};
    end else if (return_valid) begin
      weight_sum_q <= weight_sum_q < {9'd0, return_weight} ? 17'd0 : weight_sum_q - {9'd0, return_weight};
    end
  end

  // The accumulator is taken once the last station has been summed, and reports in that cycle count for the next scan.
  always_ff @(posedge clk) begin
    if (rst) begin
      charged_q <= 32'd0;
    end else if (offer_last_q) begin
      charged_q <= charge_valid ? {12'd0, charge_time} : 32'd0;
    end else if (charge_valid) begin
      charged_q <= charged_sum[32] ? 32'hffff_ffff : charged_sum[31:0];
    end
  end

  // share division, one quotient bit a cycle
  assign trial = {remainder_q, shift_q[31]};
  assign fits = trial >= {1'b0, divisor_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_run_q <= 1'b0;
      divide_finish_q <= 1'b0;
      divide_step_q <= 5'd0;
      carry_q <= 32'd0;
      share_next_q <= '0;
      share_ready_q <= 1'b1;
    end else begin
      if (start) begin
        share_ready_q <= 1'b0;
      end else if (divide_finish_q) begin
        share_ready_q <= 1'b1;
      end
      divide_finish_q <= divide_run_q & (&divide_step_q);
      if (offer_last_q) begin
        divide_run_q <= 1'b1;
        divide_step_q <= 5'd0;
      end else if (divide_run_q) begin
        divide_step_q <= divide_step_q + 5'd1;
        if (&divide_step_q) begin
          divide_run_q <= 1'b0;
        end
      end
      // with nothing backlogged no station is owed a share, so the whole dividend is carried
      if (offer_last_q && weight_sum_q == 17'd0) begin
        carry_q <= dividend_sum[32] ? 32'hffff_ffff : dividend_sum[31:0];
      end
      if (divide_finish_q && divisor_q == 17'd0) begin
        share_next_q <= '0;
      end else if (divide_finish_q) begin
        carry_q <= {15'd0, remainder_q};
        share_next_q <= |shift_q[31:KEY_BITS] ? {KEY_BITS{1'b1}} : shift_q[KEY_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_last_q) begin
      divisor_q <= weight_sum_q;
      remainder_q <= 17'd0;
      shift_q <= dividend_sum[32] ? 32'hffff_ffff : dividend_sum[31:0];
    end else if (divide_run_q) begin
      remainder_q <= fits ? 17'(trial - {1'b0, divisor_q}) : trial[16:0];
      shift_q <= {shift_q[30:0], fits};
    end
  end

  assign scan_req_valid = reading_q;
  assign scan_req_station = pointer_q;
  assign offer_dl = offer_dl_q;
  assign offer_ul = offer_ul_q;
  assign offer_entry = offer_entry_q;
  assign scan_start = start_q;
  assign copy_start = copy_start_q;
  assign scan_busy = busy_q;
  assign scan_count = scan_count_q;
  assign share_q = share_q_q;
  assign share_next = share_next_q;
  assign share_ready = share_ready_q;

endmodule
