// =============================================================================
// wpe_checks.sv
// Port checks bound into the testbench
// =============================================================================

`timescale 1ns/1ps

module wpe_port_checks (
    input        clk,
    input        rst_n,
    input        scan_en,
    input        px_valid,
    input        px_ready,
    input [11:0] px_region,
    input [1:0]  px_ref,
    input        rec_ready
);

  // ===========================================================================
  // Foreseen pop
  // ===========================================================================

  // px_ready loads 1 when the head will be popped in the next cycle. Two
  // cycles of px_ready low leave both queue entries full, the head holding
  // the older of the last two beats taken. If that beat is at position 1 to
  // 95 of its RR, the sequencer is inside the RR and loads a group at least
  // every second step (load phases 0 and 2 at G = 2, 0 to 2 at G = 3), and
  // with rec_ready high in the two cycles before, both of the next two
  // cycles are steps. The head is then popped in one of them, so px_ready
  // cannot stay low for three cycles.
  bit          framed         = 1'b0;
  logic [13:0] last_id        = '0;
  int          last_position  = -1;
  int          older_position = -1;
  int          ready_low_run  = 0;
  bit [1:0]    rec_history    = 2'b00;
  longint      cycle          = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1 || scan_en !== 1'b0) begin
      framed         = 1'b0;
      last_position  = -1;
      older_position = -1;
      ready_low_run  = 0;
      rec_history    = 2'b00;
    end else begin
      ready_low_run = (px_ready === 1'b0) ? ready_low_run + 1 : 0;

      if (ready_low_run >= 3 && rec_history == 2'b11
          && older_position >= 1 && older_position <= 95)
        $error("port check at %0.3f ns, clk cycle %0d: px_ready low for three cycles with beat %0d of an RR at the head and two steps",
               $realtime, cycle, older_position);

      // framing of the beat taken at this edge
      if (px_valid === 1'b1 && px_ready === 1'b1) begin
        older_position = last_position;
        if (!framed || {px_region, px_ref} != last_id || last_position == 95)
          last_position = 0;
        else
          last_position = last_position + 1;
        last_id = {px_region, px_ref};
        framed  = 1'b1;
      end

      rec_history = {rec_history[0], rec_ready === 1'b1};
    end
  end

endmodule

// ===========================================================================
// Bench top
// ===========================================================================

module wpe_bench;

  wpe_tb u_bench ();

  wpe_port_checks u_port_checks (
      .clk       (u_bench.clk),
      .rst_n     (u_bench.rst_n),
      .scan_en   (u_bench.scan_en),
      .px_valid  (u_bench.px_valid),
      .px_ready  (u_bench.px_ready),
      .px_region (u_bench.px_region),
      .px_ref    (u_bench.px_ref),
      .rec_ready (u_bench.rec_ready)
  );

endmodule
