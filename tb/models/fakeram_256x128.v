// =============================================================================
// fakeram_256x128.v
// Simulation model of the 256x128 single-port SRAM macro
// =============================================================================

module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] memory [0:255];

    // Read before write, output held while disabled
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in)
                memory[addr_in] <= wd_in;
        end
    end

endmodule
