--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -16,6 +16,7 @@
   output logic scan_enable,
   output logic scan_once,
   output logic [7:0] score_threshold,
+  output logic [3:0] mcs_span,
   output logic [15:0] duration_dl,
   output logic [15:0] duration_ul,
 
@@ -75,6 +76,7 @@
   logic scan_enable_q;
   logic scan_once_q;
   logic [7:0] threshold_q;
+  logic [3:0] span_field_q;
   logic [15:0] duration_dl_q;
   logic [15:0] duration_ul_q;
   logic [8:0] station_q;
@@ -147,7 +149,7 @@
       case (state_q)
         IDLE: begin
           if (host_req_valid) begin
-            host_resp_rdata_q <= pack_cfg_selected ? {24'd0, threshold_q} : read_data;
+            host_resp_rdata_q <= pack_cfg_selected ? {16'd0, span_field_q, 4'd0, threshold_q} : read_data;
             if (rate_space) begin
               state_q <= WINDOW;
               cfg_access_valid_q <= 1'b1;
@@ -199,6 +201,7 @@
       scan_enable_q <= 1'b0;
       scan_once_q <= 1'b0;
       threshold_q <= THRESHOLD_RESET;
+      span_field_q <= 4'd0;
       duration_dl_q <= 16'd0;
       duration_ul_q <= 16'd0;
       station_q <= 9'd0;
@@ -233,6 +236,7 @@
       end
       if (threshold_load) begin
         threshold_q <= held_wdata_q[7:0];
+        span_field_q <= held_wdata_q[15:12];
       end
     end
   end
@@ -243,6 +247,7 @@
   assign scan_enable = scan_enable_q;
   assign scan_once = scan_once_q;
   assign score_threshold = threshold_q;
+  assign mcs_span = span_field_q;
   assign duration_dl = duration_dl_q;
   assign duration_ul = duration_ul_q;
 
--- a/rtl/mu_sched.sv
+++ b/rtl/mu_sched.sv
@@ -76,6 +76,7 @@
   logic scan_enable;
   logic scan_once;
   logic [7:0] score_threshold;
+  logic [3:0] mcs_span;
   logic [15:0] duration_dl;
   logic [15:0] duration_ul;
   logic sta_cmd_valid;
@@ -239,6 +240,7 @@
     .scan_enable(scan_enable),
     .scan_once(scan_once),
     .score_threshold(score_threshold),
+    .mcs_span(mcs_span),
     .duration_dl(duration_dl),
     .duration_ul(duration_ul),
     .sta_cmd_valid(sta_cmd_valid),
@@ -435,6 +437,7 @@
     .score_read(score_read),
     .score_read_row(score_read_row),
     .score_over(score_over),
+    .mcs_span(mcs_span),
     .cfg_access_valid(cfg_access_valid),
     .cfg_access_grant(cfg_access_grant),
     .rate_read(rate_read),
--- a/rtl/packer.sv
+++ b/rtl/packer.sv
@@ -26,6 +26,7 @@
   output logic [5:0] score_read_row,
   input  logic [63:0] score_over,
 
+  input  logic [3:0] mcs_span,
   input  logic cfg_access_valid,
   output logic cfg_access_grant,
 
@@ -124,6 +125,11 @@
   logic [3:0] stream_sum;
   logic streams_fit;
   (* keep *) logic mimo_accept;
+  logic [3:0] span_q;
+  logic [3:0] group_min_q;
+  logic [4:0] spread_limit;
+  (* keep *) logic spread_reject;
+  (* keep *) logic spread_accept;
   logic ofdma_accept;
   logic accept;
   logic take;
@@ -413,7 +419,18 @@
     .end_offset(end_offset)
   );
 
-  assign accept = mode_q ? mimo_accept : ofdma_accept;
+  // MCS spread, taken at round start; span 0 is the field's value 1
+  always_ff @(posedge clk) begin
+    if (start) begin
+      span_q <= mcs_span;
+    end
+  end
+
+  assign spread_limit = {1'b0, group_min_q} + {1'b0, span_q};
+  assign spread_reject = (span_q != 4'd0) & ({1'b0, cand_q.mcs} >= spread_limit);
+  assign spread_accept = mimo_accept & ~spread_reject;
+
+  assign accept = mode_q ? spread_accept : ofdma_accept;
   assign take = decide_valid_q & accept;
 
   // group state is cleared after each round and during the prefetch, which keeps tfb_req_valid off these registers
@@ -434,6 +451,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (start) begin
+      group_min_q <= 4'd15;
+    end else if (take & mode_q & (cand_q.mcs < group_min_q)) begin
+      group_min_q <= cand_q.mcs;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (clear_group) begin
       group_streams_q <= '0;
--- a/model/mu_sched_model.sv
+++ b/model/mu_sched_model.sv
@@ -216,6 +216,7 @@
   class view_t;
     list_pair lists;
     bit [7:0] threshold;
+    bit [3:0] mcs_span;
     bit [15:0] duration[2];
     bit active_set;
     int rate_override_index;
@@ -252,6 +253,7 @@
     bit [31:0] rate[256];
     bit rate_known[256];
     bit [7:0] threshold;
+    bit [3:0] mcs_span;
     bit [15:0] duration[2];
     bit scan_enable;
     bit [8:0] station_number;
@@ -290,6 +292,7 @@
       active_set = 0;
       foreach (staging_known[h, w]) staging_known[h][w] = 0;
       threshold = 8'h40;
+      mcs_span = 0;
       duration[0] = 0;
       duration[1] = 0;
       scan_enable = 0;
@@ -559,7 +562,10 @@
 
     function void apply_change(change_t c);
       case (c.kind)
-        CHANGE_THRESHOLD: threshold = c.value[7:0];
+        CHANGE_THRESHOLD: begin
+          threshold = c.value[7:0];
+          mcs_span = c.value[15:12];
+        end
         CHANGE_DURATION_DL: duration[0] = c.value[15:0];
         CHANGE_DURATION_UL: duration[1] = c.value[15:0];
         CHANGE_RATE: begin
@@ -603,6 +609,7 @@
           v = new();
           v.lists = fronts[f];
           v.threshold = threshold;
+          v.mcs_span = mcs_span;
           v.duration = duration;
           v.active_set = active_set;
           v.rate_override_index = -1;
@@ -610,7 +617,10 @@
             if (mask[i]) begin
               v.applied.push_back(pending[i]);
               case (pending[i].kind)
-                CHANGE_THRESHOLD: v.threshold = pending[i].value[7:0];
+                CHANGE_THRESHOLD: begin
+                  v.threshold = pending[i].value[7:0];
+                  v.mcs_span = pending[i].value[15:12];
+                end
                 CHANGE_DURATION_DL: v.duration[0] = pending[i].value[15:0];
                 CHANGE_DURATION_UL: v.duration[1] = pending[i].value[15:0];
                 CHANGE_RATE: begin
@@ -673,6 +683,7 @@
       bit [31:0] rate_word;
       int start;
       int stop;
+      int group_min;
       entry_t e;
       p = new();
       dir = request[0];
@@ -689,6 +700,7 @@
       position = 0;
       streams = 0;
       mask = '0;
+      group_min = 15;
       reason = (list.size() == 0) ? 2'd2 : 2'd0;
       foreach (list[i]) begin
         e = list[i];
@@ -709,6 +721,9 @@
               end
             end
           end
+
+          // field value f gives a span of f - 1 over the group minimum
+          if (v.mcs_span != 0 && int'(e.mcs) > group_min + int'(v.mcs_span) - 1) accept = 0;
         end
         if (accept) begin
           rate_word = view_rate(v, rate_index(mode ? 3'd7 : e.ru_class, e.mcs, dir), known);
@@ -723,6 +738,7 @@
           end else begin
             mask[e.sound_index] = 1;
             streams += e.nss_m1 + 1;
+            if (int'(e.mcs) < group_min) group_min = e.mcs;
           end
         end
       end
@@ -760,7 +776,7 @@
       known = 1;
       case (address)
         12'h000: return {31'd0, scan_enable};
-        12'h008: return {24'd0, threshold};
+        12'h008: return {16'd0, mcs_span, 4'd0, threshold};
         12'h00C: return {16'd0, duration[0]};
         12'h010: return {16'd0, duration[1]};
         12'h014: return {23'd0, station_number};
@@ -785,7 +801,10 @@
     function void register_write(bit [11:0] address, bit [31:0] data);
       case (address)
         12'h000: scan_enable = data[0];
-        12'h008: threshold = data[7:0];
+        12'h008: begin
+          threshold = data[7:0];
+          mcs_span = data[15:12];
+        end
         12'h00C: duration[0] = data[15:0];
         12'h010: duration[1] = data[15:0];
         12'h014: station_number = data[8:0];
--- a/tb/mu_sched_tb.sv
+++ b/tb/mu_sched_tb.sv
@@ -2233,9 +2233,9 @@
 
     // fields and widths
     ahb_write(REG_PACK_CFG, 32'hFFFF_FFFF);
-    ahb_check(REG_PACK_CFG, 32'h0000_00FF, "all ones");
+    ahb_check_model(REG_PACK_CFG);
     ahb_write(REG_PACK_CFG, 32'h0000_F000);
-    ahb_check(REG_PACK_CFG, 32'h0000_0000, "span field");
+    ahb_check_model(REG_PACK_CFG);
     ahb_write(REG_PACK_CFG, 32'h0000_0040);
     ahb_write(REG_DURATION_DL, 32'hFFFF_FFFF);
     ahb_check(REG_DURATION_DL, 32'h0000_FFFF, "all ones");
@@ -2398,6 +2398,199 @@
     ahb_check_model(REG_ROUND_COUNT);
   endtask
 
+  // MCS spread
+  localparam int UNSOUNDED = 16;
+  localparam int EIGHT_STREAMS = 32;
+  localparam int SPREAD_DL = 400;
+  localparam int SPREAD_UL = 450;
+  localparam int SPREAD_RANDOM = 300;
+
+  bit spread_listed[int];
+
+  // Each code is an MCS, plus UNSOUNDED for an invalid tag or EIGHT_STREAMS for nss_m1 = 7.
+  // Stations rank in list order and take sounding indices 0 to 39, whose scores are 0.
+  function automatic bit [127:0] spread_word(int code, int rank, bit dir);
+    return simple_word(4, 200000 - 1000 * rank, dir ? 0 : 6, dir ? 6 : 0, code % 16, (code & EIGHT_STREAMS) ? 7 : 0,
+                       rank, !(code & UNSOUNDED), model.active_set, 0, 1);
+  endfunction
+
+  // stations of the previous lists that are not written again leave the lists
+  task automatic spread_write(int stations[$], bit [127:0] words[$]);
+    bit written[int];
+    foreach (stations[i]) written[stations[i]] = 1;
+    foreach (spread_listed[s]) begin
+      if (!written.exists(s)) begin
+        stations.push_back(s);
+        words.push_back(0);
+      end
+    end
+    spread_listed = written;
+    write_stations(stations, words);
+    run_scan();
+  endtask
+
+  task automatic spread_lists(int downlink[$], int uplink[$]);
+    int stations[$];
+    bit [127:0] words[$];
+    foreach (downlink[i]) begin
+      stations.push_back(SPREAD_DL + i);
+      words.push_back(spread_word(downlink[i], i, 0));
+    end
+    foreach (uplink[i]) begin
+      stations.push_back(SPREAD_UL + i);
+      words.push_back(spread_word(uplink[i], i, 1));
+    end
+    spread_write(stations, words);
+  endtask
+
+  function automatic void check_group(round_record r, int first, int ranks[$], string what);
+    string seen;
+    string expected;
+    seen = "";
+    expected = "";
+    for (int i = 0; i + 1 < r.received.size(); i++) seen = {seen, $sformatf(" %0d", int'(r.received[i][56:48]) - first)};
+    foreach (ranks[i]) expected = {expected, $sformatf(" %0d", ranks[i])};
+    if (seen != expected) fail($sformatf("%s: ranks%s accepted, expected%s", what, seen, expected));
+  endfunction
+
+  // MU-MIMO round checked against the model and against the ranks given
+  task automatic spread_round(bit dir, int ranks[$], string what);
+    round_record r;
+    request_queue.push_back(make_request(dir, 1, 6'($urandom)));
+    while (request_queue.size() != 0) @(negedge clk_core);
+    r = rounds[rounds.size() - 1];
+    wait_rounds();
+    check_group(r, dir ? SPREAD_UL : SPREAD_DL, ranks, what);
+  endtask
+
+  task automatic spread_random_population();
+    int stations[$];
+    bit [127:0] words[$];
+    int pick;
+    for (int i = 0; i < 2 * LIST_DEPTH; i++) begin
+      pick = $urandom % 10;
+      stations.push_back(SPREAD_RANDOM + i);
+      words.push_back(simple_word(1 + $urandom % 8, random_debt(300000), (i % 3 != 1) ? 1 + $urandom % 300 : 0, (i % 3 != 0) ? 1 + $urandom % 300 : 0,
+                                  $urandom % 16, (pick < 6) ? 0 : $urandom % 3, 40 + $urandom % 24, pick != 9, model.active_set, $urandom % 3, 1));
+    end
+    spread_write(stations, words);
+  endtask
+
+  task automatic test_mcs_spread();
+    int boundary_dl[$] = '{7, 7, 8, UNSOUNDED + 2, 7, 5, 7, EIGHT_STREAMS + 3, 5, 6, 4, 3, 9, 15, 2, 2};
+    int boundary_ul[$] = '{15, 15, 14, 0, 15, 14, 1, 13};
+    int late_ranks[$] = '{0, 1, 5, 10, 15, 20, 25, 30};
+    int late_mcs[$] = '{4, 9, 8, 6, 7, 8, 5, 10};
+    int late_dl[$];
+    int fields[$];
+    round_record r;
+    bit [31:0] pack_cfg;
+    longint write_cycle;
+    int idle_write_cycles;
+    start_up();
+
+    // field reset value, then every value written and read back with the packer idle
+    ahb_check(REG_PACK_CFG, 32'h40, "reset");
+    for (int f = 0; f < 16; f++) begin
+      pack_cfg = {16'hA5C3, 4'(f), 4'hF, 8'(17 * f)};
+      ahb_write(REG_PACK_CFG, pack_cfg);
+      ahb_check(REG_PACK_CFG, {16'd0, 4'(f), 4'd0, 8'(17 * f)}, "field write");
+    end
+    write_cycle = cycle;
+    ahb_write(REG_PACK_CFG, 32'h40);
+    idle_write_cycles = int'(cycle - write_cycle);
+    init_stations();
+    init_rates(14);
+    set_duration(0, 300);
+    set_duration(1, 700);
+
+    // zero scores between indices 0 to 39, random from 40 on, the same in both sets
+    random_scores(0, 255);
+    for (int row = 0; row < sound_rows; row++)
+      for (int column = 0; column < sound_rows; column++)
+        if (row < 40 || column < 40) next_scores[row][column] = 0;
+    sounding();
+    sounding();
+
+    // span 0 (field 1), span 14 (field 15) and span 1 (field 2); the minimum starts at 15 in every round
+    spread_lists(boundary_dl, boundary_ul);
+    ahb_write(REG_PACK_CFG, 32'h1040);
+    spread_round(0, '{0, 1, 4, 5, 8, 10, 11, 14}, "field 1 downlink");
+    spread_round(1, '{0, 1, 2, 3}, "field 1 uplink");
+    spread_round(0, '{0, 1, 4, 5, 8, 10, 11, 14}, "field 1 downlink again");
+    round(0, 0);
+    round(1, 0);
+    ahb_write(REG_PACK_CFG, 32'hF040);
+    spread_round(1, '{0, 1, 2, 3, 5, 6, 7}, "field 15 uplink");
+    spread_round(0, '{0, 1, 2, 4, 5, 6, 8, 9}, "field 15 downlink");
+    spread_round(1, '{0, 1, 2, 3, 5, 6, 7}, "field 15 uplink again");
+    ahb_write(REG_PACK_CFG, 32'h2040);
+    spread_round(0, '{0, 1, 2, 4, 5, 8, 9, 10}, "field 2 downlink");
+    spread_round(1, '{0, 1, 2, 3, 6}, "field 2 uplink");
+
+    // a threshold write with 0 in bits 15:12 turns the rule off
+    ahb_write(REG_PACK_CFG, 32'h0040);
+    spread_round(0, '{0, 1, 2, 4, 5, 6, 8, 9}, "field 0 downlink");
+    spread_round(1, '{0, 1, 2, 3, 4, 5, 6, 7}, "field 0 uplink");
+
+    // A PACK_CFG write that reaches the core after decision 1 waits for the window, so the
+    // round keeps the rule off and the next round has span 0. Unsounded entries between the
+    // members keep the group open to the end of the walk, so a change at any decision shows.
+    for (int i = 0; i < LIST_DEPTH; i++) late_dl.push_back(UNSOUNDED + i % 16);
+    foreach (late_ranks[i]) late_dl[late_ranks[i]] = late_mcs[i];
+    spread_lists(late_dl, boundary_ul);
+    request_queue.push_back(make_request(0, 1, 6'($urandom)));
+    while (request_queue.size() != 0) @(negedge clk_core);
+    r = rounds[rounds.size() - 1];
+    while (cycle < r.request_cycle + 3) @(negedge clk_core);
+    write_cycle = cycle;
+    if (write_cycle + idle_write_cycles >= r.request_cycle + LIST_DEPTH + 1)
+      fail($sformatf("bench: an idle PACK_CFG write takes %0d cycles, too long to land during the round", idle_write_cycles));
+    ahb_ops.delete();
+    ahb_push(1, REG_PACK_CFG, 32'h1040);
+    ahb_push(0, REG_PACK_CFG, 0);
+    ahb_run();
+    foreach (ahb_ops[i]) if (ahb_ops[i].error) fail("PACK_CFG access during a round got ERROR");
+    wait_rounds();
+    if (ahb_ops[0].done_cycle <= r.request_cycle + LIST_DEPTH + 1) fail("PACK_CFG write ended before the round's status was formed");
+    if (ahb_ops[1].rdata != 32'h1040) fail($sformatf("PACK_CFG reads %08h after a write during a round", ahb_ops[1].rdata));
+    check_group(r, SPREAD_DL, late_ranks, "round behind a span write");
+    spread_round(0, '{0}, "round after a span write");
+
+    // field 3 written with the packer idle
+    ahb_write(REG_PACK_CFG, 32'h3080);
+    ahb_check(REG_PACK_CFG, 32'h3080, "idle write");
+    spread_round(0, '{0, 10, 25}, "field 3 after an idle write");
+    round(0, 0);
+
+    // every field value over random lists, scores and thresholds
+    for (int f = 0; f < 16; f++) fields.push_back(f);
+    fields.shuffle();
+    foreach (fields[i]) begin
+      if (i % 4 == 0) spread_random_population();
+      ahb_write(REG_PACK_CFG, {16'd0, 4'(fields[i]), 4'd0, 8'(32 + $urandom % 192)});
+      rounds_all();
+    end
+
+    // core reset in mid-round with the rule on, and a request in the first cycle after it
+    spread_lists(late_dl, boundary_ul);
+    ahb_write(REG_PACK_CFG, 32'h3040);
+    request_queue.push_back(make_request(0, 1, 6'($urandom)));
+    while (request_queue.size() != 0) @(negedge clk_core);
+    wait_core(12);
+    @(posedge clk_core);
+    #0.1;
+    core_reset(4 * core_period_ns);
+    request_queue.push_back(make_request(0, 1, 6'($urandom)));
+    first_access_after_core_reset();
+    wait_rounds();
+    ahb_check(REG_PACK_CFG, 32'h40, "after core reset");
+    run_scan();
+    spread_round(0, late_ranks, "first lists after core reset");
+    ahb_write(REG_PACK_CFG, 32'h1040);
+    spread_round(0, '{0}, "field 1 after core reset");
+  endtask
+
   // workload traffic
   bit traffic_on = 0;
   int retag_base = 0;
@@ -2542,6 +2735,7 @@
       "reset_ahb": test_reset_ahb();
       "backpressure": test_backpressure();
       "registers": test_registers();
+      "mcs_spread": test_mcs_spread();
       "workload": test_workload();
       default: fail($sformatf("unknown test %s", name));
     endcase
--- a/design.json
+++ b/design.json
@@ -52,7 +52,7 @@
       "sync": true
     }
   ],
-  "bench": {"top": "mu_sched_tb", "files": ["model/mu_sched_model.sv", "tb/mu_sched_tb_pkg.sv", "tb/mu_sched_tb.sv"], "inc": [], "seconds": 40, "timescale": "1ns/1ps", "plusargs": ["+test=workload", "+test=ofdma_full", "+test=mu_mimo", "+test=config_race", "+test=budget,scores", "+test=fairness,share_balance,share_weights", "+test=scan_lists,scan_contention", "+test=reset_core,reset_ahb", "+test=reset_core,reset_ahb +ahb_period_ns=1.0", "+test=reset_core,reset_ahb +ahb_period_ns=10", "+test=backpressure", "+test=registers"]},
+  "bench": {"top": "mu_sched_tb", "files": ["model/mu_sched_model.sv", "tb/mu_sched_tb_pkg.sv", "tb/mu_sched_tb.sv"], "inc": [], "seconds": 40, "timescale": "1ns/1ps", "plusargs": ["+test=workload", "+test=ofdma_full", "+test=mu_mimo", "+test=config_race", "+test=budget,scores", "+test=fairness,share_balance,share_weights", "+test=scan_lists,scan_contention", "+test=reset_core,reset_ahb", "+test=reset_core,reset_ahb +ahb_period_ns=1.0", "+test=reset_core,reset_ahb +ahb_period_ns=10", "+test=backpressure", "+test=registers,mcs_spread"]},
   "spec": "doc/spec.rst",
   "model": "model/mu_sched_model.sv",
   "macros": [
