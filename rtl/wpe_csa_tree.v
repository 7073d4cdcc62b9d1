//------------------------------------------------------------------------------
// wpe_csa_tree.v
// Carry-save reduction of many rows to two
//------------------------------------------------------------------------------

module wpe_csa_tree #(
    parameter ROWS  = 6,
    parameter WIDTH = 16
) (
    input  [ROWS*WIDTH-1:0] rows,
    output [WIDTH-1:0]      sum,
    output [WIDTH-1:0]      carry
);

    // Rows left after a number of 3:2 levels
    function integer rows_after;
        input integer rows_in;
        input integer levels;
        integer count;
        integer level;
        begin
            count = rows_in;
            for (level = 0; level < levels; level = level + 1)
                count = count - count / 3;
            rows_after = count;
        end
    endfunction

    function integer level_count;
        input integer rows_in;
        integer count;
        begin
            count = rows_in;
            level_count = 0;
            while (count > 2) begin
                count = count - count / 3;
                level_count = level_count + 1;
            end
        end
    endfunction

    localparam LEVELS = level_count(ROWS);
    localparam SPAN   = ROWS * WIDTH;

    // Level l occupies bits SPAN*l and up
    wire [(LEVELS+1)*SPAN-1:0] tree;

    assign tree[SPAN-1:0] = rows;

    genvar l;
    genvar g;
    generate
        for (l = 0; l < LEVELS; l = l + 1) begin : level
            localparam IN     = rows_after(ROWS, l);
            localparam GROUPS = IN / 3;
            localparam OUT    = IN - GROUPS;
            localparam BASE   = SPAN * l;
            localparam NEXT   = SPAN * (l + 1);

            for (g = 0; g < GROUPS; g = g + 1) begin : group
                wire [WIDTH-1:0] a = tree[BASE + (3*g)   * WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = tree[BASE + (3*g+1) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = tree[BASE + (3*g+2) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

                assign tree[NEXT + (2*g)   * WIDTH +: WIDTH] = a ^ b ^ c;
                assign tree[NEXT + (2*g+1) * WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            // Rows left over pass to the next level
            if (IN > 3 * GROUPS) begin : pass
                assign tree[NEXT + 2*GROUPS*WIDTH +: (IN - 3*GROUPS) * WIDTH] =
                    tree[BASE + 3*GROUPS*WIDTH +: (IN - 3*GROUPS) * WIDTH];
            end

            if (ROWS > OUT) begin : unused
                assign tree[NEXT + OUT*WIDTH +: (ROWS - OUT) * WIDTH] = {((ROWS - OUT) * WIDTH){1'b0}};
            end
        end
    endgenerate

    assign sum   = tree[LEVELS*SPAN +: WIDTH];
    assign carry = tree[LEVELS*SPAN + WIDTH +: WIDTH];

endmodule
