// =============================================================================
// wpe_clock_gate.v
// Integrated clock gate with test enable
// =============================================================================

module wpe_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    ICGx2_ASAP7_75t_R u_gate (
        .GCLK (gated_clk),
        .ENA  (enable),
        .SE   (test_enable),
        .CLK  (clk)
    );

endmodule
