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
@@ -226,6 +227,7 @@
     .scan_enable(scan_enable),
     .scan_once(scan_once),
     .score_threshold(score_threshold),
+    .mcs_span(mcs_span),
     .duration_dl(duration_dl),
     .duration_ul(duration_ul),
     .sta_cmd_valid(sta_cmd_valid),
@@ -422,6 +424,7 @@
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
