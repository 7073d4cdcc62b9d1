// ============================================================================
// wpe_fit_solver.v
// Exact least-squares gain and offset per plane
// ============================================================================

module wpe_fit_solver (
    input            clk,
    input            rst,
    input            captured,
    input      [1:0] captured_plane,
    input      [1:0] captured_slot,
    input     [87:0] luma_sums,
    input     [79:0] cb_sums,
    input     [79:0] cr_sums,
    output reg       solved,
    output reg [1:0] solved_plane,
    output reg [1:0] solved_slot,
    output reg [7:0] solved_w,
    output reg [7:0] solved_o,
    output reg [7:0] solved_o0,
    output reg       solved_flat
);

    // -------------------------------------------------------------------------
    // Schedule
    // -------------------------------------------------------------------------

    // A plane is captured 6 cycles after its close, starts 2 cycles later if
    // the solver is free and is solved 28 cycles (phases 0 to 27) after
    // that. Planes are served in the order 0, 1, 2 and a queued plane starts
    // 29 cycles after the one ahead, so Cr is solved at most 36 + 2 * 29 = 94
    // cycles after the luma close, however close the chroma closes come, and
    // fit_done follows one cycle later. Luma never queues, because the next
    // luma close comes at least 85 cycles after the last Cr close. A plane's
    // fit input registers are last read in phase 4.
    localparam PHASE_SQUARE   = 5'd0;
    localparam PHASE_DENOM    = 5'd1;
    localparam PHASE_WEIGHT   = 5'd2;
    localparam PHASE_OFFSET   = 5'd4;
    localparam PHASE_DIVISOR  = 5'd5;
    localparam PHASE_DIVIDE_W = 5'd6;
    localparam PHASE_DIVIDE_O = 5'd16;
    localparam PHASE_TAKE_W   = 5'd17;
    localparam PHASE_FINISH   = 5'd27;

    reg [2:0] pending;
    reg [1:0] pending_slot [0:2];
    reg [1:0] next_plane;
    reg       busy;
    reg [4:0] phase;
    reg [1:0] plane;
    reg [1:0] slot;
    reg       luma;
    reg       use_cb;

    wire       next_pending = (next_plane == 2'd0) ? pending[0] : (next_plane == 2'd1) ? pending[1] : pending[2];
    wire [1:0] next_slot = (next_plane == 2'd0) ? pending_slot[0] : (next_plane == 2'd1) ? pending_slot[1] : pending_slot[2];
    wire       start = !busy && next_pending;
    wire [2:0] started = start ? (3'b001 << next_plane) : 3'b000;
    wire [2:0] arrived = captured ? (3'b001 << captured_plane) : 3'b000;

    always @(posedge clk) begin
        if (rst) begin
            pending <= 3'b000;
            next_plane <= 2'd0;
            busy <= 1'b0;
            phase <= 5'd0;
        end else begin
            pending <= (pending & ~started) | arrived;
            if (start) begin
                next_plane <= (next_plane == 2'd2) ? 2'd0 : next_plane + 2'd1;
                busy <= 1'b1;
                phase <= 5'd0;
            end else if (busy) begin
                busy <= (phase != PHASE_FINISH);
                phase <= phase + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (arrived[0])
            pending_slot[0] <= captured_slot;
        if (arrived[1])
            pending_slot[1] <= captured_slot;
        if (arrived[2])
            pending_slot[2] <= captured_slot;
    end

    always @(posedge clk) begin
        if (start) begin
            plane <= next_plane;
            slot <= next_slot;
            luma <= (next_plane == 2'd0);
            use_cb <= (next_plane == 2'd1);
        end
    end

    // -------------------------------------------------------------------------
    // Operands of the plane in progress
    // -------------------------------------------------------------------------

    wire [79:0] chroma_sums = use_cb ? cb_sums : cr_sums;

    wire [17:0] sx = luma ? luma_sums[17:0] : {2'b00, chroma_sums[15:0]};
    wire [17:0] sy = luma ? luma_sums[35:18] : {2'b00, chroma_sums[31:16]};
    wire [25:0] sxx = luma ? luma_sums[61:36] : {2'b00, chroma_sums[55:32]};
    wire [25:0] sxy = luma ? luma_sums[87:62] : {2'b00, chroma_sums[79:56]};

    // N * S is a shift, by 10 for luma and 8 for chroma. The weight
    // numerator is formed as 64 * W' directly, so it needs no shifter later.
    wire [44:0] sxx_scaled = luma ? {9'd0, sxx, 10'd0} : {11'd0, sxx, 8'd0};
    wire [44:0] sxy_scaled = luma ? {3'd0, sxy, 16'd0} : {5'd0, sxy, 14'd0};

    // -------------------------------------------------------------------------
    // Products
    // -------------------------------------------------------------------------

    // Q = Sxx*Sy, D = N*Sxx - Sx^2, 64 * (N*Sxy - Sx*Sy), then the offset
    // numerator Q - Sx*Sxy once Q is out of the pipeline.
    reg         multiply_valid;
    reg  [25:0] multiply_a;
    reg  [17:0] multiply_b;
    reg         multiply_negate;
    reg  [44:0] multiply_addend;
    wire [44:0] product;

    always @(*) begin
        multiply_valid = busy;
        multiply_a = {8'd0, sx};
        multiply_b = sy;
        multiply_negate = 1'b1;
        multiply_addend = product;
        case (phase)
            PHASE_SQUARE: begin
                multiply_a = sxx;
                multiply_negate = 1'b0;
                multiply_addend = 45'd0;
            end
            PHASE_DENOM: begin
                multiply_b = sx;
                multiply_addend = sxx_scaled;
            end
            PHASE_WEIGHT: begin
                multiply_a = {2'd0, sx, 6'd0};
                multiply_addend = sxy_scaled;
            end
            PHASE_OFFSET: begin
                multiply_a = sxy;
                multiply_b = sx;
            end
            default: begin
                multiply_valid = 1'b0;
            end
        endcase
    end

    wpe_multiplier u_multiplier (
        .clk          (clk),
        .in_valid     (multiply_valid),
        .multiplicand (multiply_a),
        .multiplier   (multiply_b),
        .negate       (multiply_negate),
        .addend       (multiply_addend),
        .product      (product)
    );

    // -------------------------------------------------------------------------
    // Divisions
    // -------------------------------------------------------------------------

    reg  [35:0] divisor;
    reg         flat;
    reg         divide_start;
    reg  [7:0]  weight;
    wire [7:0]  quotient;

    // Real sums never give D < 0, but inconsistent ones are taken as flat too
    always @(posedge clk) begin
        if (busy && phase == PHASE_DIVISOR) begin
            divisor <= product[35:0];
            flat <= product[44] | (product == 45'd0);
        end
    end

    always @(posedge clk) begin
        if (rst)
            divide_start <= 1'b0;
        else
            divide_start <= busy && (phase == PHASE_DIVIDE_W - 5'd1 || phase == PHASE_DIVIDE_O - 5'd1);
    end

    wpe_divider u_divider (
        .clk      (clk),
        .rst      (rst),
        .start    (divide_start),
        .dividend (product),
        .divisor  (divisor),
        .quotient (quotient)
    );

    always @(posedge clk) begin
        if (busy && phase == PHASE_TAKE_W)
            weight <= quotient;
    end

    // -------------------------------------------------------------------------
    // Offset-only value
    // -------------------------------------------------------------------------

    // O0 = clip8(sign * ((|Sy - Sx| + N/2) >> log2 N)), phases 0 to 2
    reg  [18:0] difference;
    reg  [10:0] rounded_level;
    reg  [7:0]  offset_only;

    wire        below = difference[18];
    wire [18:0] half = luma ? 19'd512 : 19'd128;
    wire [18:0] biased = (below ? ~difference : difference) + half + {18'd0, below};
    wire [10:0] level = luma ? {2'b00, rounded_level[10:2]} : rounded_level;
    wire        level_saturated = (level > 11'd127);

    always @(posedge clk) begin
        if (busy && phase == 5'd0)
            difference <= {1'b0, sy} - {1'b0, sx};
        if (busy && phase == 5'd1)
            rounded_level <= biased[18:8];
        if (busy && phase == 5'd2) begin
            if (below)
                offset_only <= level_saturated ? 8'h80 : (8'd0 - level[7:0]);
            else
                offset_only <= level_saturated ? 8'h7f : level[7:0];
        end
    end

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    wire finish = busy && (phase == PHASE_FINISH);

    always @(posedge clk) begin
        if (rst)
            solved <= 1'b0;
        else
            solved <= finish;
    end

    always @(posedge clk) begin
        if (finish) begin
            solved_plane <= plane;
            solved_slot <= slot;
            solved_w <= flat ? 8'd64 : weight;
            solved_o <= flat ? offset_only : quotient;
            solved_o0 <= offset_only;
            solved_flat <= flat;
        end
    end

endmodule
