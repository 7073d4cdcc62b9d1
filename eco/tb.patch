diff -ruN a/tb/wpe_tb.sv b/tb/wpe_tb.sv
--- a/tb/wpe_tb.sv	2026-12-22 21:51:19.375765551 +0000
+++ b/tb/wpe_tb.sv	2026-12-22 22:22:42.475005299 +0000
@@ -44,6 +44,7 @@
   localparam int          READY_HIGH        = 0;
   localparam int          READY_RANDOM      = 1;
   localparam int          READY_LOW         = 2;
+  localparam int          READY_ONCE        = 3;
 
   // ===========================================================================
   // Design under test
@@ -135,6 +136,10 @@
   always @(posedge clk)  cycle <= cycle + 1;
   always @(posedge hclk) hclk_edges <= hclk_edges + 1;
 
+  realtime hclk_rise_time;
+
+  always @(posedge hclk) hclk_rise_time = $realtime;
+
   // ===========================================================================
   // Verdict
   // ===========================================================================
@@ -581,6 +586,10 @@
     case (ready_mode)
       READY_HIGH: rec_ready = 1'b1;
       READY_LOW:  rec_ready = 1'b0;
+      READY_ONCE: begin
+        rec_ready  = 1'b1;
+        ready_mode = READY_LOW;
+      end
       default:    rec_ready = !sink_drop();
     endcase
     if (!rec_ready)
@@ -1479,6 +1488,156 @@
     $display("registers: all accesses checked");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // error_reset
+  // ---------------------------------------------------------------------------
+
+  // Records 8 and 9 of the malformed case come from whole region-references
+  // with wrong planes, so both carry the error flag. Each ends on a boundary,
+  // where ingest idles without stalling and the record can wait for rec_ready.
+  // Record 9 is ready about 450 cycles after its first beat is offered.
+  localparam int  ERROR_BEAT        = 546;
+  localparam int  ERROR_RECORD      = 9;
+  localparam int  TWO_ERRORS_BEAT   = 450;
+  localparam int  TWO_ERRORS_RECORD = 8;
+  localparam int  RECORD_WAIT       = 600;
+  localparam int  ERROR_RESET_LOW   = 30;
+  localparam int  PHASES            = 25;
+  localparam real PHASE_FIRST       = 0.03;
+  localparam real PHASE_STEP        = 0.08;
+
+  int phases_without_edge;
+
+  // Time from edge A+2 to the next rising edge of hclk, for a compute reset
+  // that follows after the given number of ticks.
+  function automatic real phase_after_a2(int ticks);
+    real period_ns;
+    real edge_a2;
+    real offset;
+    period_ns = 2.0 * clk_half_ns;
+    edge_a2   = $realtime - 0.05 + ticks * period_ns + clk_half_ns + 2.0 * period_ns;
+    offset    = edge_a2 - hclk_rise_time;
+    while (offset >= 2.0)
+      offset = offset - 2.0;
+    return 2.0 - offset;
+  endfunction
+
+  task automatic align_phase(int ticks, real target, output real phase);
+    for (int i = 0; i < 100; i++) begin
+      phase = phase_after_a2(ticks);
+      if (phase > target - 0.021 && phase < target + 0.021)
+        return;
+      tick();
+    end
+    fail_stop($sformatf("bench error: no clk edge found with hclk %0.2f ns after edge A+2", target));
+  endtask
+
+  task automatic status_expect(bit expected, string when);
+    logic [31:0] value;
+    ahb_read(ADDR_STATUS, value);
+    if (value[0] !== expected)
+      fail($sformatf("STATUS.ERROR reads %0d %s, expected %0d", value[0], when, expected));
+  endtask
+
+  // The record waits with rec_ready low, and one cycle of rec_ready sends it
+  // at edge A+offset of a compute reset whose edge A+2 lies the given time
+  // before a rising edge of hclk.
+  task automatic error_before_reset(int offset, real target);
+    real   phase;
+    string where;
+    wait_quiet(RECORD_WAIT);
+    align_phase(2 - offset, target, phase);
+    ready_mode = READY_ONCE;
+    repeat (2 - offset) tick();
+    compute_reset(ERROR_RESET_LOW);
+    where = $sformatf("edge A%s%0d, next hclk edge %0.2f ns after A+2", offset < 0 ? "-" : "+",
+                      offset < 0 ? -offset : offset, phase);
+    if (phase > 2.0 * clk_half_ns)
+      phases_without_edge++;
+    if (received != 1 || last_record_cycle - compute_fall_cycle != offset)
+      fail_stop($sformatf("bench error: the error record was not sent at %s", where));
+
+    wait_ports_open();
+    status_expect(1'b1, {"after an error record at ", where});
+    ahb_write(ADDR_STATUS, 32'h0000_0001);
+    status_expect(1'b0, {"after a write of 1 that follows an error record at ", where});
+
+    expect_records(EXPECT_MAIN, ERROR_RECORD, 1);
+    stream(ERROR_BEAT, ERROR_BEAT + BEATS_PER_RR);
+  endtask
+
+  // Two error records leave ERRORS at 2, Gray 0011, so the compute reset
+  // clears two bits at once.
+  task automatic two_errors();
+    expect_records(EXPECT_MAIN, TWO_ERRORS_RECORD, 2);
+    ready_mode = READY_HIGH;
+    stream(TWO_ERRORS_BEAT, ERROR_BEAT + BEATS_PER_RR);
+    wait_records(2);
+    check_counters_settled();
+  endtask
+
+  task automatic run_error_reset();
+    real phase;
+    load_case("malformed", 1'b0);
+    watchdog_cycles = 250000;
+    if (!record_mem[TWO_ERRORS_RECORD][14] || !record_mem[ERROR_RECORD][14])
+      fail_stop("case malformed: records 8 and 9 must carry the error flag");
+    start_up(1'b1);
+
+    // error record sent at each edge from A-6 to A+1, A+1 first
+    $display("error_reset: one error record from edge A-6 to A+1, %0d phases of hclk each", PHASES);
+    phases_without_edge = 0;
+    ready_mode = READY_LOW;
+    expect_records(EXPECT_MAIN, ERROR_RECORD, 1);
+    stream(ERROR_BEAT, ERROR_BEAT + BEATS_PER_RR);
+    for (int offset = 1; offset >= -6; offset--)
+      for (int k = 0; k < PHASES; k++)
+        error_before_reset(offset, PHASE_FIRST + PHASE_STEP * k);
+    wait_quiet(RECORD_WAIT);
+    ready_mode = READY_HIGH;
+    finish_phase("last error record");
+    $display("error_reset: %0d resets, %0d of them with no hclk edge between A+2 and A+3",
+             8 * PHASES, phases_without_edge);
+
+    // compute reset with no record in flight, ERROR clear and ERRORS at 2
+    $display("error_reset: compute reset with STATUS.ERROR 0 and ERRORS 2");
+    for (int k = 0; k < PHASES; k++) begin
+      two_errors();
+      ahb_write(ADDR_STATUS, 32'h0000_0001);
+      status_expect(1'b0, "after a write of 1");
+      align_phase(0, PHASE_FIRST + PHASE_STEP * k, phase);
+      compute_reset(ERROR_RESET_LOW);
+      wait_ports_open();
+      repeat (8) @(negedge hclk);
+      status_expect(1'b0, $sformatf("after a compute reset with no error record in flight, hclk %0.2f ns after A+2", phase));
+    end
+
+    // compute reset with no record in flight, ERROR set
+    $display("error_reset: compute reset with STATUS.ERROR 1");
+    two_errors();
+    tick();
+    compute_reset(ERROR_RESET_LOW);
+    wait_ports_open();
+    repeat (8) @(negedge hclk);
+    status_expect(1'b1, "after a compute reset with no error record in flight");
+    ahb_write(ADDR_STATUS, 32'h0000_0001);
+    status_expect(1'b0, "after a write of 1");
+
+    // fabric reset clears it, and the next error record sets it again
+    $display("error_reset: fabric reset with STATUS.ERROR 1");
+    two_errors();
+    ahb_queue(1'b0, ADDR_STATUS, 32'd0);
+    fabric_reset(3);
+    if (op_rdata[0][0])
+      fail("STATUS.ERROR set in the first cycle after a fabric reset");
+    repeat (16) @(negedge hclk);
+    status_expect(1'b0, "after a fabric reset");
+    expect_records(EXPECT_MAIN, ERROR_RECORD, 1);
+    stream(ERROR_BEAT, ERROR_BEAT + BEATS_PER_RR);
+    finish_phase("error record after the fabric reset");
+    check_counters_settled();
+  endtask
+
   // ===========================================================================
   // Main sequence
   // ===========================================================================
@@ -1572,6 +1731,7 @@
       "malformed":     run_stream_case("malformed", 1'b0, 1'b1, 3);
       "corner":        run_stream_case("corner", 1'b0, 1'b1, 1);
       "registers":     run_registers();
+      "error_reset":   run_error_reset();
       default:         fail_stop($sformatf("unknown test %s", test));
     endcase
     finish_run();
