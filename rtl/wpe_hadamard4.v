//------------------------------------------------------------------------------
// wpe_hadamard4.v
// Four-point Hadamard transform
//------------------------------------------------------------------------------

module wpe_hadamard4 #(
    parameter WIDTH = 9
) (
    input  [4*WIDTH-1:0]     values,
    output [4*(WIDTH+2)-1:0] transformed
);

    wire signed [WIDTH-1:0] v0 = values[0       +: WIDTH];
    wire signed [WIDTH-1:0] v1 = values[WIDTH   +: WIDTH];
    wire signed [WIDTH-1:0] v2 = values[2*WIDTH +: WIDTH];
    wire signed [WIDTH-1:0] v3 = values[3*WIDTH +: WIDTH];

    // Butterflies
    wire signed [WIDTH:0] sum01  = v0 + v1;
    wire signed [WIDTH:0] diff01 = v0 - v1;
    wire signed [WIDTH:0] sum23  = v2 + v3;
    wire signed [WIDTH:0] diff23 = v2 - v3;

    // Rows [1 1 1 1], [1 -1 1 -1], [1 1 -1 -1], [1 -1 -1 1]
    wire signed [WIDTH+1:0] t0 = sum01 + sum23;
    wire signed [WIDTH+1:0] t1 = diff01 + diff23;
    wire signed [WIDTH+1:0] t2 = sum01 - sum23;
    wire signed [WIDTH+1:0] t3 = diff01 - diff23;

    assign transformed = {t3, t2, t1, t0};

endmodule
