// =============================================================================
// wpe_reset_sync.v
// Reset synchroniser with synchronous assertion and release
// =============================================================================

module wpe_reset_sync (
    input  clk,
    input  rst_n_in,
    output rst_n_out
);

    // Assertion also passes both stages, because the kit's scan flop has no
    // asynchronous reset.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    assign rst_n_out = stage2;

endmodule
