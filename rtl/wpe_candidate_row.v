//------------------------------------------------------------------------------
// wpe_candidate_row.v
// Weighted prediction and per-plane SATD of one candidate
//------------------------------------------------------------------------------

module wpe_candidate_row #(
    parameter MODE = 2
) (
    input         clk,
    input         rst,
    input         in_valid,
    input         in_first,
    input         in_last,
    input  [1:0]  in_row,
    input  [1:0]  in_plane,
    input  [63:0] in_word,
    input  [7:0]  w_in,
    input  [7:0]  o_in,
    output        sum_valid,
    output [1:0]  sum_plane,
    output [20:0] sum
);

    // sum_valid follows the in_last row by this many cycles in every mode
    localparam ROW_LATENCY = 7;

    localparam DIFF_W  = 9;
    localparam HORIZ_W = 11;
    localparam BLOCK_W = 13;
    localparam PART_W  = 14;
    localparam SUM_W   = 21;

    genvar c;
    genvar k;

    //--------------------------------------------------------------------------
    // Row and weight copy
    //--------------------------------------------------------------------------

    reg        valid1;
    reg        first1;
    reg        last1;
    reg [1:0]  row1;
    reg [1:0]  plane1;
    reg [63:0] word1;

    always @(posedge clk) begin
        if (rst)
            valid1 <= 1'b0;
        else
            valid1 <= in_valid;
    end

    always @(posedge clk) begin
        first1 <= in_first;
        last1  <= in_last;
        row1   <= in_row;
        plane1 <= in_plane;
        word1  <= in_word;
    end

    wire load_weights = in_valid & in_first;

    //--------------------------------------------------------------------------
    // Prediction and difference
    //--------------------------------------------------------------------------

    // Differences y - pred, column c at DIFF_W*c, with their row's controls
    wire [4*DIFF_W-1:0] difference;
    wire                diff_valid;
    wire                diff_first;
    wire                diff_last;
    wire [1:0]          diff_row;
    wire [1:0]          diff_plane;

    generate
        if (MODE == 2) begin : full_fit
            reg  [11:0] digits1;
            reg  [7:0]  offset1;
            wire [11:0] digits;

            wpe_booth_encoder #(
                .DIGITS (4)
            ) u_encoder (
                .multiplier (w_in),
                .digits     (digits)
            );

            always @(posedge clk) begin
                if (load_weights) begin
                    digits1 <= digits;
                    offset1 <= o_in;
                end
            end

            // 64*o enters the tree as a row with its sign bit inverted, and
            // the constant row takes the +32 and the -2^13 that restores it.
            wire [16:0] offset_row = {3'b000, ~offset1[7], offset1[6:0], 6'b000000};

            reg       valid2;
            reg       first2;
            reg       last2;
            reg [1:0] row2;
            reg [1:0] plane2;
            reg       valid3;
            reg       first3;
            reg       last3;
            reg [1:0] row3;
            reg [1:0] plane3;

            always @(posedge clk) begin
                if (rst) begin
                    valid2 <= 1'b0;
                    valid3 <= 1'b0;
                end else begin
                    valid2 <= valid1;
                    valid3 <= valid2;
                end
            end

            always @(posedge clk) begin
                first2 <= first1;
                last2  <= last1;
                row2   <= row1;
                plane2 <= plane1;
                first3 <= first2;
                last3  <= last2;
                row3   <= row2;
                plane3 <= plane2;
            end

            for (c = 0; c < 4; c = c + 1) begin : column
                wire [7:0]  x = word1[16*c+8 +: 8];
                wire [16:0] product_sum;
                wire [16:0] product_carry;

                wpe_booth_multiplier #(
                    .MULTIPLICAND_WIDTH (8),
                    .DIGITS             (4),
                    .WIDTH              (17),
                    .ADDEND_ROW         (1),
                    .CONSTANT           (17'd32 - 17'd8192)
                ) u_multiplier (
                    .multiplicand (x),
                    .digits       (digits1),
                    .addend       (offset_row),
                    .sum          (product_sum),
                    .carry        (product_carry)
                );

                // Only bits 16..6 of x*w + 32 + 64*o are kept, so the low
                // six bits travel on as their carry alone.
                wire [6:0] low = {1'b0, product_sum[5:0]} + {1'b0, product_carry[5:0]};

                reg  [10:0] high_sum2;
                reg  [10:0] high_carry2;
                reg         low_carry2;
                reg  [7:0]  current2;

                always @(posedge clk) begin
                    high_sum2   <= product_sum[16:6];
                    high_carry2 <= product_carry[16:6];
                    low_carry2  <= low[6];
                    current2    <= word1[16*c +: 8];
                end

                // Unclipped prediction, -638..633
                wire [10:0]       raw     = high_sum2 + high_carry2 + {10'd0, low_carry2};
                wire [7:0]        clipped = raw[10] ? 8'd0 : ((raw[9] | raw[8]) ? 8'd255 : raw[7:0]);
                reg  [DIFF_W-1:0] difference3;

                always @(posedge clk)
                    difference3 <= {1'b0, current2} - {1'b0, clipped};

                assign difference[DIFF_W*c +: DIFF_W] = difference3;
            end

            assign diff_valid = valid3;
            assign diff_first = first3;
            assign diff_last  = last3;
            assign diff_row   = row3;
            assign diff_plane = plane3;
        end else begin : plain
            wire [7:0] offset;
            reg        valid2;
            reg        first2;
            reg        last2;
            reg  [1:0] row2;
            reg  [1:0] plane2;

            if (MODE == 1) begin : offset_copy
                reg [7:0] offset1;

                always @(posedge clk) begin
                    if (load_weights)
                        offset1 <= o_in;
                end

                assign offset = offset1;
            end else begin : identity
                assign offset = 8'd0;
            end

            always @(posedge clk) begin
                if (rst)
                    valid2 <= 1'b0;
                else
                    valid2 <= valid1;
            end

            always @(posedge clk) begin
                first2 <= first1;
                last2  <= last1;
                row2   <= row1;
                plane2 <= plane1;
            end

            for (c = 0; c < 4; c = c + 1) begin : column
                wire [7:0]        x          = word1[16*c+8 +: 8];
                wire [7:0]        y          = word1[16*c +: 8];
                wire [9:0]        offset_sum = {2'b00, x} + {{2{offset[7]}}, offset};
                wire [7:0]        clipped    = offset_sum[9] ? 8'd0 : (offset_sum[8] ? 8'd255 : offset_sum[7:0]);
                reg  [DIFF_W-1:0] difference2;

                always @(posedge clk)
                    difference2 <= {1'b0, y} - {1'b0, clipped};

                assign difference[DIFF_W*c +: DIFF_W] = difference2;
            end

            assign diff_valid = valid2;
            assign diff_first = first2;
            assign diff_last  = last2;
            assign diff_row   = row2;
            assign diff_plane = plane2;
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Horizontal transform
    //--------------------------------------------------------------------------

    wire [4*HORIZ_W-1:0] horizontal;

    wpe_hadamard4 #(
        .WIDTH (DIFF_W)
    ) u_horizontal (
        .values      (difference),
        .transformed (horizontal)
    );

    reg [4*HORIZ_W-1:0] horizontal_h;
    reg                 start_h;
    reg                 end_h;
    reg [3:1]           negate_h;
    reg                 first_h;
    reg                 last_h;
    reg [1:0]           plane_h;

    always @(posedge clk) begin
        if (rst) begin
            start_h <= 1'b0;
            end_h   <= 1'b0;
        end else begin
            start_h <= diff_valid & (diff_row == 2'd0);
            end_h   <= diff_valid & (diff_row == 2'd3);
        end
    end

    // An idle cycle enters the accumulators as zero and sets neither flag, so
    // they keep their totals. The sign of Hadamard entry (k, row) is the
    // parity of k & row.
    always @(posedge clk) begin
        horizontal_h <= diff_valid ? horizontal : {4*HORIZ_W{1'b0}};
        negate_h     <= {diff_row[0] ^ diff_row[1], diff_row[1], diff_row[0]};
        first_h      <= diff_first;
        last_h       <= diff_last;
        plane_h      <= diff_plane;
    end

    //--------------------------------------------------------------------------
    // Vertical transform, accumulated over the block's rows
    //--------------------------------------------------------------------------

    reg       done_t;
    reg       block_first;
    reg       last_t;
    reg [1:0] plane_t;

    wire [16*BLOCK_W-1:0] block;
    wire [3:0]            negate = {negate_h, 1'b0};

    generate
        for (k = 0; k < 4; k = k + 1) begin : vertical
            for (c = 0; c < 4; c = c + 1) begin : column
                reg  [BLOCK_W-1:0] total;
                wire [BLOCK_W-1:0] base = start_h ? {BLOCK_W{1'b0}} : total;
                wire [BLOCK_W-1:0] term = {{(BLOCK_W-HORIZ_W){horizontal_h[HORIZ_W*c+HORIZ_W-1]}},
                                           horizontal_h[HORIZ_W*c +: HORIZ_W]};

                always @(posedge clk)
                    total <= base + (term ^ {BLOCK_W{negate[k]}}) + {{(BLOCK_W-1){1'b0}}, negate[k]};

                assign block[BLOCK_W*(4*k+c) +: BLOCK_W] = total;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            done_t <= 1'b0;
        else
            done_t <= end_h;
    end

    always @(posedge clk) begin
        if (start_h)
            block_first <= first_h;
    end

    always @(posedge clk) begin
        last_t  <= last_h;
        plane_t <= plane_h;
    end

    //--------------------------------------------------------------------------
    // Absolute sums, one per transform row
    //--------------------------------------------------------------------------

    reg                 valid_p;
    reg                 first_p;
    reg                 last_p;
    reg  [1:0]          plane_p;
    wire [4*PART_W-1:0] partials;

    generate
        for (k = 0; k < 4; k = k + 1) begin : magnitude
            // |T| = (T ^ s) + s with s the sign bit
            wire [BLOCK_W-1:0] t0 = block[BLOCK_W*(4*k)   +: BLOCK_W];
            wire [BLOCK_W-1:0] t1 = block[BLOCK_W*(4*k+1) +: BLOCK_W];
            wire [BLOCK_W-1:0] t2 = block[BLOCK_W*(4*k+2) +: BLOCK_W];
            wire [BLOCK_W-1:0] t3 = block[BLOCK_W*(4*k+3) +: BLOCK_W];
            wire               s0 = t0[BLOCK_W-1];
            wire               s1 = t1[BLOCK_W-1];
            wire               s2 = t2[BLOCK_W-1];
            wire               s3 = t3[BLOCK_W-1];
            wire [PART_W-1:0]  m0 = {2'b00, t0[BLOCK_W-2:0] ^ {(BLOCK_W-1){s0}}};
            wire [PART_W-1:0]  m1 = {2'b00, t1[BLOCK_W-2:0] ^ {(BLOCK_W-1){s1}}};
            wire [PART_W-1:0]  m2 = {2'b00, t2[BLOCK_W-2:0] ^ {(BLOCK_W-1){s2}}};
            wire [PART_W-1:0]  m3 = {2'b00, t3[BLOCK_W-2:0] ^ {(BLOCK_W-1){s3}}};
            wire [2:0]         signs = {2'b00, s0} + {2'b00, s1} + {2'b00, s2} + {2'b00, s3};
            reg  [PART_W-1:0]  partial;

            always @(posedge clk)
                partial <= m0 + m1 + m2 + m3 + {{(PART_W-3){1'b0}}, signs};

            assign partials[PART_W*k +: PART_W] = partial;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            valid_p <= 1'b0;
        else
            valid_p <= done_t;
    end

    always @(posedge clk) begin
        first_p <= block_first;
        last_p  <= last_t;
        plane_p <= plane_t;
    end

    //--------------------------------------------------------------------------
    // Halved block SATD into the plane sum
    //--------------------------------------------------------------------------

    // (p0 + p1 + p2 + p3 + 1) >> 1 is taken apart into the halves of the
    // partials and the rounded half of their low bits, so that it joins the
    // plane sum in one adder tree.
    wire [PART_W-1:0] p0 = partials[0        +: PART_W];
    wire [PART_W-1:0] p1 = partials[PART_W   +: PART_W];
    wire [PART_W-1:0] p2 = partials[2*PART_W +: PART_W];
    wire [PART_W-1:0] p3 = partials[3*PART_W +: PART_W];
    wire [2:0]        low_bits = {2'b00, p0[0]} + {2'b00, p1[0]} + {2'b00, p2[0]} + {2'b00, p3[0]} + 3'd1;

    reg  [SUM_W-1:0]  plane_sum;
    reg               plane_done;
    reg  [1:0]        plane_id;

    wire [SUM_W-1:0]  previous = first_p ? {SUM_W{1'b0}} : plane_sum;

    always @(posedge clk) begin
        if (valid_p) begin
            plane_sum <= previous + {8'd0, p0[PART_W-1:1]} + {8'd0, p1[PART_W-1:1]} + {8'd0, p2[PART_W-1:1]}
                       + {8'd0, p3[PART_W-1:1]} + {19'd0, low_bits[2:1]};
            plane_id  <= plane_p;
        end
    end

    always @(posedge clk) begin
        if (rst)
            plane_done <= 1'b0;
        else
            plane_done <= valid_p & last_p;
    end

    //--------------------------------------------------------------------------
    // Outputs
    //--------------------------------------------------------------------------

    generate
        if (MODE == 2) begin : direct
            assign sum_valid = plane_done;
            assign sum_plane = plane_id;
            assign sum       = plane_sum;
        end else begin : aligned
            // One cycle of delay matches the weighted row's multiplier stage,
            // so all three rows report together.
            reg              sum_valid_q;
            reg [1:0]        sum_plane_q;
            reg [SUM_W-1:0]  sum_q;

            always @(posedge clk) begin
                if (rst)
                    sum_valid_q <= 1'b0;
                else
                    sum_valid_q <= plane_done;
            end

            always @(posedge clk) begin
                sum_plane_q <= plane_id;
                sum_q       <= plane_sum;
            end

            assign sum_valid = sum_valid_q;
            assign sum_plane = sum_plane_q;
            assign sum       = sum_q;
        end
    endgenerate

endmodule
