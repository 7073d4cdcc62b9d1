// =============================================================================
// wpe_stream_port.v
// Pixel port, beat queue and ingest sequencer
// =============================================================================

module wpe_stream_port #(
    parameter GROUPS             = 2,
    parameter LUMA_CLOSE_DELAY   = 16,
    parameter CHROMA_CLOSE_DELAY = 16
) (
    input                   clk,
    input                   core_rst,
    input                   ports_open,
    input                   scan_en,

    input  [255:0]          px_data,
    input  [11:0]           px_region,
    input  [1:0]            px_plane,
    input  [1:0]            px_ref,
    input                   px_valid,
    output                  px_ready,

    input                   rec_ready,
    input                   pending_next,
    output                  need_next,
    output                  empty_next,

    input                   slot_free,
    input                   slot_free_next,
    input  [1:0]            ingest_slot,

    output [255:0]          beat_data,
    output [GROUPS-1:0]     beat_load,
    output                  beat_zero,
    output [1:0]            beat_plane,
    output [1:0]            beat_slot,
    output [6:0]            beat_index,
    output                  beat_first,
    output                  beat_last,
    output                  beat_rr_first,

    output reg              rr_start,
    output reg [1:0]        rr_slot,
    output reg [11:0]       rr_tag,
    output reg [1:0]        rr_ref,
    output reg              err_set,
    output reg [1:0]        err_slot,

    output reg              close_valid,
    output reg [1:0]        close_plane,
    output reg [1:0]        close_slot
);

    localparam integer STRIDE_COUNT = 4 / GROUPS;
    localparam integer LAST_NUMBER  = GROUPS - 1;
    localparam integer LUMA_COUNT   = LUMA_CLOSE_DELAY;
    localparam integer CHROMA_COUNT = CHROMA_CLOSE_DELAY;

    localparam [1:0] STRIDE      = STRIDE_COUNT[1:0];
    localparam [6:0] GROUP_SPAN  = GROUPS;
    localparam [1:0] LAST_GROUP  = LAST_NUMBER[1:0];
    localparam [6:0] LAST_LOAD   = 7'd96;
    localparam [5:0] LUMA_WAIT   = LUMA_COUNT[5:0];
    localparam [5:0] CHROMA_WAIT = CHROMA_COUNT[5:0];

    function [1:0] load_phase_of;
        input [1:0] group_number;
        begin
            load_phase_of = (STRIDE == 2'd0) ? 2'd0 : group_number * STRIDE;
        end
    endfunction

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

    // -------------------------------------------------------------------------
    // Step copy and sequencer clock
    // -------------------------------------------------------------------------

    wire step;
    wire step_enable;
    wire sequencer_clk;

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

    wpe_clock_gate u_sequencer_gate (
        .clk         (clk),
        .enable      (step_enable),
        .test_enable (scan_en),
        .gated_clk   (sequencer_clk)
    );

    // -------------------------------------------------------------------------
    // Port register
    // -------------------------------------------------------------------------

    // The pixel inputs drive flop D pins with no logic between, because their
    // budget leaves none. Each bank is clocked only while px_ready is high and
    // holds its beat otherwise. port_moved marks that beat as taken by the
    // head, since the gated valid flop cannot clear.
    wire [255:0] port_data;
    wire [4:0]   port_clk;
    reg  [11:0]  port_region;
    reg  [1:0]   port_plane;
    reg  [1:0]   port_ref;
    reg          port_valid;
    reg          port_moved;

    genvar b;
    generate
        for (b = 0; b < 5; b = b + 1) begin : port_gate
            wpe_clock_gate u_gate (
                .clk         (clk),
                .enable      (px_ready),
                .test_enable (scan_en),
                .gated_clk   (port_clk[b])
            );
        end

        for (b = 0; b < 4; b = b + 1) begin : port_bank
            reg [63:0] word;

            always @(posedge port_clk[b]) begin
                word <= px_data[64*b +: 64];
            end

            assign port_data[64*b +: 64] = word;
        end
    endgenerate

    always @(posedge port_clk[4]) begin
        port_valid  <= px_valid;
        port_region <= px_region;
        port_plane  <= px_plane;
        port_ref    <= px_ref;
    end

    // -------------------------------------------------------------------------
    // Head
    // -------------------------------------------------------------------------

    // Entry: new region-reference flag, ref, plane, region, data
    localparam SIDEBAND_W = 1 + 2 + 2 + 12;
    localparam ENTRY_W    = SIDEBAND_W + 256;

    reg                head_valid;
    reg                px_ready_q;
    wire [ENTRY_W-1:0] head;
    wire [4:0]         head_clk;

    wire pop;
    wire pop_ahead;

    wire port_full = port_valid && !port_moved;
    wire head_load = port_full && (!head_valid || pop);

    // The head keeps the last beat that it took, popped or not, so its id is
    // the one that the next beat is compared with.
    wire         head_new_id = head[ENTRY_W-1];
    wire [1:0]   head_ref    = head[ENTRY_W-2 -: 2];
    wire [1:0]   head_plane  = head[ENTRY_W-4 -: 2];
    wire [11:0]  head_region = head[ENTRY_W-6 -: 12];

    wire               new_id   = {port_region, port_ref} != {head_region, head_ref};
    wire [ENTRY_W-1:0] incoming = {new_id, port_ref, port_plane, port_region, port_data};

    generate
        for (b = 0; b < 5; b = b + 1) begin : head_gate
            wpe_clock_gate u_gate (
                .clk         (clk),
                .enable      (head_load),
                .test_enable (scan_en),
                .gated_clk   (head_clk[b])
            );
        end

        for (b = 0; b < 4; b = b + 1) begin : head_bank
            reg [63:0] word;

            always @(posedge head_clk[b]) begin
                word <= incoming[64*b +: 64];
            end

            assign head[64*b +: 64] = word;
        end
    endgenerate

    reg [SIDEBAND_W-1:0] head_sideband;

    always @(posedge head_clk[4]) begin
        head_sideband <= incoming[ENTRY_W-1:256];
    end

    assign head[ENTRY_W-1:256] = head_sideband;

    // -------------------------------------------------------------------------
    // Queue state and px_ready
    // -------------------------------------------------------------------------

    // Every open cycle counts as a transfer, because px_valid must not feed
    // logic. An open cycle without a beat can hold px_ready low for one
    // cycle more than needed.
    wire head_valid_next = head_load || (head_valid && !pop);
    wire port_full_next  = px_ready || (port_full && !head_load);

    always @(posedge clk) begin
        if (core_rst) begin
            port_moved <= 1'b1;
            head_valid <= 1'b0;
            px_ready_q <= 1'b0;
        end else begin
            port_moved <= !px_ready && (port_moved || head_load);
            head_valid <= head_valid_next;
            px_ready_q <= !(port_full_next && head_valid_next && !pop_ahead);
        end
    end

    assign px_ready   = px_ready_q && ports_open;
    assign empty_next = !head_valid_next;

    assign beat_data = head[255:0];

    // -------------------------------------------------------------------------
    // Ingest sequencer
    // -------------------------------------------------------------------------

    reg        active;
    reg [1:0]  phase;
    reg [6:0]  position;
    reg [1:0]  group;
    reg        zero_fill;

    wire load_phase = active && (phase == load_phase_of(group));
    wire start      = !active && head_valid && slot_free;
    wire load       = start || load_phase;
    wire cut        = load_phase && !zero_fill && head_new_id;
    wire take_head  = start || (load_phase && !zero_fill && !head_new_id);
    wire finish     = active && (phase == 2'd3) && (position == LAST_LOAD);
    wire last_group = group == LAST_GROUP;

    // A load cycle without a waiting beat stalls through need_next, so a
    // step never reaches here with an empty queue.
    assign pop = step && take_head;

    // Next state
    wire       active_next    = start || (active && !finish);
    wire [1:0] phase_next     = start ? 2'd1 : (active ? phase + 2'd1 : phase);
    wire [1:0] group_next     = !load ? group : (last_group ? 2'd0 : group + 2'd1);
    wire       zero_fill_next = !finish && (zero_fill || cut);

    assign need_next = active_next && (phase_next == load_phase_of(group_next)) && !zero_fill_next;

    always @(posedge sequencer_clk) begin
        if (core_rst) begin
            active    <= 1'b0;
            phase     <= 2'd0;
            group     <= 2'd0;
            zero_fill <= 1'b0;
        end else begin
            active    <= active_next;
            phase     <= phase_next;
            group     <= group_next;
            zero_fill <= zero_fill_next;
        end
    end

    always @(posedge sequencer_clk) begin
        if (core_rst || finish)
            position <= 7'd0;
        else if (load)
            position <= position + 7'd1;
    end

    // -------------------------------------------------------------------------
    // Next cycle's pop
    // -------------------------------------------------------------------------

    // At G = 3 the head is popped in three cycles of four, and a px_ready
    // that ignores the pop closes the port after each of them, which gives
    // three beats in five cycles. At G = 2 the same closed cycles cost time
    // after stalls and source gaps. px_ready therefore counts the next
    // cycle's pop, rebuilt from the sequencer's next state and the step's
    // next terms, so rec_ready enters the flop's input. A third queue entry
    // would also do, at 274 flops against a few gates here. Every term must
    // match what the sequencer and the step copies will hold, or a beat is
    // overwritten. With a beat at the head the empty term is low, so only
    // the record term can stop that step.
    generate
        if (GROUPS > 1) begin : ahead
            wire active_ahead    = step ? active_next : active;
            wire need_ahead      = step ? need_next : (load_phase && !zero_fill);
            wire slot_free_ahead = step ? slot_free_next : slot_free;
            wire new_id_ahead    = head_load ? new_id : head_new_id;
            wire take_ahead      = (!active_ahead && slot_free_ahead) || (need_ahead && !new_id_ahead);
            wire step_ahead      = !(pending_next && !rec_ready);

            assign pop_ahead = take_ahead && step_ahead;

            beat_kept_until_taken: assert property (
                @(posedge clk) disable iff (core_rst !== 1'b0 || scan_en !== 1'b0)
                !(px_ready && port_full && !head_load)
            );
        end else begin : no_ahead
            assign pop_ahead = 1'b0;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Beat bus
    // -------------------------------------------------------------------------

    wire [1:0] plane       = plane_of(position);
    wire       plane_final = position == plane_end(plane);

    genvar g;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : load_decode
            assign beat_load[g] = load && (group == g[1:0]);
        end
    endgenerate

    assign beat_zero     = !take_head;
    assign beat_plane    = plane;
    assign beat_slot     = active ? rr_slot : ingest_slot;
    assign beat_index    = position / GROUP_SPAN;
    assign beat_first    = position < plane_start(plane) + GROUP_SPAN;
    assign beat_last     = position + GROUP_SPAN > plane_end(plane);
    assign beat_rr_first = position < GROUP_SPAN;

    // -------------------------------------------------------------------------
    // Descriptor writes
    // -------------------------------------------------------------------------

    // The error of a region-reference is set a cycle after its start, so the
    // start, which clears the entry, never meets an error for the same slot.
    reg       error_early;
    reg [1:0] error_slot_early;

    always @(posedge sequencer_clk) begin
        if (core_rst) begin
            rr_start    <= 1'b0;
            error_early <= 1'b0;
            err_set     <= 1'b0;
        end else begin
            rr_start    <= start;
            error_early <= cut || (take_head && (head_plane != plane));
            err_set     <= error_early;
        end
    end

    always @(posedge sequencer_clk) begin
        if (start) begin
            rr_slot <= ingest_slot;
            rr_tag  <= head_region;
            rr_ref  <= head_ref;
        end
    end

    always @(posedge sequencer_clk) begin
        error_slot_early <= beat_slot;
        err_slot         <= error_slot_early;
    end

    // -------------------------------------------------------------------------
    // Plane close
    // -------------------------------------------------------------------------

    // Counted from the load of a plane's final beat: four rows, then the lane
    // and histogram latencies.
    reg       close_busy;
    reg [5:0] close_count;

    always @(posedge sequencer_clk) begin
        if (core_rst) begin
            close_busy  <= 1'b0;
            close_valid <= 1'b0;
        end else begin
            if (load && plane_final)
                close_busy <= 1'b1;
            else if (close_count == 6'd1)
                close_busy <= 1'b0;
            close_valid <= close_busy && (close_count == 6'd1);
        end
    end

    always @(posedge sequencer_clk) begin
        if (load && plane_final) begin
            close_count <= (plane == 2'd0) ? LUMA_WAIT : CHROMA_WAIT;
            close_plane <= plane;
            close_slot  <= beat_slot;
        end else if (close_busy) begin
            close_count <= close_count - 6'd1;
        end
    end

endmodule
