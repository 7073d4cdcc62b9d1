// =============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the layout netlist
// =============================================================================

`timescale 1ns/1ps

`ifndef DUT
`define DUT wpe
`endif

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam int  HCLK_CHAIN   = 7;
  localparam int  WINDOW       = 256;
  localparam real HALF_PERIOD  = 2.5;
  localparam int  REPORT_LIMIT = 4;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic             clk;
  logic             hclk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire              px_ready;
  wire  [191:0]     rec_data;
  wire              rec_valid;
  wire              hreadyout;
  wire  [31:0]      hrdata;
  wire              hresp;

  // Functional inputs are held at 0, with both resets released.
  `DUT dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .px_data   (256'd0),
    .px_region (12'd0),
    .px_plane  (2'd0),
    .px_ref    (2'd0),
    .px_valid  (1'b0),
    .px_ready  (px_ready),
    .rec_data  (rec_data),
    .rec_valid (rec_valid),
    .rec_ready (1'b0),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Both at 5 ns, with hclk a quarter period behind clk
  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HALF_PERIOD / 2);
    forever #(HALF_PERIOD) hclk = ~hclk;
  end

  // ===========================================================================
  // Chain table and pattern
  // ===========================================================================

  // Lines 0 to 7 give the length of each chain, lines 8 to 15 a 1 where
  // scan_out is the complement of the bit shifted in.
  logic [31:0]       chain_table [0:2*CHAINS-1];
  logic [WINDOW-1:0] pattern     [CHAINS];
  int                mismatches  [CHAINS];
  int                longest;

  function automatic logic [31:0] next_word(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Bit n shifted into a chain: the window of pattern bits, then zeros
  function automatic logic bit_in(int chain, int n);
    if (n < 0 || n >= WINDOW)
      return 1'b0;
    return pattern[chain][n];
  endfunction

  // ===========================================================================
  // Shift
  // ===========================================================================

  // Inputs change and outputs are sampled at the falling edge. The sample
  // before rising edge n shows the bit shifted in at edge n - length.
  task automatic shift_chain(int chain);
    int    length;
    logic  invert;
    logic  expected;
    length = chain_table[chain];
    invert = chain_table[CHAINS + chain][0];
    for (int n = 0; n < longest + WINDOW + 2; n++) begin
      if (chain == HCLK_CHAIN)
        @(negedge hclk);
      else
        @(negedge clk);
      if (n >= length) begin
        expected = bit_in(chain, n - length) ^ invert;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT)
            $display("SCAN: chain %0d shift %0d: scan_out %b, expected %b", chain, n, scan_out[chain], expected);
        end
      end
      scan_in[chain] = bit_in(chain, n);
    end
  endtask

  initial begin
    string       table_file;
    logic [31:0] state;
    int          failed;

    scan_in = '0;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL: no +chains=FILE given");
      $error("no chain table");
      $finish;
    end
    $readmemh(table_file, chain_table);

    state   = 32'h2545_f491;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain] == 0) begin
        $display("SCAN FAIL: chain %0d has no length in %s", chain, table_file);
        $error("bad chain table");
        $finish;
      end
      if (chain_table[chain] > longest)
        longest = chain_table[chain];
      for (int n = 0; n < WINDOW; n++) begin
        state = next_word(state);
        pattern[chain][n] = state[0];
      end
      mismatches[chain] = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    wait fork;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN: chain %0d  %5d flops  %s  %0s", chain, chain_table[chain],
               chain_table[CHAINS + chain][0] ? "inverted" : "true    ",
               mismatches[chain] == 0 ? "pattern out after exactly its length" :
                                        $sformatf("%0d of %0d bits wrong", mismatches[chain], longest + WINDOW + 2 - chain_table[chain]));
      if (mismatches[chain] != 0)
        failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d-bit pattern through all %0d chains", WINDOW, CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
