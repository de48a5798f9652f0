diff --git a/rtl/dre_dist.sv b/rtl/dre_dist.sv
index 408efa2..12568b9 100644
--- a/rtl/dre_dist.sv
+++ b/rtl/dre_dist.sv
@@ -149,6 +149,7 @@ module dre_dist (
         logic        error_last;
         logic        error_closed;
         logic        position_clk;
+        logic        north_owed;
 
         // A start of frame resets the beat and line counts on its own beat
         assign beat       = in_user[e] ? 10'd0 : count;
@@ -198,6 +199,18 @@ module dre_dist (
             end
         end
 
+        // Stripe 1 takes the start of frame with its first row of the frame,
+        // which is a later line's when line 0 ends before beat 464
+        always_ff @(posedge clk or negedge rst_n) begin
+            if (!rst_n) begin
+                north_owed <= 1'b0;
+            end else if (forward & (beat == 10'd0) & first_line) begin
+                north_owed <= 1'b1;
+            end else if (forward & (beat == STRIPE1_FIRST)) begin
+                north_owed <= 1'b0;
+            end
+        end
+
         always_ff @(posedge clk or negedge rst_n) begin
             if (!rst_n) begin
                 live             <= 1'b0;
@@ -224,7 +237,7 @@ module dre_dist (
                 north_valid[e] <= forward & (beat >= STRIPE1_FIRST);
                 north_sol[e]   <= forward & (beat == STRIPE1_FIRST);
                 north_eol[e]   <= forward & (beat == LAST_BEAT);
-                north_sof[e]   <= forward & (beat == STRIPE1_FIRST) & first_line;
+                north_sof[e]   <= forward & (beat == STRIPE1_FIRST) & north_owed;
                 north_eof[e]   <= forward & (beat == LAST_BEAT) & final_line;
 
                 frame_start[e]   <= in_valid[e] & in_user[e];
diff --git a/rtl/dre_hist.sv b/rtl/dre_hist.sv
index d201e07..d50a959 100644
--- a/rtl/dre_hist.sv
+++ b/rtl/dre_hist.sv
@@ -90,6 +90,7 @@ module dre_hist (
   // in the macro when a new update reads, so their bins are compared here and
   // their sums are forwarded. A match on stage B would also be a read and a
   // write of one address in one cycle, so every matching read is suppressed.
+  logic        discard;
   logic        squash;
   logic        match_a;
   logic        match_b;
@@ -124,7 +125,7 @@ module dre_hist (
   logic [31:0] bin_new;
   logic [8:0]  weight;
 
-  assign squash  = bist_guard | (state != COUNTING) | frame_start;
+  assign squash  = bist_guard | (state != COUNTING) | frame_start | discard;
   assign match_a = a_valid & (bin_in == a_bin);
   assign match_b = b_valid & (bin_in == b_bin);
 
@@ -247,13 +248,15 @@ module dre_hist (
   logic [7:0] fill_bin;
   logic       fill_write;
 
+  // hist_clr without hist_rd drops the histogram from any state
+  assign discard    = hist_clr & ~hist_rd;
   assign fill_write = (state == CLEAR) & ~clear_write & ~bist_guard;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state    <= CLEAR;
       fill_bin <= 8'd0;
-    end else if (bist_guard) begin
+    end else if (bist_guard | discard) begin
       state    <= CLEAR;
       fill_bin <= 8'd0;
     end else begin
diff --git a/rtl/dre_hist_merge.sv b/rtl/dre_hist_merge.sv
index b265ff2..6f4f359 100644
--- a/rtl/dre_hist_merge.sv
+++ b/rtl/dre_hist_merge.sv
@@ -55,6 +55,12 @@ module dre_hist_merge (
     // one, so that a histogram that is being cleared is never read.
     localparam logic [4:0] FRAME_GUARD = 5'd31;
 
+    // Histograms that disagree at a start of frame hold different frames. All
+    // four are dropped this many cycles after the last start of frame of
+    // either eye, once every partition has started that frame and early
+    // enough to be armed for the next.
+    localparam logic [10:0] DISCARD_DELAY = 11'd2047;
+
     typedef enum logic [2:0] {
         IDLE,
         PROBE,
@@ -79,6 +85,11 @@ module dre_hist_merge (
     logic        in_pass;
     logic        misaligned;
     logic        abort;
+    logic        discard_seen;
+    logic        discard_pending;
+    logic [10:0] discard_count;
+    logic        discard;
+    logic        discard_clk;
 
     logic [3:0]  answered;
     logic [3:0]  answered_now;
@@ -186,7 +197,8 @@ module dre_hist_merge (
     assign in_pass    = (state == PASS_TOTAL) | (state == PASS_SEARCH);
     assign misaligned = in_pass & (|valid_q) & ~(&valid_q);
     assign abort      = (state != IDLE) & (frame_seen | misaligned);
-    assign start      = (state == IDLE) & armed & (&done_q) & ~solver_busy & ~clear & ~frame_seen & (guard == 5'd0);
+    assign start      = (state == IDLE) & armed & (&done_q) & ~solver_busy & ~clear & ~frame_seen & (guard == 5'd0)
+                      & ~discard_pending;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -273,6 +285,35 @@ module dre_hist_merge (
         .gclk    (product_clk)
     );
 
+    //--------------------------------------------------------------------------
+    // Discard of disagreeing histograms
+    //--------------------------------------------------------------------------
+
+    assign discard_seen = frame_seen & (|done_q) & ~(&done_q);
+    assign discard      = discard_pending & (discard_count == 11'd0);
+
+    dre_icg u_discard_icg (
+        .clk     (clk),
+        .en      (discard_seen | discard_pending | clear | in_reset),
+        .test_en (scan_en),
+        .gclk    (discard_clk)
+    );
+
+    always_ff @(posedge discard_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            discard_pending <= 1'b0;
+            discard_count   <= 11'd0;
+        end else if (clear) begin
+            discard_pending <= 1'b0;
+        end else if (discard_seen | (discard_pending & frame_seen)) begin
+            discard_pending <= 1'b1;
+            discard_count   <= DISCARD_DELAY;
+        end else begin
+            discard_pending <= ~discard;
+            discard_count   <= discard_count - 11'd1;
+        end
+    end
+
     //--------------------------------------------------------------------------
     // Guard, state and counts
     //--------------------------------------------------------------------------
@@ -392,6 +433,9 @@ module dre_hist_merge (
         end else if (clear | abort) begin
             rd_q  <= 4'd0;
             clr_q <= 4'd0;
+        end else if (discard) begin
+            rd_q  <= 4'd0;
+            clr_q <= 4'hF;
         end else if (start) begin
             rd_q  <= 4'hF;
             clr_q <= 4'd0;
diff --git a/rtl/dre_rowbuf.sv b/rtl/dre_rowbuf.sv
index 13cc644..7bc10be 100644
--- a/rtl/dre_rowbuf.sv
+++ b/rtl/dre_rowbuf.sv
@@ -104,9 +104,18 @@ module dre_rowbuf
   logic [10:0] read_limit;
   logic        write_busy;
   logic        issue;
+  logic        tail_open;
+  logic [4:0]  tail_step;
+  logic [9:0]  tail_x;
+  logic        tail_emit;
 
+  // Flush steps read no macro, so the flush that the next in_sol interrupts
+  // runs on as a tail in the cycles before the new row's first step, which
+  // cannot come before the fourth cycle. What is left then is cut.
+  assign tail_x      = {5'b11111, tail_step};
+  assign tail_emit   = tail_open & ~pixel_ready & ~bist_guard;
   assign pixel_ready = read_open & ~row_start & ~bist_guard & (step <= LAST_PIXEL) & (step[9:1] < landed);
-  assign flush_ready = read_open & ~row_start & ~bist_guard & (step > LAST_PIXEL);
+  assign flush_ready = read_open & ~bist_guard & (step > LAST_PIXEL);
   assign emit        = pixel_ready | flush_ready;
   assign read_limit  = (11'(step) + 11'(pixel_ready) + 11'd5) >> 1;
   assign read_macro  = {write_bank, read_word[0]};
@@ -149,6 +158,22 @@ module dre_rowbuf
     end
   end
 
+  // Tail
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tail_open <= 1'b0;
+      tail_step <= 5'd0;
+    end else if (bist_guard) begin
+      tail_open <= 1'b0;
+    end else if (row_start & flush_ready) begin
+      tail_open <= step != LAST_STEP;
+      tail_step <= step[4:0] + 5'd1;
+    end else if (tail_open) begin
+      tail_open <= ~pixel_ready & (tail_x != LAST_STEP);
+      tail_step <= tail_step + 5'd1;
+    end
+  end
+
   //----------------------------------------------------------------------------
   // Step stream
   //----------------------------------------------------------------------------
@@ -168,17 +193,17 @@ module dre_rowbuf
       step_sof   <= 1'b0;
       step_eof   <= 1'b0;
     end else begin
-      step_valid <= emit;
+      step_valid <= emit | tail_emit;
       step_pixel <= pixel_ready;
       step_first <= emit & (step == 10'd0);
-      step_last  <= emit & (step == LAST_STEP);
+      step_last  <= (emit & (step == LAST_STEP)) | (tail_emit & (tail_x == LAST_STEP));
       step_sof   <= row_sof;
       step_eof   <= row_eof;
     end
   end
 
   always_ff @(posedge clk) begin
-    step_x    <= step;
+    step_x    <= tail_emit ? tail_x : step;
     step_data <= pixel_ready ? pixel : 32'h0;
   end
 
diff --git a/rtl/dre_window.sv b/rtl/dre_window.sv
index 0f456ca..1e83356 100644
--- a/rtl/dre_window.sv
+++ b/rtl/dre_window.sv
@@ -392,10 +392,23 @@ module dre_window
   // Stripe output
   //----------------------------------------------------------------------------
 
+  logic              sof_owed;
+
   assign first_own    = cfg_stripe ? 10'(OVERLAP) : 10'd0;
   assign last_own     = first_own + 10'(OWN_PIXELS - 1);
   assign own_position = fill_active & (fill_position >= first_own) & (fill_position <= last_own);
 
+  // A start of frame whose row ends before the first own position goes out
+  // on the first own position of a later row
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      sof_owed <= 1'b0;
+    else if (own_position & (fill_position == first_own))
+      sof_owed <= 1'b0;
+    else if (fill_first & fill_sof)
+      sof_owed <= 1'b1;
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       out_valid <= 1'b0;
@@ -403,7 +416,7 @@ module dre_window
       out_eol   <= 1'b0;
     end else begin
       out_valid <= own_position;
-      out_sof   <= own_position & fill_sof & (fill_position == first_own);
+      out_sof   <= own_position & (fill_sof | sof_owed) & (fill_position == first_own);
       out_eol   <= own_position & (fill_position == last_own);
     end
   end
