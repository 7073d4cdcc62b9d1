// =============================================================================
// wpe_buffer_manager.v
// Slot rotation and candidate pass read sequence
// =============================================================================

module wpe_buffer_manager #(
    parameter GROUPS = 2
) (
    input                     clk,
    input                     core_rst,
    input                     scan_en,

    input                     rec_ready,
    input                     pending_next,
    input                     need_next,
    input                     empty_next,

    input                     rr_start,
    input  [1:0]              rr_slot,
    input                     fit_done,
    input  [1:0]              fit_done_slot,
    input                     record_loaded,
    input  [1:0]              record_slot,

    output reg                slot_free,
    output                    slot_free_next,
    output [2:0]              slot_filling,
    output reg [1:0]          ingest_slot,

    output reg                read_valid,
    output reg [1:0]          read_slot,
    output reg [8:0]          read_row,
    output reg [2*GROUPS-1:0] read_plane,
    output reg [GROUPS-1:0]   read_first,
    output reg [GROUPS-1:0]   read_last,

    output reg [1:0]          wt_slot,
    output reg [1:0]          wt_plane
);

    localparam [8:0] LAST_ROW   = 384 / GROUPS - 1;
    localparam [6:0] GROUP_SPAN = GROUPS;

    localparam [1:0] FREE  = 2'd0;
    localparam [1:0] FILL  = 2'd1;
    localparam [1:0] READY = 2'd2;
    localparam [1:0] PASS  = 2'd3;

    function [1:0] plane_of;
        input [6:0] position;
        begin
            if (position < 7'd64)
                plane_of = 2'd0;
            else if (position < 7'd80)
                plane_of = 2'd1;
            else
                plane_of = 2'd2;
        end
    endfunction

    function [6:0] plane_start;
        input [1:0] plane;
        begin
            case (plane)
                2'd0:    plane_start = 7'd0;
                2'd1:    plane_start = 7'd64;
                default: plane_start = 7'd80;
            endcase
        end
    endfunction

    function [6:0] plane_end;
        input [1:0] plane;
        begin
            case (plane)
                2'd0:    plane_end = 7'd63;
                2'd1:    plane_end = 7'd79;
                default: plane_end = 7'd95;
            endcase
        end
    endfunction

    function [1:0] next_slot;
        input [1:0] slot;
        begin
            next_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
        end
    endfunction

    // -------------------------------------------------------------------------
    // Step copy and clock
    // -------------------------------------------------------------------------

    wire step_enable;
    wire manager_clk;

    wpe_step u_step (
        .clk          (clk),
        .core_rst     (core_rst),
        .rec_ready    (rec_ready),
        .pending_next (pending_next),
        .need_next    (need_next),
        .empty_next   (empty_next),
        .step         (),
        .enable       (step_enable)
    );

    wpe_clock_gate u_manager_gate (
        .clk         (clk),
        .enable      (step_enable),
        .test_enable (scan_en),
        .gated_clk   (manager_clk)
    );

    // -------------------------------------------------------------------------
    // Pass sequence
    // -------------------------------------------------------------------------

    reg  [1:0] slot_state [0:2];
    reg  [1:0] pass_slot;

    wire       last_read  = read_valid && (read_row == LAST_ROW);
    // Slot indices run 0 to 2. Index 3 never occurs, and it selects a state
    // that starts nothing, so that the selection is defined for every index
    // and synthesis can be proved equal to the RTL.
    wire [1:0] pass_state = (pass_slot == 2'd0) ? slot_state[0] :
                            (pass_slot == 2'd1) ? slot_state[1] :
                            (pass_slot == 2'd2) ? slot_state[2] : FREE;
    wire       pass_start = (!read_valid || last_read) && (pass_state == READY);
    wire       valid_next = pass_start || (read_valid && !last_read);
    wire [8:0] row_next   = pass_start ? 9'd0 : (read_valid ? read_row + 9'd1 : read_row);
    wire [1:0] slot_next  = pass_start ? pass_slot : read_slot;

    // Beat index within a group and row within the block
    wire [6:0] beat_next = row_next[8:2];
    wire [1:0] block_row = row_next[1:0];

    always @(posedge manager_clk) begin
        if (core_rst) begin
            read_valid <= 1'b0;
            pass_slot  <= 2'd0;
        end else begin
            read_valid <= valid_next;
            if (pass_start)
                pass_slot <= next_slot(pass_slot);
        end
    end

    always @(posedge manager_clk) begin
        read_slot <= slot_next;
        read_row  <= row_next;
    end

    // Group g holds beat k = GROUPS*j + g, so plane edges differ between groups
    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group_flags
            localparam [6:0] OFFSET = g;

            wire [6:0] position = beat_next * GROUP_SPAN + OFFSET;
            wire [1:0] plane    = plane_of(position);

            always @(posedge manager_clk) begin
                read_plane[2*g +: 2] <= plane;
            end

            always @(posedge manager_clk) begin
                if (core_rst) begin
                    read_first[g] <= 1'b0;
                    read_last[g]  <= 1'b0;
                end else begin
                    read_first[g] <= valid_next && (block_row == 2'd0) && (position < plane_start(plane) + GROUP_SPAN);
                    read_last[g]  <= valid_next && (block_row == 2'd3) && (position + GROUP_SPAN > plane_end(plane));
                end
            end
        end
    endgenerate

    // The weights follow the group that enters each plane first, and the
    // other groups reach the plane while they are still shown.
    wire [6:0] leading_position = beat_next * GROUP_SPAN + GROUP_SPAN - 7'd1;

    always @(posedge manager_clk) begin
        wt_slot  <= slot_next;
        wt_plane <= plane_of(leading_position);
    end

    // -------------------------------------------------------------------------
    // Slot states
    // -------------------------------------------------------------------------

    reg  [1:0] state_next [0:2];
    wire [1:0] ingest_next = rr_start ? next_slot(ingest_slot) : ingest_slot;
    wire [1:0] ingest_state;

    genvar s;
    generate
        for (s = 0; s < 3; s = s + 1) begin : slot_update
            localparam [1:0] SLOT = s;

            always @* begin
                if (rr_start && (rr_slot == SLOT))
                    state_next[s] = FILL;
                else if (fit_done && (fit_done_slot == SLOT))
                    state_next[s] = READY;
                else if (pass_start && (pass_slot == SLOT))
                    state_next[s] = PASS;
                else if (record_loaded && (record_slot == SLOT))
                    state_next[s] = FREE;
                else
                    state_next[s] = slot_state[s];
            end
        end
    endgenerate

    // Index 3 selects a slot in use, for the reason given at pass_state
    assign ingest_state = (ingest_next == 2'd0) ? state_next[0] :
                          (ingest_next == 2'd1) ? state_next[1] :
                          (ingest_next == 2'd2) ? state_next[2] : FILL;

    assign slot_free_next = ingest_state == FREE;

    // Slots still taken by ingest or the fit
    assign slot_filling[0] = slot_state[0] == FILL;
    assign slot_filling[1] = slot_state[1] == FILL;
    assign slot_filling[2] = slot_state[2] == FILL;

    always @(posedge manager_clk) begin
        if (core_rst) begin
            slot_state[0] <= FREE;
            slot_state[1] <= FREE;
            slot_state[2] <= FREE;
            ingest_slot   <= 2'd0;
            slot_free     <= 1'b0;
        end else begin
            slot_state[0] <= state_next[0];
            slot_state[1] <= state_next[1];
            slot_state[2] <= state_next[2];
            ingest_slot   <= ingest_next;
            slot_free     <= slot_free_next;
        end
    end

endmodule
