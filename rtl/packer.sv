module packer
  import mu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic tfb_req_valid,
  output logic tfb_req_ready,
  input  logic [7:0] tfb_req_data,

  output logic list_read,
  output logic list_read_dir,
  output logic [5:0] list_read_index,
  input  entry_t list_read_data,
  input  logic [5:0] front_count_dl,
  input  logic [5:0] front_count_ul,
  input  logic list_swap_pending,
  output logic list_swap,

  input  logic tags_clean,
  input  logic score_swap_pending,
  output logic score_swap,
  input  logic active_set,
  output logic score_read,
  output logic [5:0] score_read_row,
  input  logic [63:0] score_over,

  input  logic cfg_access_valid,
  output logic cfg_access_grant,

  output logic rate_read,
  output logic [7:0] rate_index,
  output logic [2:0] rate_streams_m1,
  input  logic [23:0] budget_bytes,

  output logic desc_write,
  output logic [63:0] desc_data,
  input  logic desc_room,

  output logic round_busy,
  output logic [31:0] round_count
);

  typedef struct packed {
    logic [8:0] station;
    logic [5:0] sound_index;
    logic sound_set;
    logic sound_valid;
    logic [3:0] mcs;
    logic [2:0] nss_m1;
    logic [2:0] ru_class;
  } candidate_t;

  typedef enum logic [2:0] {
    FETCH,
    IDLE,
    ROUND,
    CLOSE,
    WINDOW
  } state_t;

  // a prefetch step is {slot, direction}. Slots 0 and 1 fetch entry 0 for each mode, slots 2 and 3 entry 1, slot 4 entry 2.
  localparam logic [3:0] FETCH_STEPS = 4'd10;
  localparam logic [3:0] FETCH_LAST = 4'd12;

  request_t request;
  state_t state_q;
  logic ready_q;
  logic [3:0] step_q;
  logic gap_q;
  // kept through synthesis as join points of the MCS-spread change
  (* keep *) logic start;
  logic score_swap_due;
  logic pending_any;
  logic apply;
  logic in_round;
  logic in_fetch;

  logic direction_q;
  logic mode_q;
  logic [5:0] tag_q;
  logic first_q;
  logic second_q;
  logic [5:0] request_count;
  logic [5:0] walk_count_q;
  logic [5:0] decide_index_q;
  logic decide_valid_q;
  logic decide_more;
  logic last_decided_q;
  logic status_load;
  logic [31:0] round_count_q;

  logic [5:0] fetch_index_q;
  logic round_issue;
  logic prefetch_issue;
  logic st1_valid_q;
  logic st1_from_bank_q;
  logic [3:0] st1_step_q;
  logic st2_valid_q;
  logic [3:0] st2_step_q;
  logic st3_valid_q;
  logic [3:0] st3_step_q;
  candidate_t listed;
  candidate_t fetched;
  logic st1_direction;
  logic st1_mode;
  candidate_t entry_q;
  candidate_t cand_q;

  logic [9:0] bank_load;
  logic [9:0] bank_clock;
  candidate_t bank_entry [2][3];
  logic [63:0] bank_row [2];
  logic [23:0] bank_budget [2][2][2];

  logic row_memory_q;
  logic row_dl_q;
  logic row_ul_q;
  logic [63:0] row;
  logic [63:0] member;
  logic score_conflict;
  logic sounded;
  logic [3:0] stream_sum;
  logic streams_fit;
  (* keep *) logic mimo_accept;
  logic ofdma_accept;
  logic accept;
  logic take;

  logic clear_group;
  logic [63:0] group_mask_q;
  logic mask_clock;
  logic [3:0] group_streams_q;
  logic [4:0] subchannel_q;
  logic [3:0] offset_q;
  logic [5:0] users_q;

  logic [4:0] start_subchannel;
  logic [3:0] start_offset;
  logic [4:0] end_subchannel;
  logic [3:0] end_offset;

  user_desc_t user;
  status_desc_t status;
  logic [7:0] ru_use;
  logic group_full;
  logic desc_valid_q;
  logic desc_clock;
  logic [63:0] desc_q;

  // window for swaps and configuration accesses, one item every other cycle
  assign request = tfb_req_data;
  assign start = tfb_req_valid & ready_q;
  assign score_swap_due = score_swap_pending & tags_clean;
  assign pending_any = score_swap_due | list_swap_pending | cfg_access_valid;
  assign apply = (state_q == WINDOW) & ~gap_q;
  assign score_swap = apply & score_swap_due;
  assign list_swap = apply & ~score_swap_due & list_swap_pending;
  assign cfg_access_grant = apply & ~score_swap_due & ~list_swap_pending & cfg_access_valid;
  assign in_round = state_q == ROUND;
  assign in_fetch = state_q == FETCH;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= FETCH;
      step_q <= '0;
      ready_q <= 1'b0;
      gap_q <= 1'b0;
    end else begin
      case (state_q)
        FETCH: begin
          step_q <= step_q + 4'd1;
          if (step_q == FETCH_LAST) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            state_q <= ROUND;
            ready_q <= 1'b0;
          end else if (pending_any) begin
            state_q <= WINDOW;
            ready_q <= 1'b0;
          end else begin
            ready_q <= desc_room;
          end
        end
        ROUND: begin
          if (status_load) begin
            state_q <= CLOSE;
          end
        end
        CLOSE: begin
          state_q <= IDLE;
        end
        default: begin
          if (gap_q) begin
            gap_q <= 1'b0;
          end else if (pending_any) begin
            gap_q <= 1'b1;
          end else begin
            state_q <= FETCH;
            step_q <= '0;
          end
        end
      endcase
    end
  end

  // round control
  always_ff @(posedge clk) begin
    if (start) begin
      direction_q <= request.direction;
      mode_q <= request.mode;
      tag_q <= request.tag;
      walk_count_q <= request_count;
    end
  end

  // the walk length is registered so that the decision enable leaves a flip-flop
  assign request_count = request.direction ? front_count_ul : front_count_dl;
  assign decide_more = decide_index_q + 6'd1 != walk_count_q;
  assign status_load = in_round & ((first_q & (walk_count_q == 6'd0)) | last_decided_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
      decide_valid_q <= 1'b0;
      last_decided_q <= 1'b0;
      round_count_q <= '0;
    end else begin
      first_q <= start;
      second_q <= first_q;
      if (start) begin
        decide_valid_q <= request_count != 6'd0;
      end else begin
        decide_valid_q <= decide_valid_q & decide_more;
      end
      last_decided_q <= decide_valid_q & ~decide_more;
      if (status_load) begin
        round_count_q <= round_count_q + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      decide_index_q <= '0;
    end else if (in_round) begin
      decide_index_q <= decide_index_q + 6'd1;
    end
  end

  // list reads run two entries ahead of the decisions
  assign round_issue = in_round & (fetch_index_q < walk_count_q);
  assign prefetch_issue = in_fetch & (step_q < FETCH_STEPS);
  assign list_read = round_issue | prefetch_issue;
  assign list_read_dir = in_round ? direction_q : step_q[0];
  assign list_read_index = in_round ? fetch_index_q : {4'd0, step_q[3], ~step_q[3] & step_q[2]};

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_index_q <= 6'd3;
    end else if (round_issue) begin
      fetch_index_q <= fetch_index_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st1_valid_q <= 1'b0;
      st1_from_bank_q <= 1'b0;
      st2_valid_q <= 1'b0;
      st3_valid_q <= 1'b0;
    end else begin
      st1_valid_q <= list_read | start;
      st1_from_bank_q <= start;
      st2_valid_q <= st1_valid_q;
      st3_valid_q <= st2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    st1_step_q <= step_q;
    st2_step_q <= st1_step_q;
    st3_step_q <= st2_step_q;
  end

  // score row and rate reads are addressed straight from the list entry. Entry 2 of a round comes from the prefetch.
  assign listed.station = list_read_data.station;
  assign listed.sound_index = list_read_data.sound_index;
  assign listed.sound_set = list_read_data.sound_set;
  assign listed.sound_valid = list_read_data.sound_valid;
  assign listed.mcs = list_read_data.mcs;
  assign listed.nss_m1 = list_read_data.nss_m1;
  assign listed.ru_class = list_read_data.ru_class;
  assign fetched = st1_from_bank_q ? bank_entry[direction_q][2] : listed;

  assign st1_direction = in_round ? direction_q : st1_step_q[0];
  assign st1_mode = in_round ? mode_q : st1_step_q[1];

  assign score_read = st1_valid_q;
  assign score_read_row = fetched.sound_index;
  assign rate_read = st1_valid_q;
  assign rate_index = {st1_mode ? 3'd7 : fetched.ru_class, fetched.mcs, st1_direction};
  assign rate_streams_m1 = fetched.nss_m1;

  always_ff @(posedge clk) begin
    if (st1_valid_q) begin
      entry_q <= fetched;
    end
  end

  // candidate under decision, entries 0 and 1 from the prefetch
  always_ff @(posedge clk) begin
    if (start) begin
      cand_q <= request.direction ? bank_entry[1][0] : bank_entry[0][0];
    end else if (first_q) begin
      cand_q <= bank_entry[direction_q][1];
    end else if (st2_valid_q) begin
      cand_q <= entry_q;
    end
  end

  // prefetch store, written three cycles after each step
  for (genvar step = 0; step < 10; step++) begin : g_bank
    assign bank_load[step] = in_fetch & st3_valid_q & (st3_step_q == step[3:0]);

    clock_gate u_bank_gate (
      .clk(clk),
      .enable(bank_load[step]),
      .test_enable(scan_en),
      .gated_clk(bank_clock[step])
    );
  end

  for (genvar direction = 0; direction < 2; direction++) begin : g_direction
    candidate_t entry0_q;
    candidate_t entry1_q;
    candidate_t entry2_q;
    logic [63:0] row1_q;
    logic [23:0] budget0_ofdma_q;
    logic [23:0] budget0_mimo_q;
    logic [23:0] budget1_ofdma_q;
    logic [23:0] budget1_mimo_q;

    always_ff @(posedge bank_clock[direction]) begin
      entry0_q <= cand_q;
      budget0_ofdma_q <= budget_bytes;
    end

    always_ff @(posedge bank_clock[2 + direction]) begin
      budget0_mimo_q <= budget_bytes;
    end

    always_ff @(posedge bank_clock[4 + direction]) begin
      entry1_q <= cand_q;
      row1_q <= score_over;
      budget1_ofdma_q <= budget_bytes;
    end

    always_ff @(posedge bank_clock[6 + direction]) begin
      budget1_mimo_q <= budget_bytes;
    end

    always_ff @(posedge bank_clock[8 + direction]) begin
      entry2_q <= cand_q;
    end

    assign bank_entry[direction][0] = entry0_q;
    assign bank_entry[direction][1] = entry1_q;
    assign bank_entry[direction][2] = entry2_q;
    assign bank_row[direction] = row1_q;
    assign bank_budget[direction][0][0] = budget0_ofdma_q;
    assign bank_budget[direction][0][1] = budget0_mimo_q;
    assign bank_budget[direction][1][0] = budget1_ofdma_q;
    assign bank_budget[direction][1][1] = budget1_mimo_q;
  end

  // candidate score row, entry 1 from the prefetch and later entries from the score memory
  always_ff @(posedge clk) begin
    if (rst) begin
      row_memory_q <= 1'b1;
      row_dl_q <= 1'b0;
      row_ul_q <= 1'b0;
    end else begin
      row_memory_q <= ~first_q;
      row_dl_q <= first_q & ~direction_q;
      row_ul_q <= first_q & direction_q;
    end
  end

  assign row = ({64{row_memory_q}} & score_over) | ({64{row_dl_q}} & bank_row[0]) | ({64{row_ul_q}} & bank_row[1]);

  // decision loop
  assign member = 64'd1 << cand_q.sound_index;
  assign score_conflict = |(row & group_mask_q);
  assign sounded = cand_q.sound_valid & (cand_q.sound_set == active_set);
  assign stream_sum = group_streams_q + {1'b0, cand_q.nss_m1};
  assign streams_fit = ~stream_sum[3];
  assign mimo_accept = sounded & streams_fit & ~score_conflict;

  ru_plan u_ru_plan (
    .subchannel(subchannel_q),
    .offset(offset_q),
    .ru_class(cand_q.ru_class),
    .fits(ofdma_accept),
    .start_subchannel(start_subchannel),
    .start_offset(start_offset),
    .end_subchannel(end_subchannel),
    .end_offset(end_offset)
  );

  assign accept = mode_q ? mimo_accept : ofdma_accept;
  assign take = decide_valid_q & accept;

  // group state is cleared after each round and during the prefetch, which keeps tfb_req_valid off these registers
  assign clear_group = in_fetch | (state_q == CLOSE);

  clock_gate u_mask_gate (
    .clk(clk),
    .enable(clear_group | decide_valid_q),
    .test_enable(scan_en),
    .gated_clk(mask_clock)
  );

  always_ff @(posedge mask_clock) begin
    if (clear_group) begin
      group_mask_q <= '0;
    end else if (take & mode_q) begin
      group_mask_q <= group_mask_q | member;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_group) begin
      group_streams_q <= '0;
      subchannel_q <= '0;
      offset_q <= '0;
      users_q <= '0;
    end else if (take) begin
      users_q <= users_q + 6'd1;
      if (mode_q) begin
        group_streams_q <= stream_sum + 4'd1;
      end else begin
        subchannel_q <= end_subchannel;
        offset_q <= end_offset;
      end
    end
  end

  // descriptors
  always_comb begin
    user = '0;
    user.tag = tag_q;
    user.station = cand_q.station;
    user.mcs = cand_q.mcs;
    user.nss_m1 = cand_q.nss_m1;
    user.ru_class = mode_q ? 3'd7 : cand_q.ru_class;
    user.ru_subchannel = mode_q ? 5'd0 : start_subchannel;
    user.ru_offset = mode_q ? 4'd0 : start_offset;
    user.direction = direction_q;
    user.mode = mode_q;
    if (first_q) begin
      user.budget = bank_budget[direction_q][0][mode_q];
    end else if (second_q) begin
      user.budget = bank_budget[direction_q][1][mode_q];
    end else begin
      user.budget = budget_bytes;
    end
  end

  assign ru_use = mode_q ? {4'd0, group_streams_q} : {subchannel_q, 3'd0} + {3'd0, subchannel_q} + {4'd0, offset_q};
  assign group_full = mode_q ? (group_streams_q == 4'd8) : (subchannel_q == 5'd16);

  always_comb begin
    status = '0;
    status.status = 1'b1;
    status.tag = tag_q;
    status.direction = direction_q;
    status.mode = mode_q;
    if (walk_count_q == 6'd0) begin
      status.end_reason = END_EMPTY;
    end else if (group_full) begin
      status.end_reason = END_FULL;
    end else begin
      status.end_reason = END_WALKED;
    end
    status.users = users_q;
    status.ru_use = ru_use;
    status.walked = walk_count_q;
  end

  clock_gate u_desc_gate (
    .clk(clk),
    .enable(decide_valid_q | status_load),
    .test_enable(scan_en),
    .gated_clk(desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    desc_q <= status_load ? status : user;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid_q <= 1'b0;
    end else begin
      desc_valid_q <= take | status_load;
    end
  end

  assign tfb_req_ready = ready_q;
  assign desc_write = desc_valid_q;
  assign desc_data = desc_q;
  assign round_busy = in_round;
  assign round_count = round_count_q;

endmodule
