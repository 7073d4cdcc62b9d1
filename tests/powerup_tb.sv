// =============================================================================
// powerup_tb.sv
// Power-up from any state of the block's flops
// =============================================================================
//
// The block starts from the state that the simulator draws for it, and both
// resets are applied as the interface, section 8.3, requires: rst_n low
// before the first clk edge, or falling after a few edges, and low for at
// least 7.4 ns, hresetn low from the start for at least four hclk edges,
// both clocks running. The run then either leaves the block idle or offers
// a stream of whole region-references (RRs) from the first cycle in which
// px_ready is high, with rec_ready always high.
//
// The RTL's own assertions must hold once the reset has acted, from clk
// edge A+3 on (interface, section 8.1), and the bench prints the time of
// that edge (POWERUP ACTED, in ps) for the run's judge. The bench adds its
// own checks: every RR streamed returns one record, in order, with its tag
// and reference index and the error flag clear, within its time.
//
// Plusargs:
//   +clk_ps=N        clk period in ps (680)
//   +rst_fall_ns=F   rst_n high until F ns, then low (0: low from the start)
//   +rst_ns=R        rst_n low for R ns (8.0, at least 7.4)
//   +hreset_edges=K  hresetn low for K hclk edges (6, at least 4)
//   +rrs=N           RRs streamed back to back (0: no traffic)
//   +idle=N          clk cycles run after the reset, or after the last
//                    record, with no traffic (600)

`timescale 1ns/1ps

`ifndef DUT
`define DUT wpe
`endif

module powerup_tb;

  localparam int  BEATS_PER_RR  = 96;
  localparam int  RECORD_WAIT   = 3000;
  localparam real HCLK_HALF     = 1.0;
  localparam real MIN_RST_NS    = 7.4;
  localparam int  MIN_HRESET    = 4;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic [255:0] px_data;
  logic [11:0]  px_region;
  logic [1:0]   px_plane;
  logic [1:0]   px_ref;
  logic         px_valid;
  wire          px_ready;
  wire  [191:0] rec_data;
  wire          rec_valid;
  logic         rec_ready;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  `DUT dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .px_data   (px_data),
    .px_region (px_region),
    .px_plane  (px_plane),
    .px_ref    (px_ref),
    .px_valid  (px_valid),
    .px_ready  (px_ready),
    .rec_data  (rec_data),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Settings
  // ===========================================================================

  int  clk_ps       = 680;
  real rst_fall_ns  = 0.0;
  real rst_ns       = 8.0;
  int  hreset_edges = 6;
  int  rrs          = 0;
  int  idle         = 600;
  int  failures     = 0;

  function automatic void fail(string text);
    failures++;
    $display("POWERUP: %s at %0.3f ns", text, $realtime);
  endfunction

  // ===========================================================================
  // Clocks: both start low, so that a reset set at time 0 is seen at their
  // first edges
  // ===========================================================================

  initial begin
    clk = 1'b0;
    #0.001;
    forever #(clk_ps / 2000.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.25;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // ===========================================================================
  // Pixel stream: RRs of one tag and reference index each, planes by
  // position, offered from the first cycle in which px_ready is high
  // ===========================================================================

  bit streaming;
  int beats_sent;

  function automatic logic [11:0] tag_of(int rr);
    return 12'h3c1 + 12'(rr * 37);
  endfunction

  function automatic logic [1:0] ref_of(int rr);
    return 2'(rr);
  endfunction

  function automatic logic [1:0] plane_of(int position);
    if (position < 64)
      return 2'd0;
    if (position < 80)
      return 2'd1;
    return 2'd2;
  endfunction

  initial begin
    bit ready_seen;
    wait (streaming);
    while (beats_sent < rrs * BEATS_PER_RR) begin
      @(negedge clk);
      px_valid  = 1'b1;
      px_data   = {8{$urandom}};
      px_region = tag_of(beats_sent / BEATS_PER_RR);
      px_ref    = ref_of(beats_sent / BEATS_PER_RR);
      px_plane  = plane_of(beats_sent % BEATS_PER_RR);
      do begin
        ready_seen = (px_ready === 1'b1);
        @(posedge clk);
        if (!ready_seen)
          @(negedge clk);
      end while (!ready_seen);
      beats_sent++;
    end
    @(negedge clk);
    px_valid = 1'b0;
  end

  // ===========================================================================
  // Edge A+3: edge A is the first clk edge at which rst_n is low
  // ===========================================================================

  int edges_low = 0;

  always @(posedge clk)
    if (edges_low > 0 || rst_n === 1'b0) begin
      edges_low++;
      if (edges_low == 4)
        $display("POWERUP ACTED %0d ps", $rtoi($realtime * 1000.0 + 0.5));
    end

  // ===========================================================================
  // Records
  // ===========================================================================

  int records;

  always @(posedge clk)
    if (streaming && rec_valid === 1'b1) begin
      if (records >= rrs)
        fail($sformatf("record %0d, beyond the %0d RRs streamed", records, rrs));
      else if (rec_data[11:0] !== tag_of(records) || rec_data[13:12] !== ref_of(records)
               || rec_data[14] !== 1'b0)
        fail($sformatf("record %0d has tag %h, reference %h and error %b, expected %h, %h and 0",
                       records, rec_data[11:0], rec_data[13:12], rec_data[14],
                       tag_of(records), ref_of(records)));
      records++;
    end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("rst_fall_ns=%f", rst_fall_ns));
    void'($value$plusargs("rst_ns=%f", rst_ns));
    void'($value$plusargs("hreset_edges=%d", hreset_edges));
    void'($value$plusargs("rrs=%d", rrs));
    void'($value$plusargs("idle=%d", idle));

    rst_n     = (rst_fall_ns > 0.0);
    hresetn   = 1'b0;
    px_data   = '0;
    px_region = '0;
    px_plane  = '0;
    px_ref    = '0;
    px_valid  = 1'b0;
    rec_ready = 1'b1;
    hsel      = 1'b0;
    haddr     = '0;
    htrans    = 2'b00;
    hwrite    = 1'b0;
    hsize     = 3'b010;
    hwdata    = '0;
    hready    = 1'b1;
    scan_en   = 1'b0;
    scan_in   = '0;

    #0;
    if (rst_ns < MIN_RST_NS || hreset_edges < MIN_HRESET)
      fail($sformatf("reset shorter than section 8.3 allows: rst_n %0.2f ns, hresetn %0d edges",
                     rst_ns, hreset_edges));

    fork
      begin
        if (rst_fall_ns > 0.0) begin
          #(rst_fall_ns);
          rst_n = 1'b0;
        end
        #(rst_ns);
        rst_n = 1'b1;
      end
      begin
        repeat (hreset_edges) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join

    streaming = 1'b1;
    if (rrs > 0) begin
      fork
        begin
          repeat (RECORD_WAIT * rrs) @(posedge clk);
          fail($sformatf("%0d of %0d records within %0d clk cycles", records, rrs, RECORD_WAIT * rrs));
        end
        wait (records == rrs);
      join_any
      disable fork;
    end
    repeat (idle) @(posedge clk);

    if (failures == 0 && records == rrs && edges_low >= 4) begin
      $display("POWERUP PASS: %0d clk cycles idle after %0d records of %0d RRs, rst_n low %0.2f ns from %0.2f ns, hresetn low %0d edges, clk %0d ps",
               idle, records, rrs, rst_ns, rst_fall_ns, hreset_edges, clk_ps);
    end else begin
      $display("POWERUP FAIL: %0d failures, %0d records of %0d RRs", failures, records, rrs);
      $error("power-up check failed");
    end
    $finish;
  end

endmodule
