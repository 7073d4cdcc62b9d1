// =============================================================================
// xcheck_tb.sv
// Four-state check of the control outputs after reset
// =============================================================================

`timescale 1ns/1ps

`ifndef DUT
`define DUT wpe
`endif

module xcheck_tb;

  localparam real CLK_HALF      = 0.34;
  localparam real HCLK_HALF     = 1.0;
  localparam int  RESET_CYCLES  = 12;
  localparam int  BEATS_PER_RR  = 96;
  localparam int  RECORD_WAIT   = 2000;
  localparam int  TAIL_CYCLES   = 40;
  localparam int  REPORT_LIMIT  = 8;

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
  // Clocks
  // ===========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.25;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The compute ports are judged from the second clk edge that samples rst_n
  // low (edge A+1, where px_ready and rec_valid fall), the fabric outputs from
  // the first hclk edge with hresetn low. Before those edges the outputs may
  // still show the power-up state.
  int compute_low_edges;
  bit compute_armed;
  bit fabric_armed;
  int clk_checked;
  int hclk_checked;
  int failures;
  int records;

  always @(posedge clk)
    if (!rst_n && !compute_armed) begin
      compute_low_edges++;
      if (compute_low_edges == 2)
        compute_armed = 1'b1;
    end

  always @(posedge hclk)
    if (!hresetn)
      fabric_armed = 1'b1;

  function automatic void unknown(string name, string value, string clock, int cycle);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("XCHECK: %s is %s at %0.3f ns, %s cycle %0d after reset acted", name, value, $realtime, clock, cycle);
  endfunction

  always @(negedge clk)
    if (compute_armed) begin
      clk_checked++;
      if ($isunknown(px_ready))
        unknown("px_ready", $sformatf("%h", px_ready), "clk", clk_checked);
      if ($isunknown(rec_valid))
        unknown("rec_valid", $sformatf("%h", rec_valid), "clk", clk_checked);
      if (rec_valid === 1'b1) begin
        records++;
        if ($isunknown(rec_data))
          unknown("rec_data", $sformatf("%h", rec_data), "clk", clk_checked);
      end
    end

  always @(negedge hclk)
    if (fabric_armed) begin
      hclk_checked++;
      if ($isunknown(hreadyout))
        unknown("hreadyout", $sformatf("%h", hreadyout), "hclk", hclk_checked);
      if ($isunknown(hresp))
        unknown("hresp", $sformatf("%h", hresp), "hclk", hclk_checked);
    end

  // ===========================================================================
  // Pixel stream
  // ===========================================================================

  // Region-references of one tag and reference index each, planes by position
  bit streaming;
  int beats_sent;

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
    while (streaming) begin
      @(negedge clk);
      px_valid  = 1'b1;
      px_data   = {8{$urandom}};
      px_region = 12'h0a5 + 12'(beats_sent / BEATS_PER_RR);
      px_ref    = 2'd1;
      px_plane  = plane_of(beats_sent % BEATS_PER_RR);
      do begin
        ready_seen = (px_ready === 1'b1);
        @(posedge clk);
        if (!ready_seen)
          @(negedge clk);
      end while (!ready_seen && streaming);
      beats_sent++;
    end
    @(negedge clk);
    px_valid = 1'b0;
  end

  // ===========================================================================
  // Register file
  // ===========================================================================

  // One write in the first cycle after hresetn rises, then two reads. Inputs
  // change at the falling edge of hclk, and a read's data is judged in the
  // middle of its data phase.
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    if (write)
      hwdata = data;
    if (!write && $isunknown(hrdata))
      unknown("hrdata", $sformatf("%h", hrdata), "hclk", hclk_checked);
    @(negedge hclk);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic compute_reset();
    @(negedge clk);
    #0.11;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.23;
    rst_n = 1'b1;
  endtask

  initial begin
    rst_n     = 1'b0;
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

    // Both resets at power-up, longer than the minimum low time of rst_n
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.23;
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        ahb_transfer(1'b1, 12'h004, 32'h0c0);
        ahb_transfer(1'b0, 12'h000, 32'h0);
        ahb_transfer(1'b0, 12'h00c, 32'h0);
      end
    join

    // Stream until the first record is sent, then reset the compute domain
    // alone while beats are still offered.
    streaming = 1'b1;
    fork
      begin
        repeat (RECORD_WAIT) @(posedge clk);
        failures++;
        $display("XCHECK: no record within %0d clk cycles", RECORD_WAIT);
      end
      wait (records > 0);
    join_any
    disable fork;

    compute_reset();
    repeat (TAIL_CYCLES) @(posedge clk);
    streaming = 1'b0;
    repeat (4) @(posedge clk);

    if (failures == 0 && compute_armed && fabric_armed) begin
      $display("XCHECK PASS: outputs known in %0d clk and %0d hclk cycles after reset, beats taken %0d, records sent %0d",
               clk_checked, hclk_checked, beats_sent, records);
    end else begin
      $display("XCHECK FAIL: %0d unknown values in %0d clk and %0d hclk cycles after reset",
               failures, clk_checked, hclk_checked);
      $error("X check failed");
    end
    $finish;
  end

endmodule
