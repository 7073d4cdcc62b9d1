// =============================================================================
// wpe_sram_256x128.v
// Single-port 256x128 SRAM behind a clock gate opened only for its accesses
// =============================================================================

module wpe_sram_256x128 (
    input          clk,
    input          core_rst,
    input          step_enable,
    input          test_enable,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [127:0] wdata,
    output [127:0] rdata
);

    wire macro_clk;

    // The macro's model charges its clock pin on every edge, whatever ce is,
    // so the one gate in front of it opens only on a step in which the macro
    // is accessed. Its registered chip enable joins the step in the gate's
    // enable; no second gate is put in the clock path. Between accesses and
    // during a stall the macro gets no edge, so it keeps its address and its
    // output word. Shift opens the gate through its test enable.
    wire access_enable = step_enable && ce;

    wpe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (access_enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram_256x128 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (macro_clk),
        .ce_in   (ce)
    );

    // The macro gets a clock edge only in a step that accesses it, outside
    // reset and shift. The terms are sampled before the edge. core_rst is
    // read by this assertion alone; synthesis leaves it unconnected.
    macro_clocked_on_access: assert property (
        @(posedge macro_clk) disable iff (core_rst !== 1'b0 || test_enable !== 1'b0)
        step_enable === 1'b1 && ce === 1'b1
    );

endmodule
