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
// Threshold handshake
// ===========================================================================

module wpe_sync_checks (
    input        hclk,
    input        hresetn,
    input        rst_n,
    input        hsel,
    input [11:0] haddr,
    input [1:0]  htrans,
    input        hwrite,
    input        hready,
    input [31:0] hrdata
);

  // Edges count hclk rises. A threshold write ends at edge d, the end of its
  // data phase, and a STATUS read returns the state after edge r, where its
  // data phase begins. A transfer starts at d + 1 at the earliest and is
  // back at rest five edges after its start at the earliest, so SYNC_BUSY
  // reads 1 up to r = d + 5. After a read of 0 the first write, ending at
  // d1, starts its transfer at exactly d1 + 1, and any later write waits for
  // a second whole transfer, so SYNC_BUSY then reads 1 up to r = d1 + 11.
  localparam int ONE_TRANSFER  = 6;
  localparam int TWO_TRANSFERS = 12;

  longint edge_count     = 0;
  longint last_write_end = -1000;
  longint first_write    = 0;
  longint read_edge      = 0;
  bit     write_ending   = 1'b0;
  bit     read_open      = 1'b0;
  bit     at_rest        = 1'b0;
  bit     first_seen     = 1'b0;
  bit     second_seen    = 1'b0;

  wire access = hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1 && hresetn === 1'b1;

  // a reset leaves the handshake's state unknown until SYNC_BUSY reads 0
  always @(negedge rst_n or negedge hresetn) at_rest = 1'b0;

  always @(posedge hclk) begin
    edge_count++;

    if (rst_n !== 1'b1 || hresetn !== 1'b1)
      at_rest = 1'b0;

    // write whose data phase ends here
    if (write_ending) begin
      last_write_end = edge_count;
      if (at_rest) begin
        if (!first_seen) begin
          first_seen  = 1'b1;
          first_write = edge_count;
        end else begin
          second_seen = 1'b1;
        end
      end
    end

    // address phases taken at this edge
    write_ending = access && hwrite === 1'b1 && (haddr[11:2] == 10'd1 || haddr[11:2] == 10'd2);
    read_open    = access && hwrite === 1'b0 && haddr[11:2] == 10'd3;
    read_edge    = edge_count;
  end

  always @(negedge hclk) begin
    if (read_open && hrdata[1] === 1'b0) begin
      if (read_edge - last_write_end < ONE_TRANSFER)
        $error("sync check at %0.3f ns, hclk edge %0d: SYNC_BUSY reads 0 %0d hclk edges after a threshold write ended",
               $realtime, read_edge, read_edge - last_write_end);
      else if (at_rest && second_seen && read_edge - first_write < TWO_TRANSFERS)
        $error("sync check at %0.3f ns, hclk edge %0d: SYNC_BUSY reads 0 %0d hclk edges after the first of two threshold writes made at rest",
               $realtime, read_edge, read_edge - first_write);

      at_rest     = rst_n === 1'b1 && hresetn === 1'b1;
      first_seen  = 1'b0;
      second_seen = 1'b0;
    end
    read_open = 1'b0;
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

  wpe_sync_checks u_sync_checks (
      .hclk    (u_bench.hclk),
      .hresetn (u_bench.hresetn),
      .rst_n   (u_bench.rst_n),
      .hsel    (u_bench.hsel),
      .haddr   (u_bench.haddr),
      .htrans  (u_bench.htrans),
      .hwrite  (u_bench.hwrite),
      .hready  (u_bench.hready),
      .hrdata  (u_bench.hrdata)
  );

endmodule
