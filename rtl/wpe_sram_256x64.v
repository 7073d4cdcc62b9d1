// =============================================================================
// wpe_sram_256x64.v
// Single-port 256x64 SRAM behind the step clock gate
// =============================================================================

module wpe_sram_256x64 (
    input         clk,
    input         step_enable,
    input         test_enable,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    wire macro_clk;

    // The macro latches its address on every edge, so its clock is gated with
    // the step. During a stall it then keeps both its address and its output.
    wpe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (step_enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram_256x64 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (macro_clk),
        .ce_in   (ce)
    );

endmodule
