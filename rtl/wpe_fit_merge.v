// ============================================================================
// wpe_fit_merge.v
// Lane-group merge and fit input registers
// ============================================================================

module wpe_fit_merge #(
    parameter G = 2
) (
    input                    clk,
    input                    rst,
    input     [G*4*18-1:0]   lane_sx,
    input     [G*4*18-1:0]   lane_sy,
    input     [G*4*26-1:0]   lane_sxx,
    input     [G*4*26-1:0]   lane_sxy,
    input     [G*32*11-1:0]  hist_cur,
    input     [G*32*11-1:0]  hist_ref,
    input                    close_valid,
    input              [1:0] close_plane,
    input              [1:0] close_slot,
    output reg               captured,
    output reg         [1:0] captured_plane,
    output reg         [1:0] captured_slot,
    output reg        [87:0] luma_sums,
    output reg        [79:0] cb_sums,
    output reg        [79:0] cr_sums,
    output reg   [32*11-1:0] merged_cur,
    output reg   [32*11-1:0] merged_ref
);

    // Sums are packed {Sxy, Sxx, Sy, Sx}, 26/26/18/18 bits for luma and
    // 24/24/16/16 bits for chroma, which is wide enough for 256 samples.

    // -------------------------------------------------------------------------
    // Lane walk
    // -------------------------------------------------------------------------

    // The lane hold registers stay stable for 16 cycles after close_valid at
    // G = 3 (28 at G = 2), so one lane of every group is taken per cycle.
    // That keeps the adder at G + 1 inputs instead of a tree over all 4G
    // lanes.
    reg       merging;
    reg [1:0] lane_index;
    reg [1:0] merge_plane;
    reg [1:0] merge_slot;

    always @(posedge clk) begin
        if (rst) begin
            merging <= 1'b0;
            lane_index <= 2'd0;
        end else if (close_valid) begin
            merging <= 1'b1;
            lane_index <= 2'd0;
        end else if (merging) begin
            merging <= (lane_index != 2'd3);
            lane_index <= lane_index + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (close_valid) begin
            merge_plane <= close_plane;
            merge_slot <= close_slot;
        end
    end

    // -------------------------------------------------------------------------
    // Lane selection registers
    // -------------------------------------------------------------------------

    reg [17:0] select_sx  [0:G-1];
    reg [17:0] select_sy  [0:G-1];
    reg [25:0] select_sxx [0:G-1];
    reg [25:0] select_sxy [0:G-1];
    reg        select_valid;
    reg        select_last;
    integer    g;

    wire [31:0] lane_number = {30'd0, lane_index};

    always @(posedge clk) begin
        for (g = 0; g < G; g = g + 1) begin
            select_sx[g] <= lane_sx[(g*4 + lane_number)*18 +: 18];
            select_sy[g] <= lane_sy[(g*4 + lane_number)*18 +: 18];
            select_sxx[g] <= lane_sxx[(g*4 + lane_number)*26 +: 26];
            select_sxy[g] <= lane_sxy[(g*4 + lane_number)*26 +: 26];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            select_valid <= 1'b0;
            select_last <= 1'b0;
        end else begin
            select_valid <= merging;
            select_last <= merging & (lane_index == 2'd3);
        end
    end

    // -------------------------------------------------------------------------
    // Accumulation
    // -------------------------------------------------------------------------

    reg [17:0] total_sx;
    reg [17:0] total_sy;
    reg [25:0] total_sxx;
    reg [25:0] total_sxy;
    reg [17:0] next_sx;
    reg [17:0] next_sy;
    reg [25:0] next_sxx;
    reg [25:0] next_sxy;
    integer    k;

    always @(*) begin
        next_sx = total_sx;
        next_sy = total_sy;
        next_sxx = total_sxx;
        next_sxy = total_sxy;
        for (k = 0; k < G; k = k + 1) begin
            next_sx = next_sx + select_sx[k];
            next_sy = next_sy + select_sy[k];
            next_sxx = next_sxx + select_sxx[k];
            next_sxy = next_sxy + select_sxy[k];
        end
    end

    // Cleared on the close, two cycles before the first lane arrives
    always @(posedge clk) begin
        if (close_valid) begin
            total_sx <= 18'd0;
            total_sy <= 18'd0;
            total_sxx <= 26'd0;
            total_sxy <= 26'd0;
        end else if (select_valid) begin
            total_sx <= next_sx;
            total_sy <= next_sy;
            total_sxx <= next_sxx;
            total_sxy <= next_sxy;
        end
    end

    // -------------------------------------------------------------------------
    // Fit input registers
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (select_last) begin
            case (merge_plane)
                2'd0: luma_sums <= {next_sxy, next_sxx, next_sy, next_sx};
                2'd1: cb_sums <= {next_sxy[23:0], next_sxx[23:0], next_sy[15:0], next_sx[15:0]};
                default: cr_sums <= {next_sxy[23:0], next_sxx[23:0], next_sy[15:0], next_sx[15:0]};
            endcase
        end
    end

    always @(posedge clk) begin
        if (rst)
            captured <= 1'b0;
        else
            captured <= select_last;
    end

    always @(posedge clk) begin
        if (select_last) begin
            captured_plane <= merge_plane;
            captured_slot <= merge_slot;
        end
    end

    // -------------------------------------------------------------------------
    // Histogram merge
    // -------------------------------------------------------------------------

    reg [32*11-1:0] hist_cur_total;
    reg [32*11-1:0] hist_ref_total;
    integer         b;
    integer         h;

    always @(*) begin
        for (b = 0; b < 32; b = b + 1) begin
            hist_cur_total[b*11 +: 11] = 11'd0;
            hist_ref_total[b*11 +: 11] = 11'd0;
            for (h = 0; h < G; h = h + 1) begin
                hist_cur_total[b*11 +: 11] = hist_cur_total[b*11 +: 11] + hist_cur[(h*32 + b)*11 +: 11];
                hist_ref_total[b*11 +: 11] = hist_ref_total[b*11 +: 11] + hist_ref[(h*32 + b)*11 +: 11];
            end
        end
    end

    always @(posedge clk) begin
        if (close_valid && close_plane == 2'd0) begin
            merged_cur <= hist_cur_total;
            merged_ref <= hist_ref_total;
        end
    end

endmodule
