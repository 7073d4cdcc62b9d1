// ============================================================================
// wpe_fit.v
// Fit and classify unit
// ============================================================================

module wpe_fit #(
    parameter G = 2
) (
    input                  clk,
    input                  rst,
    input  [G*4*18-1:0]    lane_sx,
    input  [G*4*18-1:0]    lane_sy,
    input  [G*4*26-1:0]    lane_sxx,
    input  [G*4*26-1:0]    lane_sxy,
    input  [G*32*11-1:0]   hist_cur,
    input  [G*32*11-1:0]   hist_ref,
    input                  close_valid,
    input            [1:0] close_plane,
    input            [1:0] close_slot,
    input                  rr_start,
    input            [1:0] rr_slot,
    input           [11:0] rr_tag,
    input            [1:0] rr_ref,
    input                  err_set,
    input            [1:0] err_slot,
    input           [11:0] t_fade,
    input           [11:0] t_flash,
    output reg             fit_done,
    output reg       [1:0] fit_done_slot,
    input            [1:0] wt_slot,
    input            [1:0] wt_plane,
    output           [7:0] wt_w,
    output           [7:0] wt_o,
    output           [7:0] wt_o0,
    input            [1:0] rd_slot,
    output          [11:0] rd_tag,
    output           [1:0] rd_ref,
    output                 rd_error,
    output                 rd_fade,
    output                 rd_flash,
    output           [2:0] rd_flat,
    output          [23:0] rd_w,
    output          [23:0] rd_o,
    output          [23:0] rd_o0
);

    // -------------------------------------------------------------------------
    // Merge and fit input registers
    // -------------------------------------------------------------------------

    wire             captured;
    wire       [1:0] captured_plane;
    wire       [1:0] captured_slot;
    wire      [87:0] luma_sums;
    wire      [79:0] cb_sums;
    wire      [79:0] cr_sums;
    wire [32*11-1:0] merged_cur;
    wire [32*11-1:0] merged_ref;

    wpe_fit_merge #(
        .G (G)
    ) u_merge (
        .clk            (clk),
        .rst            (rst),
        .lane_sx        (lane_sx),
        .lane_sy        (lane_sy),
        .lane_sxx       (lane_sxx),
        .lane_sxy       (lane_sxy),
        .hist_cur       (hist_cur),
        .hist_ref       (hist_ref),
        .close_valid    (close_valid),
        .close_plane    (close_plane),
        .close_slot     (close_slot),
        .captured       (captured),
        .captured_plane (captured_plane),
        .captured_slot  (captured_slot),
        .luma_sums      (luma_sums),
        .cb_sums        (cb_sums),
        .cr_sums        (cr_sums),
        .merged_cur     (merged_cur),
        .merged_ref     (merged_ref)
    );

    // -------------------------------------------------------------------------
    // Solver
    // -------------------------------------------------------------------------

    wire       solved;
    wire [1:0] solved_plane;
    wire [1:0] solved_slot;
    wire [7:0] solved_w;
    wire [7:0] solved_o;
    wire [7:0] solved_o0;
    wire       solved_flat;

    wpe_fit_solver u_solver (
        .clk            (clk),
        .rst            (rst),
        .captured       (captured),
        .captured_plane (captured_plane),
        .captured_slot  (captured_slot),
        .luma_sums      (luma_sums),
        .cb_sums        (cb_sums),
        .cr_sums        (cr_sums),
        .solved         (solved),
        .solved_plane   (solved_plane),
        .solved_slot    (solved_slot),
        .solved_w       (solved_w),
        .solved_o       (solved_o),
        .solved_o0      (solved_o0),
        .solved_flat    (solved_flat)
    );

    // -------------------------------------------------------------------------
    // Classifier
    // -------------------------------------------------------------------------

    wire       classified;
    wire [1:0] classified_slot;
    wire       classified_fade;
    wire       classified_flash;

    wpe_fit_classifier u_classifier (
        .clk        (clk),
        .rst        (rst),
        .start      (captured && captured_plane == 2'd0),
        .start_slot (captured_slot),
        .hist_cur   (merged_cur),
        .hist_ref   (merged_ref),
        .t_fade     (t_fade),
        .t_flash    (t_flash),
        .fit_valid  (solved && solved_plane == 2'd0),
        .fit_w      (solved_w),
        .fit_o      (solved_o),
        .done       (classified),
        .done_slot  (classified_slot),
        .fade       (classified_fade),
        .flash      (classified_flash)
    );

    // -------------------------------------------------------------------------
    // Descriptor table
    // -------------------------------------------------------------------------

    wpe_descriptor_table u_table (
        .clk         (clk),
        .rst         (rst),
        .rr_start    (rr_start),
        .rr_slot     (rr_slot),
        .rr_tag      (rr_tag),
        .rr_ref      (rr_ref),
        .err_set     (err_set),
        .err_slot    (err_slot),
        .plane_write (solved),
        .plane_slot  (solved_slot),
        .plane_index (solved_plane),
        .plane_w     (solved_w),
        .plane_o     (solved_o),
        .plane_o0    (solved_o0),
        .plane_flat  (solved_flat),
        .class_write (classified),
        .class_slot  (classified_slot),
        .class_fade  (classified_fade),
        .class_flash (classified_flash),
        .wt_slot     (wt_slot),
        .wt_plane    (wt_plane),
        .wt_w        (wt_w),
        .wt_o        (wt_o),
        .wt_o0       (wt_o0),
        .rd_slot     (rd_slot),
        .rd_tag      (rd_tag),
        .rd_ref      (rd_ref),
        .rd_error    (rd_error),
        .rd_fade     (rd_fade),
        .rd_flash    (rd_flash),
        .rd_flat     (rd_flat),
        .rd_w        (rd_w),
        .rd_o        (rd_o),
        .rd_o0       (rd_o0)
    );

    // -------------------------------------------------------------------------
    // Completion
    // -------------------------------------------------------------------------

    // An entry is complete once its Cr plane is solved and its luma is
    // classified, in either order. Both events arrive in RR order, so the
    // completions do too.
    reg  [2:0] chroma_finished;
    reg  [2:0] class_finished;

    wire [2:0] chroma_event = (solved && solved_plane == 2'd2) ? (3'b001 << solved_slot) : 3'b000;
    wire [2:0] class_event = classified ? (3'b001 << classified_slot) : 3'b000;
    wire [2:0] chroma_state = chroma_finished | chroma_event;
    wire [2:0] class_state = class_finished | class_event;
    wire [2:0] complete = chroma_state & class_state;

    always @(posedge clk) begin
        if (rst) begin
            chroma_finished <= 3'b000;
            class_finished <= 3'b000;
            fit_done <= 1'b0;
        end else begin
            chroma_finished <= chroma_state & ~complete;
            class_finished <= class_state & ~complete;
            fit_done <= |complete;
        end
    end

    always @(posedge clk) begin
        if (|complete)
            fit_done_slot <= complete[2] ? 2'd2 : complete[1] ? 2'd1 : 2'd0;
    end

endmodule
