// =============================================================================
// wpe_error_hold.v
// Error record flag held across a compute reset
// =============================================================================

module wpe_error_hold (
    input  clk,
    input  hclk,
    input  hresetn,
    input  record_error,
    output error_set
);

    // -------------------------------------------------------------------------
    // Held flag, clk side
    // -------------------------------------------------------------------------

    // core_rst leaves the flag alone. The count of an error record sent at
    // edge A+1 lives one clk period before core_rst clears it, and hclk can
    // miss it, so this flag carries the error instead.
    //
    // The flag rises only while the acknowledge is low, so it never carries a
    // pulse shorter than the handshake. An error record sent while the
    // acknowledge is seen is left to the count.
    wire acknowledge_seen;
    reg  held;

    always @(posedge clk) begin
        if (acknowledge_seen)
            held <= 1'b0;
        else if (record_error)
            held <= 1'b1;
    end

    // -------------------------------------------------------------------------
    // Edge of the flag, hclk side
    // -------------------------------------------------------------------------

    wire seen;
    reg  acknowledge;

    wpe_sync u_held_sync (
        .clk (hclk),
        .d   (held),
        .q   (seen)
    );

    // The acknowledge is also the edge detector's delay stage. A fabric reset
    // holds it high, which clears the flag through the same synchroniser, so
    // the flag needs no reset of its own and hresetn does not enter clk.
    always @(posedge hclk) begin
        acknowledge <= !hresetn | seen;
    end

    assign error_set = seen & !acknowledge;

    wpe_sync u_acknowledge_sync (
        .clk (clk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

endmodule
