diff --git a/rtl/dre_cfg_sync.sv b/rtl/dre_cfg_sync.sv
index 8c62d9f..bd27388 100644
--- a/rtl/dre_cfg_sync.sv
+++ b/rtl/dre_cfg_sync.sv
@@ -10,7 +10,7 @@ module dre_cfg_sync (
 
     input  logic        hresetn,
     input  logic [1:0]  frame_start,
-    input  logic [84:0] snapshot,
+    input  logic [92:0] snapshot,
     input  logic        acknowledge,
     input  logic        copy_pending,
     output logic        request,
@@ -25,6 +25,7 @@ module dre_cfg_sync (
     output logic [6:0]  cfg_slope_min,
     output logic [6:0]  cfg_slope_max,
     output logic [1:0]  cfg_filter_shift,
+    output logic [7:0]  cfg_cut_threshold,
     output logic [15:0] cfg_weight_min,
     output logic [10:0] cfg_frame_lines,
 
@@ -35,7 +36,8 @@ module dre_cfg_sync (
 );
 
     // Reset configuration, in the order of the snapshot bus
-    localparam logic [84:0] CONFIG_RESET = {11'd1080,
+    localparam logic [92:0] CONFIG_RESET = {8'd0,
+                                            11'd1080,
                                             16'd16,
                                             2'd2,
                                             7'd64,
@@ -61,8 +63,8 @@ module dre_cfg_sync (
 
     copy_state_t copy_state;
     logic [1:0]  check_count;
-    logic [84:0] staging;
-    logic [84:0] config_q;
+    logic [92:0] staging;
+    logic [92:0] config_q;
     logic        acknowledge_synced;
     logic        pending_synced;
     logic        copy_now;
@@ -262,6 +264,7 @@ module dre_cfg_sync (
     assign cfg_filter_shift    = config_q[57:56];
     assign cfg_weight_min      = config_q[73:58];
     assign cfg_frame_lines     = config_q[84:74];
+    assign cfg_cut_threshold   = config_q[92:85];
 
     //--------------------------------------------------------------------------
     // Outcome of the last solve
diff --git a/rtl/dre_regs.sv b/rtl/dre_regs.sv
index ed0d3a0..41905e8 100644
--- a/rtl/dre_regs.sv
+++ b/rtl/dre_regs.sv
@@ -27,11 +27,12 @@ module dre_regs (
     input  logic        request,
     output logic        acknowledge,
     output logic        copy_pending,
-    output logic [84:0] snapshot,
+    output logic [92:0] snapshot,
     output logic        bist_start_toggle,
     input  logic [5:0]  event_toggle,
     input  logic        last_skipped,
     input  logic        last_late,
+    input  logic        last_cut,
     input  logic        bist_running,
     input  logic        bist_done,
     input  logic        bist_fail,
@@ -68,6 +69,7 @@ module dre_regs (
     localparam logic [1:0]  RESET_FILTER      = 2'd2;
     localparam logic [15:0] RESET_WEIGHT_MIN  = 16'd16;
     localparam logic [10:0] RESET_FRAME_LINES = 11'd1080;
+    localparam logic [7:0]  RESET_CUT_THR     = 8'd0;
 
     // Event bits from the pixel domain
     localparam int EVENT_SOLVE_DONE    = 0;
@@ -90,6 +92,7 @@ module dre_regs (
     logic        solve_enable;
     logic [7:0]  comfort_min;
     logic [7:0]  comfort_max;
+    logic [7:0]  cut_threshold;
     logic [7:0]  percentile_low;
     logic [8:0]  percentile_high;
     logic [7:0]  range_min;
@@ -110,6 +113,7 @@ module dre_regs (
     logic        solve_enable_next;
     logic [7:0]  comfort_min_next;
     logic [7:0]  comfort_max_next;
+    logic [7:0]  cut_threshold_next;
     logic [7:0]  percentile_low_next;
     logic [8:0]  percentile_high_next;
     logic [7:0]  range_min_next;
@@ -128,7 +132,7 @@ module dre_regs (
     logic        delivering_next;
     logic        acknowledge_next;
     logic        pending_next;
-    logic [84:0] config_next;
+    logic [92:0] config_next;
 
     logic        write_ctrl;
     logic        write_irq_status;
@@ -148,6 +152,7 @@ module dre_regs (
     logic [5:0]  event_fire;
     logic        skipped_synced;
     logic        late_synced;
+    logic        cut_synced;
     logic        running_synced;
     logic        done_synced;
     logic        fail_synced;
@@ -200,6 +205,7 @@ module dre_regs (
         solve_enable_next    = solve_enable;
         comfort_min_next     = comfort_min;
         comfort_max_next     = comfort_max;
+        cut_threshold_next   = cut_threshold;
         percentile_low_next  = percentile_low;
         percentile_high_next = percentile_high;
         range_min_next       = range_min;
@@ -221,6 +227,7 @@ module dre_regs (
                 WORD_COMFORT: begin
                     comfort_min_next = ahb_hwdata[7:0];
                     comfort_max_next = ahb_hwdata[15:8];
+                    cut_threshold_next = ahb_hwdata[23:16];
                 end
                 WORD_PERCENTILE: begin
                     percentile_low_next  = ahb_hwdata[7:0];
@@ -253,7 +260,8 @@ module dre_regs (
     // snapshot is announced to the pixel side until the acknowledge of the copy
     // that carries it, and reads as pending until that copy's request falls.
 
-    assign config_next = {frame_lines_next,
+    assign config_next = {cut_threshold_next,
+                          frame_lines_next,
                           weight_min_next,
                           filter_shift_next,
                           slope_max_next,
@@ -308,6 +316,13 @@ module dre_regs (
         .q     (late_synced)
     );
 
+    dre_sync u_cut_sync (
+        .clk   (hclk),
+        .rst_n (hresetn),
+        .d     (last_cut),
+        .q     (cut_synced)
+    );
+
     dre_sync u_running_sync (
         .clk   (hclk),
         .rst_n (hresetn),
@@ -505,11 +520,13 @@ module dre_regs (
 
     always_ff @(posedge comfort_clk or negedge hresetn) begin
         if (!hresetn) begin
-            comfort_min <= RESET_CMIN;
-            comfort_max <= RESET_CMAX;
+            comfort_min   <= RESET_CMIN;
+            comfort_max   <= RESET_CMAX;
+            cut_threshold <= RESET_CUT_THR;
         end else begin
-            comfort_min <= ahb_hwdata[7:0];
-            comfort_max <= ahb_hwdata[15:8];
+            comfort_min   <= ahb_hwdata[7:0];
+            comfort_max   <= ahb_hwdata[15:8];
+            cut_threshold <= ahb_hwdata[23:16];
         end
     end
 
@@ -575,7 +592,8 @@ module dre_regs (
 
     always_ff @(posedge snapshot_clk or negedge hresetn) begin
         if (!hresetn) begin
-            snapshot <= {RESET_FRAME_LINES,
+            snapshot <= {RESET_CUT_THR,
+                         RESET_FRAME_LINES,
                          RESET_WEIGHT_MIN,
                          RESET_FILTER,
                          RESET_SLOPE_MAX,
@@ -618,6 +636,7 @@ module dre_regs (
                 read_value[5] = late_synced;
                 read_value[6] = framing_left_next;
                 read_value[7] = framing_right_next;
+                read_value[8] = cut_synced;
             end
             WORD_IRQ_STATUS: begin
                 read_value[3:0] = irq_status_next;
@@ -628,6 +647,7 @@ module dre_regs (
             WORD_COMFORT: begin
                 read_value[7:0]  = comfort_min_next;
                 read_value[15:8] = comfort_max_next;
+                read_value[23:16] = cut_threshold_next;
             end
             WORD_PERCENTILE: begin
                 read_value[7:0]   = percentile_low_next;
diff --git a/rtl/dre_solver.sv b/rtl/dre_solver.sv
index 85cda95..0ac1db8 100644
--- a/rtl/dre_solver.sv
+++ b/rtl/dre_solver.sv
@@ -17,6 +17,7 @@ module dre_solver (
     input  logic [6:0]  cfg_slope_min,
     input  logic [6:0]  cfg_slope_max,
     input  logic [1:0]  cfg_filter_shift,
+    input  logic [7:0]  cfg_cut_threshold,
     input  logic [15:0] cfg_weight_min,
 
     input  logic        merge_start,
@@ -34,7 +35,8 @@ module dre_solver (
 
     output logic        solve_done,
     output logic        solve_skipped,
-    output logic        solve_late
+    output logic        solve_late,
+    output logic        last_cut
 );
 
     localparam int DEPTH = dre_pkg::WINDOW_DEPTH;
@@ -71,6 +73,19 @@ module dre_solver (
     logic signed [8:0]  comfort_sum;
     logic signed [9:0]  center;
     logic               clip_enable;
+    logic [7:0]         current_low;
+    logic [7:0]         current_high;
+    logic               cut;
+    logic [7:0]         previous_low;
+    logic [7:0]         previous_high;
+    logic               previous_valid;
+    logic               previous_load;
+    logic [9:0]         low_reach;
+    logic [9:0]         high_reach;
+    logic [9:0]         previous_low_reach;
+    logic [9:0]         previous_high_reach;
+    logic               moved;
+    logic [1:0]         filter_shift;
 
     logic [3:0]         count;
     logic [8:0]         remainder;
@@ -147,6 +162,7 @@ module dre_solver (
     logic               g0_clk;
     logic               g2_clk;
     logic               filter_clk;
+    logic               previous_clk;
 
     //--------------------------------------------------------------------------
     // Late start of frame
@@ -375,6 +391,8 @@ module dre_solver (
             pair        <= 9'd0;
             center      <= 10'sd0;
             clip_enable <= 1'b0;
+            current_low  <= 8'd0;
+            current_high <= 8'd0;
         end else begin
             skip <= ~cfg_solve_enable
                   | (merge_total == 42'd0)
@@ -389,14 +407,66 @@ module dre_solver (
             pair        <= {1'b0, merge_bin_low} + {1'b0, merge_bin_high};
             center      <= {comfort_sum, 1'b0};
             clip_enable <= (cfg_slope_min <= cfg_slope_max);
+            current_low  <= merge_bin_low;
+            current_high <= merge_bin_high;
         end
     end
 
+    //--------------------------------------------------------------------------
+    // Scene cut
+    //--------------------------------------------------------------------------
+
+    // Bin codes are offset binary, so they compare as the disparities do.
+    // |a - b| > t is tested as a > b + t or b > a + t, side by side.
+    assign low_reach           = {2'd0, current_low} + {2'd0, cfg_cut_threshold};
+    assign high_reach          = {2'd0, current_high} + {2'd0, cfg_cut_threshold};
+    assign previous_low_reach  = {2'd0, previous_low} + {2'd0, cfg_cut_threshold};
+    assign previous_high_reach = {2'd0, previous_high} + {2'd0, cfg_cut_threshold};
+    assign moved = ({2'd0, current_low} > previous_low_reach)
+                 | ({2'd0, previous_low} > low_reach)
+                 | ({2'd0, current_high} > previous_high_reach)
+                 | ({2'd0, previous_high} > high_reach);
+
+    // The range of the last solve that broadcast, taken as knot 31 is written
+    assign previous_load = ~clear & (state == COMMIT) & last_knot;
+
+    dre_icg u_previous_icg (
+        .clk     (clk),
+        .en      (previous_load | clear | in_reset),
+        .test_en (scan_en),
+        .gclk    (previous_clk)
+    );
+
+    always_ff @(posedge previous_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            previous_low   <= 8'd0;
+            previous_high  <= 8'd0;
+            previous_valid <= 1'b0;
+            last_cut       <= 1'b0;
+        end else if (clear) begin
+            previous_low   <= 8'd0;
+            previous_high  <= 8'd0;
+            previous_valid <= 1'b0;
+            last_cut       <= 1'b0;
+        end else begin
+            previous_low   <= current_low;
+            previous_high  <= current_high;
+            previous_valid <= 1'b1;
+            last_cut       <= cut;
+        end
+    end
+
+    // The cut test compares the registered range a cycle after the skip
+    // test, since the percentile search ahead of it fills that cycle
     always_ff @(posedge range_clk or negedge rst_n) begin
         if (!rst_n) begin
             range <= 8'd0;
+            cut   <= 1'b0;
         end else begin
             range <= (spread > {1'b0, range_floor}) ? spread[7:0] : range_floor;
+            cut   <= (cfg_cut_threshold != 8'd0)
+                   & previous_valid
+                   & moved;
         end
     end
 
@@ -638,7 +708,8 @@ module dre_solver (
     // The state rotates through filter[0] once per pass, so knot i sits in
     // filter[1] in the cycle before its update and in filter[0] during it.
     assign diff_source  = (g4_index == 5'd0) ? filter[0] : filter[1];
-    assign diff_shifted = 15'(diff >>> cfg_filter_shift);
+    assign filter_shift = cut ? 2'd0 : cfg_filter_shift;
+    assign diff_shifted = 15'(diff >>> filter_shift);
     assign filter_sum   = filter[0] + diff_shifted;
 
     dre_icg u_filter_icg (
diff --git a/rtl/dre_top.sv b/rtl/dre_top.sv
index 4082dd2..dc41355 100644
--- a/rtl/dre_top.sv
+++ b/rtl/dre_top.sv
@@ -80,13 +80,14 @@ module dre_top (
     logic             copy_request;
     logic             copy_acknowledge;
     logic             copy_pending;
-    logic [84:0]      config_snapshot;
+    logic [92:0]      config_snapshot;
     logic             hclk_up;
     logic             bist_start_toggle;
     logic [5:0]       event_pulse;
     logic [5:0]       event_toggle;
     logic             last_skipped;
     logic             last_late;
+    logic             last_cut;
 
     logic             cfg_solve_enable;
     logic [7:0]       cfg_comfort_min;
@@ -97,6 +98,7 @@ module dre_top (
     logic [6:0]       cfg_slope_min;
     logic [6:0]       cfg_slope_max;
     logic [1:0]       cfg_filter_shift;
+    logic [7:0]       cfg_cut_threshold;
     logic [15:0]      cfg_weight_min;
     logic [10:0]      cfg_frame_lines;
 
@@ -228,6 +230,7 @@ module dre_top (
         .event_toggle      (event_toggle),
         .last_skipped      (last_skipped),
         .last_late         (last_late),
+        .last_cut          (last_cut),
         .bist_running      (bist_running),
         .bist_done         (mbist_done),
         .bist_fail         (mbist_fail),
@@ -256,6 +259,7 @@ module dre_top (
         .cfg_slope_min       (cfg_slope_min),
         .cfg_slope_max       (cfg_slope_max),
         .cfg_filter_shift    (cfg_filter_shift),
+        .cfg_cut_threshold   (cfg_cut_threshold),
         .cfg_weight_min      (cfg_weight_min),
         .cfg_frame_lines     (cfg_frame_lines),
         .event_pulse         (event_pulse),
@@ -401,6 +405,7 @@ module dre_top (
         .cfg_slope_min    (cfg_slope_min),
         .cfg_slope_max    (cfg_slope_max),
         .cfg_filter_shift (cfg_filter_shift),
+        .cfg_cut_threshold (cfg_cut_threshold),
         .cfg_weight_min   (cfg_weight_min),
         .merge_start      (merge_start),
         .merge_done       (merge_done),
@@ -415,7 +420,8 @@ module dre_top (
         .knot_value       (knot_value),
         .solve_done       (solve_done),
         .solve_skipped    (solve_skipped),
-        .solve_late       (solve_late)
+        .solve_late       (solve_late),
+        .last_cut         (last_cut)
     );
 
     dre_knot_bcast u_knot_bcast (
