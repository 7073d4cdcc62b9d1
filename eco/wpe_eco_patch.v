// =============================================================================
// wpe_eco_patch.v
// Error hold patch as it joins the base netlist
// =============================================================================

module wpe_eco_patch (
    input  clk,
    input  hclk,
    input  hresetn,
    input  record_error_n,
    input  error_flag_next,
    output error_flag_d
);

    // The base's record flop offers only its inverted output. The base's
    // next state of error_flag already holds the fabric reset, the count
    // path and the write-one clear, so the new set term joins it behind
    // hresetn, as it does in the register file.
    wire error_set;

    wpe_error_hold u_error_hold (
        .clk          (clk),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .record_error (!record_error_n),
        .error_set    (error_set)
    );

    assign error_flag_d = error_flag_next | (hresetn & error_set);

endmodule
