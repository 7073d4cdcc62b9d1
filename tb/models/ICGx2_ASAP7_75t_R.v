// =============================================================================
// ICGx2_ASAP7_75t_R.v
// Simulation model of the kit's integrated clock gate
// =============================================================================

module ICGx2_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enabled;

    // Latch open while CLK is low
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enabled = ENA | SE;
    end

    assign GCLK = CLK & enabled;

endmodule
