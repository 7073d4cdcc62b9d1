//------------------------------------------------------------------------------
// wpe_stat_lane.v
// Plane sums, squares and cross products of one lane
//------------------------------------------------------------------------------

module wpe_stat_lane (
    input             clk,
    input             rst,
    input             in_valid,
    input             in_first,
    input             in_last,
    input      [7:0]  x,
    input      [7:0]  y,
    output reg [17:0] hold_sx,
    output reg [17:0] hold_sy,
    output reg [25:0] hold_sxx,
    output reg [25:0] hold_sxy,
    output reg        hold_valid
);

    // Hold registers load this many cycles after the in_last row
    localparam LANE_LATENCY = 2;

    localparam SUM_W = 18;
    localparam SQ_W  = 26;

    //--------------------------------------------------------------------------
    // Carry-save products and sums
    //--------------------------------------------------------------------------

    // Idle rows enter as zero, so the accumulators need no enable
    wire [7:0] x_taken = in_valid ? x : 8'd0;
    wire [7:0] y_taken = in_valid ? y : 8'd0;
    wire       restart = in_valid & in_first;

    // One set of Booth digits of x serves both x*x and x*y
    wire [14:0] digits;

    wpe_booth_encoder #(
        .DIGITS (5)
    ) u_encoder (
        .multiplier ({2'b00, x_taken}),
        .digits     (digits)
    );

    wire [15:0] square_sum;
    wire [15:0] square_carry;
    wire [15:0] product_sum;
    wire [15:0] product_carry;

    wpe_booth_multiplier #(
        .MULTIPLICAND_WIDTH (8),
        .DIGITS             (5),
        .WIDTH              (16)
    ) u_square (
        .multiplicand (x_taken),
        .digits       (digits),
        .addend       (16'd0),
        .sum          (square_sum),
        .carry        (square_carry)
    );

    wpe_booth_multiplier #(
        .MULTIPLICAND_WIDTH (8),
        .DIGITS             (5),
        .WIDTH              (16)
    ) u_product (
        .multiplicand (y_taken),
        .digits       (digits),
        .addend       (16'd0),
        .sum          (product_sum),
        .carry        (product_carry)
    );

    reg             first_q;
    reg             last_q;
    reg [15:0]      square_sum_q;
    reg [15:1]      square_carry_q;
    reg [15:0]      product_sum_q;
    reg [15:1]      product_carry_q;
    reg [SUM_W-1:0] sx;
    reg [SUM_W-1:0] sy;

    always @(posedge clk) begin
        if (rst)
            last_q <= 1'b0;
        else
            last_q <= in_valid & in_last;
    end

    always @(posedge clk) begin
        first_q         <= restart;
        square_sum_q    <= square_sum;
        square_carry_q  <= square_carry[15:1];
        product_sum_q   <= product_sum;
        product_carry_q <= product_carry[15:1];
        sx              <= (restart ? {SUM_W{1'b0}} : sx) + {10'd0, x_taken};
        sy              <= (restart ? {SUM_W{1'b0}} : sy) + {10'd0, y_taken};
    end

    //--------------------------------------------------------------------------
    // Square and product sums, hold registers
    //--------------------------------------------------------------------------

    // The carry-save pair is exact modulo 2^16 only, so the product is
    // completed at 16 bits before it joins the wider sum. Bit 0 of a carry
    // vector is always zero.
    wire [15:0]     square  = square_sum_q + {square_carry_q, 1'b0};
    wire [15:0]     product = product_sum_q + {product_carry_q, 1'b0};

    reg  [SQ_W-1:0] sxx;
    reg  [SQ_W-1:0] sxy;

    wire [SQ_W-1:0] sxx_next = (first_q ? {SQ_W{1'b0}} : sxx) + {10'd0, square};
    wire [SQ_W-1:0] sxy_next = (first_q ? {SQ_W{1'b0}} : sxy) + {10'd0, product};

    always @(posedge clk) begin
        sxx <= sxx_next;
        sxy <= sxy_next;
    end

    always @(posedge clk) begin
        if (last_q) begin
            hold_sx  <= sx;
            hold_sy  <= sy;
            hold_sxx <= sxx_next;
            hold_sxy <= sxy_next;
        end
    end

    always @(posedge clk) begin
        if (rst)
            hold_valid <= 1'b0;
        else
            hold_valid <= last_q;
    end

endmodule
