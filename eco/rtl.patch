diff -ruN a/rtl/wpe_ahb_regs.v b/rtl/wpe_ahb_regs.v
--- a/rtl/wpe_ahb_regs.v
+++ b/rtl/wpe_ahb_regs.v
@@ -300,13 +300,22 @@
     // -------------------------------------------------------------------------
 
     wire error_event = compute_active & (errors_value != errors_count);
+    wire error_set;
     reg  error_flag;
 
+    wpe_error_hold u_error_hold (
+        .clk          (clk),
+        .hclk         (hclk),
+        .hresetn      (hresetn),
+        .record_error (record_error),
+        .error_set    (error_set)
+    );
+
     // Set wins over a clear on the same edge
     always @(posedge hclk) begin
         if (!hresetn)
             error_flag <= 1'b0;
-        else if (error_event)
+        else if (error_event | error_set)
             error_flag <= 1'b1;
         else if (write_status & hwdata[0])
             error_flag <= 1'b0;
diff -ruN a/rtl/wpe_error_hold.v b/rtl/wpe_error_hold.v
--- a/rtl/wpe_error_hold.v
+++ b/rtl/wpe_error_hold.v
@@ -0,0 +1,63 @@
+// =============================================================================
+// wpe_error_hold.v
+// Error record flag held across a compute reset
+// =============================================================================
+
+module wpe_error_hold (
+    input  clk,
+    input  hclk,
+    input  hresetn,
+    input  record_error,
+    output error_set
+);
+
+    // -------------------------------------------------------------------------
+    // Held flag, clk side
+    // -------------------------------------------------------------------------
+
+    // core_rst leaves the flag alone. The count of an error record sent at
+    // edge A+1 lives one clk period before core_rst clears it, and hclk can
+    // miss it, so this flag carries the error instead.
+    //
+    // The flag rises only while the acknowledge is low, so it never carries a
+    // pulse shorter than the handshake. An error record sent while the
+    // acknowledge is seen is left to the count.
+    wire acknowledge_seen;
+    reg  held;
+
+    always @(posedge clk) begin
+        if (acknowledge_seen)
+            held <= 1'b0;
+        else if (record_error)
+            held <= 1'b1;
+    end
+
+    // -------------------------------------------------------------------------
+    // Edge of the flag, hclk side
+    // -------------------------------------------------------------------------
+
+    wire seen;
+    reg  acknowledge;
+
+    wpe_sync u_held_sync (
+        .clk (hclk),
+        .d   (held),
+        .q   (seen)
+    );
+
+    // The acknowledge is also the edge detector's delay stage. A fabric reset
+    // holds it high, which clears the flag through the same synchroniser, so
+    // the flag needs no reset of its own and hresetn does not enter clk.
+    always @(posedge hclk) begin
+        acknowledge <= !hresetn | seen;
+    end
+
+    assign error_set = seen & !acknowledge;
+
+    wpe_sync u_acknowledge_sync (
+        .clk (clk),
+        .d   (acknowledge),
+        .q   (acknowledge_seen)
+    );
+
+endmodule
