diff -ruN a/rtl/dre_hist.sv b/rtl/dre_hist.sv
--- a/rtl/dre_hist.sv
+++ b/rtl/dre_hist.sv
@@ -6,6 +6,7 @@
 module dre_hist (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        scan_hold,
   input  logic        bist_guard,
   input  logic        cfg_stripe,
@@ -357,8 +358,48 @@
   );
 
   // Register at the macro pins
+  // Release 1.4 and later: port A's output changes only on the edge that
+  // samples a read, so the register loads only on the edge after one, by a
+  // gated clock, and holds its copy of the unchanged output otherwise.
+  // bin_fetch marks the edge after a read, in function or BIST.
+  logic port_a_read;
+  logic bin_fetch;
+  logic bin_clk;
+
+  assign port_a_read = sram_bist_en ? sram_bist_read : port_a_enable;
+
+  // Without a reset, so that a reset in the cycle after a read still lets
+  // the register take that read's data
   always_ff @(posedge clk) begin
+    bin_fetch <= port_a_read;
+  end
+
+  dre_icg u_bin_icg (
+    .clk     (clk),
+    .en      (bin_fetch),
+    .test_en (scan_en),
+    .gclk    (bin_clk)
+  );
+
+  always_ff @(posedge bin_clk) begin
     bin_word <= bin_read;
   end
 
+  // Assertion state alone: a copy stands once the macro has seen a read
+  // since power-up, and the read mark should then have loaded it. Before
+  // that the register and the macro's output both hold their power-up
+  // values, which need not agree and are not used. No reset clears it,
+  // since a reset changes neither the macro's output nor the copy.
+  logic bin_taken = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (port_a_read) begin
+      bin_taken <= 1'b1;
+    end
+  end
+
+  // The held copy stands in for the macro's output: no read since it was
+  // taken, so the output still equals it
+  a_bin_held : assert property (@(posedge clk) bin_taken && !bin_fetch |-> (bin_word === bin_read));
+
 endmodule
diff -ruN a/rtl/dre_rowbuf.sv b/rtl/dre_rowbuf.sv
--- a/rtl/dre_rowbuf.sv
+++ b/rtl/dre_rowbuf.sv
@@ -8,6 +8,7 @@
 (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic             scan_hold,
   input  logic             bist_guard,
 
@@ -216,9 +217,21 @@
         macro_addr[m] <= read_word[8:1];
       end
     end
-    if (write_take) begin
-      macro_din <= in_data;
-    end
+  end
+
+  // Release 1.4 and later: the write data register takes a gated clock that
+  // runs only in the cycles that take a beat
+  logic din_clk;
+
+  dre_icg u_din_icg (
+    .clk     (clk),
+    .en      (write_take),
+    .test_en (scan_en),
+    .gclk    (din_clk)
+  );
+
+  always_ff @(posedge din_clk) begin
+    macro_din <= in_data;
   end
 
   // Enables held off in scan shift and around the BIST select
@@ -293,8 +306,55 @@
   );
 
   // Register at the macro pins
+  // Release 1.4 and later: a macro's output changes only on the edge that
+  // samples a read, so the register of each macro loads only on the edge
+  // after one, by a gated clock. In the other cycles it holds the copy that
+  // it took of the unchanged output. row_read marks the edge after a read,
+  // in function or BIST, as the macro sees its pins.
+  logic [3:0] macro_read;
+  logic [3:0] row_read;
+  logic [3:0] row_clk;
+
+  for (genvar m = 0; m < 4; m++) begin : g_row
+    assign macro_read[m] = sram_bist_en ? (sram_bist_access & sram_bist_read) : (macro_enable[m] & macro_ren[m]);
+
+    dre_icg u_icg (
+      .clk     (clk),
+      .en      (row_read[m]),
+      .test_en (scan_en),
+      .gclk    (row_clk[m])
+    );
+
+    logic [63:0] held;
+
+    always_ff @(posedge row_clk[m]) begin
+      held <= macro_dout[m];
+    end
+
+    assign row_word[m] = held;
+
+    // Assertion state alone: a copy stands once the macro has seen a read
+    // since power-up, and the read mark should then have loaded it. Before
+    // that the register and the macro's output both hold their power-up
+    // values, which need not agree and are not used. No reset clears it,
+    // since a reset changes neither the macro's output nor the copy.
+    logic taken = 1'b0;
+
+    always_ff @(posedge clk) begin
+      if (macro_read[m]) begin
+        taken <= 1'b1;
+      end
+    end
+
+    // The held copy stands in for the macro's output: no read since it was
+    // taken, so the output still equals it
+    a_row_held : assert property (@(posedge clk) taken && !row_read[m] |-> (held === macro_dout[m]));
+  end
+
+  // Without a reset, so that a reset in the cycle after a read still lets
+  // the register take that read's data
   always_ff @(posedge clk) begin
-    row_word <= macro_dout;
+    row_read <= macro_read;
   end
 
 endmodule
diff -ruN a/rtl/dre_stripe.sv b/rtl/dre_stripe.sv
--- a/rtl/dre_stripe.sv
+++ b/rtl/dre_stripe.sv
@@ -113,8 +113,23 @@
     end
   end
 
+  // Release 1.4 and later: the pixel data register takes a gated clock that
+  // runs only in the cycles that bring a beat. The row buffer reads it only
+  // behind in_valid_q.
+  logic in_data_clk;
+
+  dre_icg u_in_icg (
+    .clk     (clk),
+    .en      (in_valid),
+    .test_en (scan_en),
+    .gclk    (in_data_clk)
+  );
+
+  always_ff @(posedge in_data_clk) begin
+    in_data_q <= in_data;
+  end
+
   always_ff @(posedge clk) begin
-    in_data_q   <= in_data;
     hist_addr_q <= hist_addr;
     knot_addr_q <= knot_addr;
     knot_data_q <= knot_data;
@@ -163,6 +178,7 @@
   dre_rowbuf u_rowbuf (
     .clk              (clk),
     .rst_n            (rst_n),
+    .scan_en          (scan_en),
     .scan_hold        (scan_hold),
     .bist_guard       (bist_guard),
     .in_data          (in_data_q),
@@ -203,6 +219,7 @@
   dre_hist u_hist (
     .clk             (clk),
     .rst_n           (rst_n),
+    .scan_en         (scan_en),
     .scan_hold       (scan_hold),
     .bist_guard      (bist_guard),
     .cfg_stripe      (cfg_stripe_q),
diff -ruN a/rtl/dre_window.sv b/rtl/dre_window.sv
--- a/rtl/dre_window.sv
+++ b/rtl/dre_window.sv
@@ -98,7 +98,6 @@
   logic             write_sof;
   logic [9:0]       write_x;
   index_t           write_entry;
-  logic [23:0]      write_rgb;
   logic [7:0]       write_disp;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -117,10 +116,43 @@
     write_sof   <= win_sof;
     write_x     <= win_x;
     write_entry <= step_emit_entry;
-    write_rgb   <= win_rgb;
     write_disp  <= win_disp;
   end
 
+  // Write data banks
+  // Release 1.4 and later: the entries' data inputs are split into BANKS
+  // groups of entries, each with a copy of the step's pixel that loads only
+  // when the step targets an entry of its group. An entry's data inputs then
+  // change only when its own group is written. Bank b holds the pixel of the
+  // step that write_hot marks, for every entry of its group that it marks.
+  localparam int BANKS      = 4;
+  localparam int BANK_SIZE  = DEPTH / BANKS;
+
+  logic [BANKS-1:0] bank_load;
+  logic [BANKS-1:0] bank_clk;
+  logic [23:0]      bank_rgb  [BANKS];
+  logic [7:0]       bank_disp [BANKS];
+
+  for (genvar b = 0; b < BANKS; b++) begin : g_bank
+    assign bank_load[b] = |target_hot[b*BANK_SIZE +: BANK_SIZE];
+
+    dre_icg u_icg (
+      .clk     (clk),
+      .en      (bank_load[b]),
+      .test_en (scan_en),
+      .gclk    (bank_clk[b])
+    );
+
+    logic [23:0] rgb;
+    logic [7:0]  disp;
+    always_ff @(posedge bank_clk[b]) begin
+      rgb  <= win_rgb;
+      disp <= win_disp;
+    end
+    assign bank_rgb[b]  = rgb;
+    assign bank_disp[b] = disp;
+  end
+
   //----------------------------------------------------------------------------
   // Compare and write
   //----------------------------------------------------------------------------
@@ -170,12 +202,16 @@
     logic [7:0]  disp;
 
     always_ff @(posedge entry_clk[k]) begin
-      rgb  <= write_rgb;
-      disp <= write_disp;
+      rgb  <= bank_rgb[k / BANK_SIZE];
+      disp <= bank_disp[k / BANK_SIZE];
     end
 
     assign entry_rgb[k]  = rgb;
     assign entry_disp[k] = disp;
+
+    // An entry written takes its bank's copy of the step's pixel, whose
+    // disparity is the one that the write compared
+    a_bank_copy : assert property (@(posedge clk) entry_write[k] |-> (bank_disp[k / BANK_SIZE] === write_disp));
   end
 
   //----------------------------------------------------------------------------
