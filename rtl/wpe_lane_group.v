// =============================================================================
// wpe_lane_group.v
// Beat rows, statistics, buffer SRAMs and candidate rows
// =============================================================================

module wpe_lane_group #(
    parameter WORD_ROWS = 1
) (
    input                clk,
    input                core_rst,
    input                scan_en,

    input                rec_ready,
    input                pending_next,
    input                need_next,
    input                empty_next,

    input  [255:0]       beat_data,
    input                beat_load,
    input                beat_zero,
    input  [1:0]         beat_plane,
    input  [1:0]         beat_slot,
    input  [6:0]         beat_index,
    input                beat_first,
    input                beat_last,
    input                beat_rr_first,

    input                read_valid,
    input  [1:0]         read_slot,
    input  [8:0]         read_row,
    input  [1:0]         read_plane,
    input                read_first,
    input                read_last,

    input  [7:0]         wt_w,
    input  [7:0]         wt_o,
    input  [7:0]         wt_o0,

    output [4*18-1:0]    lane_sx,
    output [4*18-1:0]    lane_sy,
    output [4*26-1:0]    lane_sxx,
    output [4*26-1:0]    lane_sxy,
    output [32*11-1:0]   hist_cur,
    output [32*11-1:0]   hist_ref,

    output [2:0]         sum_valid,
    output [3*2-1:0]     sum_plane,
    output [3*21-1:0]    sum
);

    // -------------------------------------------------------------------------
    // Step copies
    // -------------------------------------------------------------------------

    // One copy serves the ingest side (rows, lanes, histograms), the other
    // the buffer side (SRAMs, read data, candidate rows).
    wire ingest_enable;
    wire buffer_enable;

    wpe_step u_ingest_step (
        .clk          (clk),
        .core_rst     (core_rst),
        .rec_ready    (rec_ready),
        .pending_next (pending_next),
        .need_next    (need_next),
        .empty_next   (empty_next),
        .step         (),
        .enable       (ingest_enable)
    );

    wpe_step u_buffer_step (
        .clk          (clk),
        .core_rst     (core_rst),
        .rec_ready    (rec_ready),
        .pending_next (pending_next),
        .need_next    (need_next),
        .empty_next   (empty_next),
        .step         (),
        .enable       (buffer_enable)
    );

    // -------------------------------------------------------------------------
    // Beat rows
    // -------------------------------------------------------------------------

    // The beat shifts down one row a cycle, so row register 0 always holds
    // the row being presented.
    wire [255:0] beat_rows;
    wire [3:0]   row_clk;

    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : row_bank
            wire [63:0] loaded = beat_zero ? 64'd0 : beat_data[64*r +: 64];
            wire [63:0] above;
            reg  [63:0] word;

            if (r < 3) begin : shift
                assign above = beat_rows[64*(r+1) +: 64];
            end else begin : top
                assign above = 64'd0;
            end

            wpe_clock_gate u_gate (
                .clk         (clk),
                .enable      (ingest_enable),
                .test_enable (scan_en),
                .gated_clk   (row_clk[r])
            );

            always @(posedge row_clk[r]) begin
                if (beat_load)
                    word <= loaded;
                else
                    word <= above;
            end

            assign beat_rows[64*r +: 64] = word;
        end
    endgenerate

    wire [63:0] row_word = beat_rows[63:0];

    // -------------------------------------------------------------------------
    // Row control
    // -------------------------------------------------------------------------

    wire control_clk;

    wpe_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (ingest_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    reg       row_valid;
    reg [1:0] row_number;
    reg       row_first;
    reg       row_last;
    reg       row_luma;
    reg       row_hist_first;
    reg       beat_last_q;
    reg [1:0] row_slot;
    reg [6:0] row_index;

    always @(posedge control_clk) begin
        if (core_rst) begin
            row_valid      <= 1'b0;
            row_first      <= 1'b0;
            row_last       <= 1'b0;
            row_luma       <= 1'b0;
            row_hist_first <= 1'b0;
        end else if (beat_load) begin
            row_valid      <= 1'b1;
            row_first      <= beat_first;
            row_last       <= 1'b0;
            row_luma       <= beat_plane == 2'd0;
            row_hist_first <= beat_rr_first;
        end else begin
            row_valid      <= row_valid && (row_number != 2'd3);
            row_first      <= 1'b0;
            row_last       <= row_valid && (row_number == 2'd2) && beat_last_q;
            row_luma       <= row_luma && (row_number != 2'd3);
            row_hist_first <= 1'b0;
        end
    end

    always @(posedge control_clk) begin
        if (beat_load) begin
            row_number  <= 2'd0;
            beat_last_q <= beat_last;
            row_slot    <= beat_slot;
            row_index   <= beat_index;
        end else begin
            row_number  <= row_number + 2'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Statistics lanes and histograms
    // -------------------------------------------------------------------------

    wire [31:0] current_samples;
    wire [31:0] reference_samples;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : lane
            wire lane_clk;

            assign current_samples[8*c +: 8]   = row_word[16*c +: 8];
            assign reference_samples[8*c +: 8] = row_word[16*c+8 +: 8];

            wpe_clock_gate u_gate (
                .clk         (clk),
                .enable      (ingest_enable),
                .test_enable (scan_en),
                .gated_clk   (lane_clk)
            );

            wpe_stat_lane u_lane (
                .clk        (lane_clk),
                .rst        (core_rst),
                .in_valid   (row_valid),
                .in_first   (row_first),
                .in_last    (row_last),
                .x          (row_word[16*c+8 +: 8]),
                .y          (row_word[16*c +: 8]),
                .hold_sx    (lane_sx[18*c +: 18]),
                .hold_sy    (lane_sy[18*c +: 18]),
                .hold_sxx   (lane_sxx[26*c +: 26]),
                .hold_sxy   (lane_sxy[26*c +: 26]),
                .hold_valid ()
            );
        end
    endgenerate

    wire current_hist_clk;
    wire reference_hist_clk;

    wpe_clock_gate u_current_hist_gate (
        .clk         (clk),
        .enable      (ingest_enable),
        .test_enable (scan_en),
        .gated_clk   (current_hist_clk)
    );

    wpe_clock_gate u_reference_hist_gate (
        .clk         (clk),
        .enable      (ingest_enable),
        .test_enable (scan_en),
        .gated_clk   (reference_hist_clk)
    );

    wpe_histogram u_current_hist (
        .clk        (current_hist_clk),
        .rst        (core_rst),
        .in_valid   (row_luma),
        .in_first   (row_hist_first),
        .samples    (current_samples),
        .bin_counts (hist_cur)
    );

    wpe_histogram u_reference_hist (
        .clk        (reference_hist_clk),
        .rst        (core_rst),
        .in_valid   (row_luma),
        .in_first   (row_hist_first),
        .samples    (reference_samples),
        .bin_counts (hist_ref)
    );

    // -------------------------------------------------------------------------
    // SRAM write and control registers
    // -------------------------------------------------------------------------

    // A memory word holds one row (six 256x64 macros) or two (three 256x128)
    localparam NARROW_MACROS = (WORD_ROWS == 1) ? 6 : 0;
    localparam WIDE_MACROS   = (WORD_ROWS == 2) ? 3 : 0;
    localparam MACROS        = NARROW_MACROS + WIDE_MACROS;

    wire write_clk;

    wpe_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (buffer_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    // Slot s owns macros 2s and 2s+1, and row r goes to the one of parity r
    // at address r/2. Reads and writes are always to different slots.
    //
    // With two rows a word, slot s owns macro s, and rows 2k and 2k+1 form
    // word k with the even row in the low half. The word is written on the
    // odd row, from the staging register (even row) and write_data (odd
    // row), and read on the even row. Half-word h of macro m is source
    // 2m+h of the read mux, so the source index has the same form in both
    // mappings.
    wire [2:0] write_macro = {row_slot, row_number[0]};
    wire [2:0] read_macro  = {read_slot, read_row[0]};
    wire [7:0] write_addr  = {row_index, row_number[1]};
    wire [7:0] read_addr   = read_row[8:1];

    reg [63:0]       write_data;
    reg [63:0]       write_stage;
    reg [MACROS-1:0] macro_ce;
    reg [MACROS-1:0] macro_we;
    reg [7:0]        macro_addr [0:MACROS-1];

    always @(posedge write_clk) begin
        write_data <= row_word;
    end

    // Rows of a beat come on consecutive steps, so at the odd row's edge
    // write_data still holds the even row.
    always @(posedge write_clk) begin
        if (WORD_ROWS == 2)
            write_stage <= write_data;
    end

    genvar m;
    generate
        for (m = 0; m < MACROS; m = m + 1) begin : control
            wire write_hit = row_valid && (write_macro == WORD_ROWS * m + WORD_ROWS - 1);
            wire read_hit  = read_valid && (read_macro == WORD_ROWS * m);

            always @(posedge write_clk) begin
                if (core_rst) begin
                    macro_ce[m] <= 1'b0;
                    macro_we[m] <= 1'b0;
                end else begin
                    macro_ce[m] <= write_hit || read_hit;
                    macro_we[m] <= write_hit;
                end
            end

            always @(posedge write_clk) begin
                macro_addr[m] <= write_hit ? write_addr : read_addr;
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // SRAMs
    // -------------------------------------------------------------------------

    wire [63:0] macro_rdata [0:5];

    generate
        for (m = 0; m < NARROW_MACROS; m = m + 1) begin : sram
            wpe_sram_256x64 u_sram (
                .clk         (clk),
                .core_rst    (core_rst),
                .step_enable (buffer_enable),
                .test_enable (scan_en),
                .ce          (macro_ce[m]),
                .we          (macro_we[m]),
                .addr        (macro_addr[m]),
                .wdata       (write_data),
                .rdata       (macro_rdata[m])
            );
        end

        for (m = 0; m < WIDE_MACROS; m = m + 1) begin : wide_sram
            wpe_sram_256x128 u_sram (
                .clk         (clk),
                .core_rst    (core_rst),
                .step_enable (buffer_enable),
                .test_enable (scan_en),
                .ce          (macro_ce[m]),
                .we          (macro_we[m]),
                .addr        (macro_addr[m]),
                .wdata       ({write_data, write_stage}),
                .rdata       ({macro_rdata[2*m+1], macro_rdata[2*m]})
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Read data and row flags
    // -------------------------------------------------------------------------

    wire read_clk;

    wpe_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (buffer_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // Flags: valid, first, last, plane, row within the block
    localparam FLAG_W = 7;

    wire [FLAG_W-1:0] read_flags = {read_valid, read_first, read_last, read_plane, read_row[1:0]};

    reg [FLAG_W-1:0] flags_issue;
    reg [FLAG_W-1:0] flags_macro;
    reg [FLAG_W-1:0] flags_word;
    reg [2:0]        macro_issue;
    reg [2:0]        macro_out;
    reg [63:0]       read_word;
    reg [63:0]       macro_word;

    always @* begin
        case (macro_out)
            3'd0:    macro_word = macro_rdata[0];
            3'd1:    macro_word = macro_rdata[1];
            3'd2:    macro_word = macro_rdata[2];
            3'd3:    macro_word = macro_rdata[3];
            3'd4:    macro_word = macro_rdata[4];
            default: macro_word = macro_rdata[5];
        endcase
    end

    always @(posedge read_clk) begin
        if (core_rst) begin
            flags_issue <= {FLAG_W{1'b0}};
            flags_macro <= {FLAG_W{1'b0}};
            flags_word  <= {FLAG_W{1'b0}};
        end else begin
            flags_issue <= read_flags;
            flags_macro <= flags_issue;
            flags_word  <= flags_macro;
        end
    end

    // The macro is read at the edge after its control registers load, and
    // its output is taken exactly one cycle later.
    always @(posedge read_clk) begin
        macro_issue <= read_macro;
        macro_out   <= macro_issue;
        read_word   <= macro_word;
    end

    // A word that a macro reads at a step edge is taken into read_word at
    // the next step edge, the first at which that macro can be clocked again
    // (its gate opens only on a step in which it is accessed). The first
    // assertion: macro_out selects that macro after its read edge. The
    // second: in a stall macro_out holds, so it still selects the macro at
    // the step edge that takes the word.
    generate
        for (m = 0; m < NARROW_MACROS; m = m + 1) begin : read_taken
            word_selected_after_read: assert property (
                @(posedge clk) disable iff (core_rst !== 1'b0 || scan_en !== 1'b0)
                (buffer_enable && macro_ce[m] && !macro_we[m]) |=> (macro_out === m)
            );
        end
    endgenerate

    selection_held_in_stall: assert property (
        @(posedge clk) disable iff (core_rst !== 1'b0 || scan_en !== 1'b0)
        !buffer_enable |=> $stable(macro_out)
    );

    // A wide macro's high half is taken at the edge of its next read, so
    // read_word relies on the macro's output changing only after the edge
    // (hold from the macro's clock pin, timed at FF). Counted on read_clk,
    // which ticks only on a step: after a read the next step edge takes the
    // low half with the macro's enable low, so that the macro gets no edge
    // there, and the step edge after it takes the high half. In a stall the
    // macro gets no edge at all (macro_clocked_on_access in its wrapper).
    // The read term is written out in each property, because Verilator
    // samples a wire of the loop body as one signal for every iteration.
    generate
        for (m = 0; m < WIDE_MACROS; m = m + 1) begin : halves_taken
            low_half_taken: assert property (
                @(posedge read_clk) disable iff (core_rst !== 1'b0 || scan_en !== 1'b0)
                (macro_ce[m] && !macro_we[m]) |=> (macro_out === 2*m && macro_ce[m] === 1'b0)
            );

            high_half_taken: assert property (
                @(posedge read_clk) disable iff (core_rst !== 1'b0 || scan_en !== 1'b0)
                $past(macro_ce[m] && !macro_we[m] && !core_rst, 2) && $past(!core_rst) |-> (macro_out === 2*m + 1)
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Weight copy
    // -------------------------------------------------------------------------

    wire weight_clk;

    wpe_clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (buffer_enable),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    reg [7:0] weight_w;
    reg [7:0] weight_o;
    reg [7:0] weight_o0;

    always @(posedge weight_clk) begin
        weight_w  <= wt_w;
        weight_o  <= wt_o;
        weight_o0 <= wt_o0;
    end

    // -------------------------------------------------------------------------
    // Candidate rows
    // -------------------------------------------------------------------------

    wire       word_valid = flags_word[6];
    wire       word_first = flags_word[5];
    wire       word_last  = flags_word[4];
    wire [1:0] word_plane = flags_word[3:2];
    wire [1:0] word_row   = flags_word[1:0];

    wire [7:0] row_w [0:2];
    wire [7:0] row_o [0:2];

    assign row_w[0] = 8'd64;
    assign row_o[0] = 8'd0;
    assign row_w[1] = 8'd64;
    assign row_o[1] = weight_o0;
    assign row_w[2] = weight_w;
    assign row_o[2] = weight_o;

    generate
        for (r = 0; r < 3; r = r + 1) begin : candidate
            wire candidate_clk;

            wpe_clock_gate u_gate (
                .clk         (clk),
                .enable      (buffer_enable),
                .test_enable (scan_en),
                .gated_clk   (candidate_clk)
            );

            wpe_candidate_row #(
                .MODE (r)
            ) u_row (
                .clk       (candidate_clk),
                .rst       (core_rst),
                .in_valid  (word_valid),
                .in_first  (word_first),
                .in_last   (word_last),
                .in_row    (word_row),
                .in_plane  (word_plane),
                .in_word   (read_word),
                .w_in      (row_w[r]),
                .o_in      (row_o[r]),
                .sum_valid (sum_valid[r]),
                .sum_plane (sum_plane[2*r +: 2]),
                .sum       (sum[21*r +: 21])
            );
        end
    endgenerate

endmodule
