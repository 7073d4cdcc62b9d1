// =============================================================================
// wpe_record.v
// SATD field assembly, record register and record port
// =============================================================================

module wpe_record #(
    parameter GROUPS = 2
) (
    input                     clk,
    input                     core_rst,
    input                     ports_open,
    input                     scan_en,

    input                     rec_ready,
    input                     need_next,
    input                     empty_next,
    output                    pending_next,

    input  [3*GROUPS-1:0]     sum_valid,
    input  [6*GROUPS-1:0]     sum_plane,
    input  [63*GROUPS-1:0]    sum,

    output reg [1:0]          rd_slot,
    input  [11:0]             rd_tag,
    input  [1:0]              rd_ref,
    input                     rd_error,
    input                     rd_fade,
    input                     rd_flash,
    input  [2:0]              rd_flat,
    input  [23:0]             rd_w,
    input  [23:0]             rd_o,
    input  [23:0]             rd_o0,

    output reg                record_loaded,
    output reg [1:0]          record_slot,

    output [191:0]            rec_data,
    output                    rec_valid,

    output reg                record_sent,
    output reg                record_error
);

    localparam SUM_W = 21;

    // -------------------------------------------------------------------------
    // Step copy and clocks
    // -------------------------------------------------------------------------

    wire step;
    wire step_enable;
    wire assembly_clk;
    wire record_clk;
    wire record_load;

    wpe_step u_step (
        .clk          (clk),
        .core_rst     (core_rst),
        .rec_ready    (rec_ready),
        .pending_next (pending_next),
        .need_next    (need_next),
        .empty_next   (empty_next),
        .step         (step),
        .enable       (step_enable)
    );

    wpe_clock_gate u_assembly_gate (
        .clk         (clk),
        .enable      (step_enable),
        .test_enable (scan_en),
        .gated_clk   (assembly_clk)
    );

    wpe_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (record_load),
        .test_enable (scan_en),
        .gated_clk   (record_clk)
    );

    // -------------------------------------------------------------------------
    // Group sums
    // -------------------------------------------------------------------------

    // Every group ends its pass with Cr on the same row, so the Cr sums of
    // one candidate row arrive together.
    reg [SUM_W-1:0] incoming_total [0:2];
    reg [1:0]       incoming_plane [0:2];
    reg [2:0]       incoming_valid;

    integer r;
    integer g;
    always @* begin
        for (r = 0; r < 3; r = r + 1) begin
            incoming_total[r] = {SUM_W{1'b0}};
            incoming_plane[r] = 2'd0;
            incoming_valid[r] = 1'b0;
            for (g = 0; g < GROUPS; g = g + 1) begin
                if (sum_valid[3*g+r]) begin
                    incoming_total[r] = incoming_total[r] + sum[SUM_W*(3*g+r) +: SUM_W];
                    incoming_plane[r] = incoming_plane[r] | sum_plane[2*(3*g+r) +: 2];
                    incoming_valid[r] = 1'b1;
                end
            end
        end
    end

    reg [SUM_W-1:0] group_total [0:2];
    reg [1:0]       total_plane [0:2];
    reg [2:0]       total_valid;

    always @(posedge assembly_clk) begin
        for (r = 0; r < 3; r = r + 1) begin
            group_total[r] <= incoming_total[r];
            total_plane[r] <= incoming_plane[r];
        end
    end

    always @(posedge assembly_clk) begin
        if (core_rst)
            total_valid <= 3'd0;
        else
            total_valid <= incoming_valid;
    end

    // -------------------------------------------------------------------------
    // Plane accumulators
    // -------------------------------------------------------------------------

    reg [SUM_W-1:0] plane_sum [0:8];
    reg [2:0]       row_done;
    reg             fields_ready;

    wire all_done = &row_done;

    genvar k;
    generate
        for (k = 0; k < 9; k = k + 1) begin : accumulator
            localparam integer ROW    = k / 3;
            localparam integer COLUMN = k % 3;
            localparam [1:0]   PLANE  = COLUMN[1:0];

            always @(posedge assembly_clk) begin
                if (core_rst || all_done)
                    plane_sum[k] <= {SUM_W{1'b0}};
                else if (total_valid[ROW] && (total_plane[ROW] == PLANE))
                    plane_sum[k] <= plane_sum[k] + group_total[ROW];
            end
        end

        for (k = 0; k < 3; k = k + 1) begin : completion
            always @(posedge assembly_clk) begin
                if (core_rst || all_done)
                    row_done[k] <= 1'b0;
                else if (total_valid[k] && (total_plane[k] == 2'd2))
                    row_done[k] <= 1'b1;
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // SATD fields
    // -------------------------------------------------------------------------

    // Mean per block: 64 luma blocks, 16 per chroma plane
    reg [10:0] field [0:8];
    reg [8:0]  field_saturated;

    generate
        for (k = 0; k < 9; k = k + 1) begin : rounding
            localparam SHIFT = (k % 3 == 0) ? 6 : 4;

            wire [SUM_W-1:0] rounded = plane_sum[k] + (21'd1 << (SHIFT - 1));
            wire [SUM_W-1:0] mean    = rounded >> SHIFT;
            wire             over    = mean > 21'd2047;

            always @(posedge assembly_clk) begin
                if (all_done) begin
                    field_saturated[k] <= over;
                    field[k]           <= over ? 11'd2047 : mean[10:0];
                end
            end
        end
    endgenerate

    always @(posedge assembly_clk) begin
        if (core_rst)
            fields_ready <= 1'b0;
        else
            fields_ready <= all_done;
    end

    // -------------------------------------------------------------------------
    // Record register
    // -------------------------------------------------------------------------

    // Records leave in pass order, which is the slot rotation.
    assign record_load = fields_ready && step;

    always @(posedge assembly_clk) begin
        if (core_rst) begin
            rd_slot       <= 2'd0;
            record_loaded <= 1'b0;
        end else begin
            record_loaded <= fields_ready;
            if (fields_ready)
                rd_slot <= (rd_slot == 2'd2) ? 2'd0 : rd_slot + 2'd1;
        end
    end

    always @(posedge assembly_clk) begin
        if (fields_ready)
            record_slot <= rd_slot;
    end

    wire [98:0] fields_flat;

    genvar f;
    generate
        for (f = 0; f < 9; f = f + 1) begin : field_pack
            assign fields_flat[11*f +: 11] = field[f];
        end
    endgenerate

    reg [191:0] record;

    always @(posedge record_clk) begin
        record <= {fields_flat, rd_o0, rd_o, rd_w, |field_saturated, rd_flat, rd_flash, rd_fade, rd_error, rd_ref, rd_tag};
    end

    // -------------------------------------------------------------------------
    // Record port
    // -------------------------------------------------------------------------

    // The port is outside the step domain. A sent record clears pending
    // whatever the step, so it is never presented twice.
    reg pending;
    reg rec_ready_q;

    assign rec_valid    = pending && rec_ready_q && ports_open;
    assign pending_next = !core_rst && (record_load || (pending && !rec_valid));
    assign rec_data     = record;

    always @(posedge clk) begin
        pending      <= pending_next;
        rec_ready_q  <= rec_ready;
        record_sent  <= rec_valid;
        record_error <= rec_valid && record[14];
    end

endmodule
