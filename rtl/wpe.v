// =============================================================================
// wpe.v
// Baddeck-WPE weighted-prediction estimator top level
// =============================================================================

module wpe #(
    parameter LANE_GROUPS = 2,
    parameter WORD_ROWS   = 1
) (
    input          clk,
    input          rst_n,
    input          hclk,
    input          hresetn,

    input  [255:0] px_data,
    input  [11:0]  px_region,
    input  [1:0]   px_plane,
    input  [1:0]   px_ref,
    input          px_valid,
    output         px_ready,

    output [191:0] rec_data,
    output         rec_valid,
    input          rec_ready,

    input          hsel,
    input  [11:0]  haddr,
    input  [1:0]   htrans,
    input          hwrite,
    input  [2:0]   hsize,
    input  [31:0]  hwdata,
    input          hready,
    output         hreadyout,
    output [31:0]  hrdata,
    output         hresp,

    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    localparam G = LANE_GROUPS;

    // Latencies of the statistics lanes and histograms after a group's last
    // row of a plane. They must match the constants in those modules, because
    // the plane close is timed from them.
    localparam LANE_LATENCY = 2;
    localparam HIST_LATENCY = 2;
    localparam LUMA_WAIT    = (LANE_LATENCY > HIST_LATENCY) ? LANE_LATENCY : HIST_LATENCY;

    // Scan chains are stitched in the layout
    assign scan_out = 8'd0;

    // -------------------------------------------------------------------------
    // Compute reset
    // -------------------------------------------------------------------------

    // The ports close on the synchroniser output, and the logic behind them
    // resets one cycle later.
    wire ports_open;
    reg  core_rst;

    wpe_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (ports_open)
    );

    always @(posedge clk) begin
        core_rst <= !ports_open;
    end

    // -------------------------------------------------------------------------
    // Interconnect
    // -------------------------------------------------------------------------

    wire               need_next;
    wire               empty_next;
    wire               pending_next;

    wire               slot_free;
    wire               slot_free_next;
    wire [2:0]         slot_filling;
    wire [1:0]         ingest_slot;

    wire [255:0]       beat_data;
    wire [G-1:0]       beat_load;
    wire               beat_zero;
    wire [1:0]         beat_plane;
    wire [1:0]         beat_slot;
    wire [6:0]         beat_index;
    wire               beat_first;
    wire               beat_last;
    wire               beat_rr_first;

    wire               rr_start;
    wire [1:0]         rr_slot;
    wire [11:0]        rr_tag;
    wire [1:0]         rr_ref;
    wire               err_set;
    wire [1:0]         err_slot;

    wire               close_valid;
    wire [1:0]         close_plane;
    wire [1:0]         close_slot;

    wire               read_valid;
    wire [1:0]         read_slot;
    wire [8:0]         read_row;
    wire [2*G-1:0]     read_plane;
    wire [G-1:0]       read_first;
    wire [G-1:0]       read_last;

    wire [1:0]         wt_slot;
    wire [1:0]         wt_plane;
    wire [7:0]         wt_w;
    wire [7:0]         wt_o;
    wire [7:0]         wt_o0;

    wire [G*4*18-1:0]  lane_sx;
    wire [G*4*18-1:0]  lane_sy;
    wire [G*4*26-1:0]  lane_sxx;
    wire [G*4*26-1:0]  lane_sxy;
    wire [G*32*11-1:0] hist_cur;
    wire [G*32*11-1:0] hist_ref;

    wire [3*G-1:0]     sum_valid;
    wire [6*G-1:0]     sum_plane;
    wire [63*G-1:0]    sum;

    wire               fit_done;
    wire [1:0]         fit_done_slot;

    wire [1:0]         rd_slot;
    wire [11:0]        rd_tag;
    wire [1:0]         rd_ref;
    wire               rd_error;
    wire               rd_fade;
    wire               rd_flash;
    wire [2:0]         rd_flat;
    wire [23:0]        rd_w;
    wire [23:0]        rd_o;
    wire [23:0]        rd_o0;

    wire               record_loaded;
    wire [1:0]         record_slot;
    wire               record_sent;
    wire               record_error;

    wire [11:0]        t_fade;
    wire [11:0]        t_flash;

    // -------------------------------------------------------------------------
    // Stream port and ingest
    // -------------------------------------------------------------------------

    wpe_stream_port #(
        .GROUPS             (G),
        .LUMA_CLOSE_DELAY   (4 + LUMA_WAIT),
        .CHROMA_CLOSE_DELAY (4 + LANE_LATENCY)
    ) u_stream_port (
        .clk            (clk),
        .core_rst       (core_rst),
        .ports_open     (ports_open),
        .scan_en        (scan_en),
        .px_data        (px_data),
        .px_region      (px_region),
        .px_plane       (px_plane),
        .px_ref         (px_ref),
        .px_valid       (px_valid),
        .px_ready       (px_ready),
        .rec_ready      (rec_ready),
        .pending_next   (pending_next),
        .need_next      (need_next),
        .empty_next     (empty_next),
        .slot_free      (slot_free),
        .slot_free_next (slot_free_next),
        .ingest_slot    (ingest_slot),
        .beat_data      (beat_data),
        .beat_load      (beat_load),
        .beat_zero      (beat_zero),
        .beat_plane     (beat_plane),
        .beat_slot      (beat_slot),
        .beat_index     (beat_index),
        .beat_first     (beat_first),
        .beat_last      (beat_last),
        .beat_rr_first  (beat_rr_first),
        .rr_start       (rr_start),
        .rr_slot        (rr_slot),
        .rr_tag         (rr_tag),
        .rr_ref         (rr_ref),
        .err_set        (err_set),
        .err_slot       (err_slot),
        .close_valid    (close_valid),
        .close_plane    (close_plane),
        .close_slot     (close_slot)
    );

    // -------------------------------------------------------------------------
    // Buffer manager
    // -------------------------------------------------------------------------

    wpe_buffer_manager #(
        .GROUPS (G)
    ) u_buffer_manager (
        .clk            (clk),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .rec_ready      (rec_ready),
        .pending_next   (pending_next),
        .need_next      (need_next),
        .empty_next     (empty_next),
        .rr_start       (rr_start),
        .rr_slot        (rr_slot),
        .fit_done       (fit_done),
        .fit_done_slot  (fit_done_slot),
        .record_loaded  (record_loaded),
        .record_slot    (record_slot),
        .slot_free      (slot_free),
        .slot_free_next (slot_free_next),
        .slot_filling   (slot_filling),
        .ingest_slot    (ingest_slot),
        .read_valid     (read_valid),
        .read_slot      (read_slot),
        .read_row       (read_row),
        .read_plane     (read_plane),
        .read_first     (read_first),
        .read_last      (read_last),
        .wt_slot        (wt_slot),
        .wt_plane       (wt_plane)
    );

    // -------------------------------------------------------------------------
    // Lane groups
    // -------------------------------------------------------------------------

    genvar g;
    generate
        for (g = 0; g < G; g = g + 1) begin : group
            wpe_lane_group #(
                .WORD_ROWS (WORD_ROWS)
            ) u_lane_group (
                .clk           (clk),
                .core_rst      (core_rst),
                .scan_en       (scan_en),
                .rec_ready     (rec_ready),
                .pending_next  (pending_next),
                .need_next     (need_next),
                .empty_next    (empty_next),
                .beat_data     (beat_data),
                .beat_load     (beat_load[g]),
                .beat_zero     (beat_zero),
                .beat_plane    (beat_plane),
                .beat_slot     (beat_slot),
                .beat_index    (beat_index),
                .beat_first    (beat_first),
                .beat_last     (beat_last),
                .beat_rr_first (beat_rr_first),
                .read_valid    (read_valid),
                .read_slot     (read_slot),
                .read_row      (read_row),
                .read_plane    (read_plane[2*g +: 2]),
                .read_first    (read_first[g]),
                .read_last     (read_last[g]),
                .wt_w          (wt_w),
                .wt_o          (wt_o),
                .wt_o0         (wt_o0),
                .lane_sx       (lane_sx[72*g +: 72]),
                .lane_sy       (lane_sy[72*g +: 72]),
                .lane_sxx      (lane_sxx[104*g +: 104]),
                .lane_sxy      (lane_sxy[104*g +: 104]),
                .hist_cur      (hist_cur[352*g +: 352]),
                .hist_ref      (hist_ref[352*g +: 352]),
                .sum_valid     (sum_valid[3*g +: 3]),
                .sum_plane     (sum_plane[6*g +: 6]),
                .sum           (sum[63*g +: 63])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Fit and classify
    // -------------------------------------------------------------------------

    wire fit_enable;
    wire fit_clk;

    wpe_step u_fit_step (
        .clk          (clk),
        .core_rst     (core_rst),
        .rec_ready    (rec_ready),
        .pending_next (pending_next),
        .need_next    (need_next),
        .empty_next   (empty_next),
        .step         (),
        .enable       (fit_enable)
    );

    wpe_clock_gate u_fit_gate (
        .clk         (clk),
        .enable      (fit_enable),
        .test_enable (scan_en),
        .gated_clk   (fit_clk)
    );

    wpe_fit #(
        .G (G)
    ) u_fit (
        .clk           (fit_clk),
        .rst           (core_rst),
        .lane_sx       (lane_sx),
        .lane_sy       (lane_sy),
        .lane_sxx      (lane_sxx),
        .lane_sxy      (lane_sxy),
        .hist_cur      (hist_cur),
        .hist_ref      (hist_ref),
        .close_valid   (close_valid),
        .close_plane   (close_plane),
        .close_slot    (close_slot),
        .rr_start      (rr_start),
        .rr_slot       (rr_slot),
        .rr_tag        (rr_tag),
        .rr_ref        (rr_ref),
        .err_set       (err_set),
        .err_slot      (err_slot),
        .t_fade        (t_fade),
        .t_flash       (t_flash),
        .fit_done      (fit_done),
        .fit_done_slot (fit_done_slot),
        .wt_slot       (wt_slot),
        .wt_plane      (wt_plane),
        .wt_w          (wt_w),
        .wt_o          (wt_o),
        .wt_o0         (wt_o0),
        .rd_slot       (rd_slot),
        .rd_tag        (rd_tag),
        .rd_ref        (rd_ref),
        .rd_error      (rd_error),
        .rd_fade       (rd_fade),
        .rd_flash      (rd_flash),
        .rd_flat       (rd_flat),
        .rd_w          (rd_w),
        .rd_o          (rd_o),
        .rd_o0         (rd_o0)
    );

    // Fit budget of 256/G steps from an RR's last beat to its slot's release
    // to the candidate pass. It is counted on the fit's clock, which ticks
    // on a step and at every clk edge of a compute reset, because a count of
    // clk cycles would also count stalls. A slot still filling but no longer
    // on the beat bus waits for its fit.
    //
    // The property reads the beat bus FIT_BUDGET ticks back, so it is judged
    // only where core_rst was low at every tick of that window: the state
    // read back was then taken after a reset had cleared the registers, and
    // never before one, at power-up or in traffic. core_rst is read at this
    // tick (the disable condition), at every eighth tick back and at the far
    // end of the window. That sees every reset in it, since a legal compute
    // reset keeps core_rst high for at least nine ticks (interface, section
    // 8.1: edges A+3 to B+2, with rst_n low for five clk and two hclk
    // periods). The 32 reads reach the 256 ticks of G = 1; at G = 2 and 3
    // the reads beyond the far end fall on it.
    localparam FIT_BUDGET = 256 / G;
    localparam LAST_GROUP = 95 % G;

    function automatic integer tick_back(input integer i);
        tick_back = (8 * i < FIT_BUDGET) ? 8 * i : FIT_BUDGET;
    endfunction

    fit_within_budget: assert property (
        @(posedge fit_clk) disable iff (core_rst !== 1'b0 || scan_en !== 1'b0)
        $past(beat_load[LAST_GROUP] && beat_plane == 2'd2 && beat_last, FIT_BUDGET)
        && {$past(core_rst, tick_back(1)), $past(core_rst, tick_back(2)), $past(core_rst, tick_back(3)),
            $past(core_rst, tick_back(4)), $past(core_rst, tick_back(5)), $past(core_rst, tick_back(6)),
            $past(core_rst, tick_back(7)), $past(core_rst, tick_back(8)), $past(core_rst, tick_back(9)),
            $past(core_rst, tick_back(10)), $past(core_rst, tick_back(11)), $past(core_rst, tick_back(12)),
            $past(core_rst, tick_back(13)), $past(core_rst, tick_back(14)), $past(core_rst, tick_back(15)),
            $past(core_rst, tick_back(16)), $past(core_rst, tick_back(17)), $past(core_rst, tick_back(18)),
            $past(core_rst, tick_back(19)), $past(core_rst, tick_back(20)), $past(core_rst, tick_back(21)),
            $past(core_rst, tick_back(22)), $past(core_rst, tick_back(23)), $past(core_rst, tick_back(24)),
            $past(core_rst, tick_back(25)), $past(core_rst, tick_back(26)), $past(core_rst, tick_back(27)),
            $past(core_rst, tick_back(28)), $past(core_rst, tick_back(29)), $past(core_rst, tick_back(30)),
            $past(core_rst, tick_back(31)), $past(core_rst, tick_back(32))} === 32'd0
            |-> !(slot_filling[$past(beat_slot, FIT_BUDGET)] && beat_slot != $past(beat_slot, FIT_BUDGET))
    );

    // -------------------------------------------------------------------------
    // Record
    // -------------------------------------------------------------------------

    wpe_record #(
        .GROUPS (G)
    ) u_record (
        .clk           (clk),
        .core_rst      (core_rst),
        .ports_open    (ports_open),
        .scan_en       (scan_en),
        .rec_ready     (rec_ready),
        .need_next     (need_next),
        .empty_next    (empty_next),
        .pending_next  (pending_next),
        .sum_valid     (sum_valid),
        .sum_plane     (sum_plane),
        .sum           (sum),
        .rd_slot       (rd_slot),
        .rd_tag        (rd_tag),
        .rd_ref        (rd_ref),
        .rd_error      (rd_error),
        .rd_fade       (rd_fade),
        .rd_flash      (rd_flash),
        .rd_flat       (rd_flat),
        .rd_w          (rd_w),
        .rd_o          (rd_o),
        .rd_o0         (rd_o0),
        .record_loaded (record_loaded),
        .record_slot   (record_slot),
        .rec_data      (rec_data),
        .rec_valid     (rec_valid),
        .record_sent   (record_sent),
        .record_error  (record_error)
    );

    // -------------------------------------------------------------------------
    // Register file
    // -------------------------------------------------------------------------

    wpe_ahb_regs #(
        .LANE_GROUPS (G),
        .WORD_ROWS   (WORD_ROWS)
    ) u_ahb_regs (
        .hclk         (hclk),
        .hresetn      (hresetn),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hwdata       (hwdata),
        .hready       (hready),
        .hreadyout    (hreadyout),
        .hrdata       (hrdata),
        .hresp        (hresp),
        .rst_n        (rst_n),
        .clk          (clk),
        .core_rst     (core_rst),
        .record_sent  (record_sent),
        .record_error (record_error),
        .t_fade       (t_fade),
        .t_flash      (t_flash)
    );

endmodule
