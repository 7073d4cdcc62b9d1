//------------------------------------------------------------------------------
// wpe_booth_encoder.v
// Radix-4 Booth digits of a two's complement multiplier
//------------------------------------------------------------------------------

module wpe_booth_encoder #(
    parameter DIGITS = 4
) (
    input  [2*DIGITS-1:0] multiplier,
    output [3*DIGITS-1:0] digits
);

    // Digit i is {negative, two, one}, from multiplier bits 2i+1, 2i and 2i-1.
    // Bits 111 give a negative zero, whose all-ones row and +1 cancel in the
    // multiplier.
    wire [2*DIGITS:0] window = {multiplier, 1'b0};

    genvar i;
    generate
        for (i = 0; i < DIGITS; i = i + 1) begin : digit
            wire low  = window[2*i];
            wire mid  = window[2*i+1];
            wire high = window[2*i+2];

            assign digits[3*i]   = mid ^ low;
            assign digits[3*i+1] = (high & ~mid & ~low) | (~high & mid & low);
            assign digits[3*i+2] = high;
        end
    endgenerate

endmodule
