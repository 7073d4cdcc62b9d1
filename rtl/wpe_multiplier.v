// ============================================================================
// wpe_multiplier.v
// Booth radix-4 multiply-add for the fit solver
// ============================================================================

module wpe_multiplier (
    input             clk,
    input             in_valid,
    input      [25:0] multiplicand,
    input      [17:0] multiplier,
    input             negate,
    input      [44:0] addend,
    output reg [44:0] product
);

    // product = addend +/- multiplicand * multiplier (mod 2^45) arrives four
    // cycles after in_valid. The input registers hold while in_valid is low,
    // so the product then holds too, and the solver relies on that.

    localparam DIGITS = 10;

    // -------------------------------------------------------------------------
    // Carry-save functions
    // -------------------------------------------------------------------------

    function [44:0] csa_sum;
        input [44:0] x;
        input [44:0] y;
        input [44:0] z;
        begin
            csa_sum = x ^ y ^ z;
        end
    endfunction

    function [44:0] csa_carry;
        input [44:0] x;
        input [44:0] y;
        input [44:0] z;
        begin
            csa_carry = ((x & y) | (x & z) | (y & z)) << 1;
        end
    endfunction

    // Each partial product carries its sign as an inverted top bit, so the
    // sum of minus 2^27 * 4^i over all digits is added once as a constant.
    function [44:0] sign_constant;
        input unused;
        integer i;
        begin
            sign_constant = 45'd0;
            for (i = 0; i < DIGITS; i = i + 1)
                sign_constant = sign_constant - (45'd1 << (27 + 2 * i));
        end
    endfunction

    localparam [44:0] SIGN_CONSTANT = sign_constant(1'b0);

    // -------------------------------------------------------------------------
    // Booth recoding and input registers
    // -------------------------------------------------------------------------

    wire [3*DIGITS-1:0] digits;

    wpe_booth_encoder #(
        .DIGITS (DIGITS)
    ) u_encoder (
        .multiplier ({2'b00, multiplier}),
        .digits     (digits)
    );

    reg [DIGITS-1:0] digit_one;
    reg [DIGITS-1:0] digit_two;
    reg [DIGITS-1:0] digit_negative;
    integer          d;

    // A zero digit may come out negative; its all-ones row and the +1 on
    // its low bit cancel.
    always @(*) begin
        for (d = 0; d < DIGITS; d = d + 1) begin
            digit_one[d] = digits[3*d];
            digit_two[d] = digits[3*d+1];
            digit_negative[d] = digits[3*d+2] ^ negate;
        end
    end

    reg       [25:0] multiplicand_q;
    reg [DIGITS-1:0] one_q;
    reg [DIGITS-1:0] two_q;
    reg [DIGITS-1:0] negative_q;
    reg       [44:0] addend_q;

    always @(posedge clk) begin
        if (in_valid) begin
            multiplicand_q <= multiplicand;
            one_q <= digit_one;
            two_q <= digit_two;
            negative_q <= digit_negative;
            addend_q <= addend;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 1: partial products and three carry-save levels
    // -------------------------------------------------------------------------

    reg [44:0] row [0:11];
    reg [26:0] selected;
    reg [26:0] partial;
    reg [44:0] correction;
    integer    r;

    always @(*) begin
        correction = SIGN_CONSTANT;
        for (r = 0; r < DIGITS; r = r + 1) begin
            selected = ({27{one_q[r]}} & {1'b0, multiplicand_q}) | ({27{two_q[r]}} & {multiplicand_q, 1'b0});
            partial = selected ^ {27{negative_q[r]}};
            row[r] = {17'd0, ~negative_q[r], partial} << (2 * r);
            correction[2*r] = negative_q[r];
        end
        row[10] = correction;
        row[11] = addend_q;
    end

    wire [44:0] sum_1a = csa_sum(row[0], row[1], row[2]);
    wire [44:0] carry_1a = csa_carry(row[0], row[1], row[2]);
    wire [44:0] sum_1b = csa_sum(row[3], row[4], row[5]);
    wire [44:0] carry_1b = csa_carry(row[3], row[4], row[5]);
    wire [44:0] sum_1c = csa_sum(row[6], row[7], row[8]);
    wire [44:0] carry_1c = csa_carry(row[6], row[7], row[8]);
    wire [44:0] sum_1d = csa_sum(row[9], row[10], row[11]);
    wire [44:0] carry_1d = csa_carry(row[9], row[10], row[11]);

    wire [44:0] sum_2a = csa_sum(sum_1a, carry_1a, sum_1b);
    wire [44:0] carry_2a = csa_carry(sum_1a, carry_1a, sum_1b);
    wire [44:0] sum_2b = csa_sum(carry_1b, sum_1c, carry_1c);
    wire [44:0] carry_2b = csa_carry(carry_1b, sum_1c, carry_1c);

    wire [44:0] sum_3a = csa_sum(sum_2a, carry_2a, sum_2b);
    wire [44:0] carry_3a = csa_carry(sum_2a, carry_2a, sum_2b);
    wire [44:0] sum_3b = csa_sum(carry_2b, sum_1d, carry_1d);
    wire [44:0] carry_3b = csa_carry(carry_2b, sum_1d, carry_1d);

    // Bits that are zero by construction of the rows are not stored
    reg [43:0] stage1_sum_a;
    reg [38:5] stage1_carry_a;
    reg [44:0] stage1_sum_b;
    reg [44:1] stage1_carry_b;

    always @(posedge clk) begin
        stage1_sum_a <= sum_3a[43:0];
        stage1_carry_a <= carry_3a[38:5];
        stage1_sum_b <= sum_3b;
        stage1_carry_b <= carry_3b[44:1];
    end

    wire [44:0] row_4a = {1'b0, stage1_sum_a};
    wire [44:0] row_4b = {6'd0, stage1_carry_a, 5'd0};
    wire [44:0] row_4c = stage1_sum_b;
    wire [44:0] row_4d = {stage1_carry_b, 1'b0};

    // -------------------------------------------------------------------------
    // Stage 2: last two carry-save levels
    // -------------------------------------------------------------------------

    wire [44:0] sum_4 = csa_sum(row_4a, row_4b, row_4c);
    wire [44:0] carry_4 = csa_carry(row_4a, row_4b, row_4c);
    wire [44:0] sum_5 = csa_sum(sum_4, carry_4, row_4d);
    wire [44:0] carry_5 = csa_carry(sum_4, carry_4, row_4d);

    reg [44:0] stage2_sum;
    reg [44:2] stage2_carry;

    always @(posedge clk) begin
        stage2_sum <= sum_5;
        stage2_carry <= carry_5[44:2];
    end

    // -------------------------------------------------------------------------
    // Stage 3: carry-propagate add
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        product <= stage2_sum + {stage2_carry, 2'b00};
    end

endmodule
