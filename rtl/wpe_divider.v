// ============================================================================
// wpe_divider.v
// Rounded and clipped quotient by restoring division
// ============================================================================

module wpe_divider (
    input            clk,
    input            rst,
    input            start,
    input     [44:0] dividend,
    input     [35:0] divisor,
    output reg [7:0] quotient
);

    // The quotient clip8(rnd(dividend / divisor)) appears 11 cycles after
    // start. Nine bits of |dividend| / divisor are developed, weights 2^7 down
    // to 2^-1, which is enough to round half away from zero and to saturate.

    localparam STEPS = 9;

    reg        negative;
    reg [35:0] remainder;
    reg  [7:0] dividend_low;
    reg  [8:0] quotient_bits;
    reg  [3:0] steps_left;
    reg        rounding;

    // -------------------------------------------------------------------------
    // Magnitude and load
    // -------------------------------------------------------------------------

    wire [43:0] magnitude = dividend[44] ? (~dividend[43:0] + 44'd1) : dividend[43:0];

    // -------------------------------------------------------------------------
    // Restoring step
    // -------------------------------------------------------------------------

    wire [36:0] partial = {remainder, dividend_low[7]};
    wire [37:0] difference = {1'b0, partial} - {2'b00, divisor};
    wire        fits = ~difference[37];

    always @(posedge clk) begin
        if (rst) begin
            steps_left <= 4'd0;
            rounding <= 1'b0;
        end else begin
            rounding <= (steps_left == 4'd1);
            if (start)
                steps_left <= STEPS;
            else if (steps_left != 4'd0)
                steps_left <= steps_left - 4'd1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            negative <= dividend[44];
            remainder <= magnitude[43:8];
            dividend_low <= magnitude[7:0];
        end else if (steps_left != 4'd0) begin
            remainder <= fits ? difference[35:0] : partial[35:0];
            dividend_low <= {dividend_low[6:0], 1'b0};
            quotient_bits <= {quotient_bits[7:0], fits};
        end
    end

    // -------------------------------------------------------------------------
    // Rounding and clipping
    // -------------------------------------------------------------------------

    // The bits hold twice the quotient, rounded down. 255 or more means a
    // rounded magnitude of at least 128, which clips at either end.
    wire       saturated = quotient_bits[8] | (&quotient_bits[7:0]);
    wire [8:0] incremented = {1'b0, quotient_bits[7:0]} + 9'd1;
    wire [7:0] rounded = {1'b0, incremented[7:1]};

    always @(posedge clk) begin
        if (rounding) begin
            if (negative)
                quotient <= saturated ? 8'h80 : (8'd0 - rounded);
            else
                quotient <= saturated ? 8'h7f : rounded;
        end
    end

endmodule
