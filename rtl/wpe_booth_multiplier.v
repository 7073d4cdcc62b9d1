//------------------------------------------------------------------------------
// wpe_booth_multiplier.v
// Booth partial products reduced to carry-save form
//------------------------------------------------------------------------------

module wpe_booth_multiplier #(
    parameter             MULTIPLICAND_WIDTH = 8,
    parameter             DIGITS             = 4,
    parameter             WIDTH              = 17,
    parameter             ADDEND_ROW         = 0,
    parameter [WIDTH-1:0] CONSTANT           = 0
) (
    input  [MULTIPLICAND_WIDTH-1:0] multiplicand,
    input  [3*DIGITS-1:0]           digits,
    input  [WIDTH-1:0]              addend,
    output [WIDTH-1:0]              sum,
    output [WIDTH-1:0]              carry
);

    localparam MW   = MULTIPLICAND_WIDTH;
    localparam ROWS = DIGITS + 1 + ADDEND_ROW;

    // Each partial product is sign extended by inverting its sign bit and
    // subtracting 2^(MW+1) at its weight. The subtracted weights fold into
    // one constant row with CONSTANT, and sum and carry are exact modulo
    // 2^WIDTH only.
    localparam [63:0]      SIGN_WEIGHTS = (((64'd1 << (2 * DIGITS)) - 64'd1) / 64'd3) << (MW + 1);
    localparam [WIDTH-1:0] FIXED_ROW    = CONSTANT - SIGN_WEIGHTS[WIDTH-1:0];

    wire [DIGITS-1:0]     negative;
    wire [ROWS*WIDTH-1:0] rows;

    genvar i;
    generate
        for (i = 0; i < DIGITS; i = i + 1) begin : partial
            wire                one       = digits[3*i];
            wire                two       = digits[3*i+1];
            wire                negate    = digits[3*i+2];
            wire [MW:0]         magnitude = ({(MW+1){one}} & {1'b0, multiplicand})
                                          | ({(MW+1){two}} & {multiplicand, 1'b0});
            wire [MW+1:0]       extended  = {~negate, magnitude ^ {(MW+1){negate}}};
            wire [WIDTH+MW+1:0] shifted   = {{WIDTH{1'b0}}, extended} << (2 * i);

            assign negative[i] = negate;

            // The +1 of a negated product rides in the next row's free low bits
            if (i == 0) begin : first
                assign rows[0 +: WIDTH] = shifted[WIDTH-1:0];
            end else begin : later
                assign rows[i*WIDTH +: WIDTH] = shifted[WIDTH-1:0] | ({{(WIDTH-1){1'b0}}, negative[i-1]} << (2 * i - 2));
            end
        end

        if (ADDEND_ROW != 0) begin : extra
            assign rows[DIGITS*WIDTH +: WIDTH] = addend;
        end
    endgenerate

    // The last product's +1 has no row after it and joins the constant row
    assign rows[(ROWS-1)*WIDTH +: WIDTH] = FIXED_ROW + ({{(WIDTH-1){1'b0}}, negative[DIGITS-1]} << (2 * DIGITS - 2));

    wpe_csa_tree #(
        .ROWS  (ROWS),
        .WIDTH (WIDTH)
    ) u_tree (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
    );

endmodule
