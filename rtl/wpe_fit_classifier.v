// ============================================================================
// wpe_fit_classifier.v
// Histogram remap distances and fade/flash flags
// ============================================================================

module wpe_fit_classifier (
    input              clk,
    input              rst,
    input              start,
    input        [1:0] start_slot,
    input  [32*11-1:0] hist_cur,
    input  [32*11-1:0] hist_ref,
    input       [11:0] t_fade,
    input       [11:0] t_flash,
    input              fit_valid,
    input        [7:0] fit_w,
    input        [7:0] fit_o,
    output reg         done,
    output reg   [1:0] done_slot,
    output reg         fade,
    output reg         flash
);

    // Both distances come from one scan engine. The remap is monotonic in the
    // bin, so the reference bins that land on one target form a single run,
    // and the distance is sum Hcur + sum Href - 2 * sum over runs of
    // min(Hcur[target], run). The first pass uses the identity (64, 0) and
    // also sums both histograms, the second uses the luma fit. A pass takes
    // 37 cycles. The fit pass starts when the identity pass has ended and the
    // luma fit is known, so fade and flash are written 83 cycles after the
    // luma close, and the histograms are free long before the next luma
    // close (128 cycles at the earliest).

    // -------------------------------------------------------------------------
    // Sequencing
    // -------------------------------------------------------------------------

    reg  [1:0] slot;
    reg [11:0] fade_threshold;
    reg [11:0] flash_threshold;
    reg        fit_ready;
    reg  [7:0] luma_w;
    reg  [7:0] luma_o;
    reg        awaiting_fit;
    reg        second_pass;
    reg        scanning;
    reg  [4:0] bin;
    reg [12:0] position;
    reg  [7:0] pass_weight;
    reg  [7:0] offset;
    reg        pass_end;
    reg        deciding;

    wire begin_fit_pass = awaiting_fit && fit_ready;

    always @(posedge clk) begin
        if (rst) begin
            fit_ready <= 1'b0;
            awaiting_fit <= 1'b0;
            scanning <= 1'b0;
            second_pass <= 1'b0;
            deciding <= 1'b0;
        end else begin
            if (start)
                fit_ready <= 1'b0;
            else if (fit_valid)
                fit_ready <= 1'b1;
            else if (begin_fit_pass)
                fit_ready <= 1'b0;

            if (start) begin
                scanning <= 1'b1;
                second_pass <= 1'b0;
                awaiting_fit <= 1'b0;
            end else if (begin_fit_pass) begin
                scanning <= 1'b1;
                second_pass <= 1'b1;
                awaiting_fit <= 1'b0;
            end else begin
                if (scanning && bin == 5'd31)
                    scanning <= 1'b0;
                if (pass_end && !second_pass)
                    awaiting_fit <= 1'b1;
            end

            deciding <= pass_end && second_pass;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            slot <= start_slot;
            fade_threshold <= t_fade;
            flash_threshold <= t_flash;
        end
        if (fit_valid) begin
            luma_w <= fit_w;
            luma_o <= fit_o;
        end
    end

    // position = ((8b + 4) * w + 32) / 8 rounded down, which steps by w
    wire [12:0] fit_start = {{5{luma_w[7]}}, luma_w} + 13'd8;

    always @(posedge clk) begin
        if (start) begin
            bin <= 5'd0;
            position <= 13'd36;
            pass_weight <= 8'd64;
            offset <= 8'd0;
        end else if (begin_fit_pass) begin
            bin <= 5'd0;
            position <= {fit_start[12], fit_start[12:1]};
            pass_weight <= luma_w;
            offset <= luma_o;
        end else if (scanning) begin
            bin <= bin + 5'd1;
            position <= position + {{5{pass_weight[7]}}, pass_weight};
        end
    end

    // -------------------------------------------------------------------------
    // Stage A: target bin
    // -------------------------------------------------------------------------

    wire [10:0] level = {position[12], position[12:3]} + {{3{offset[7]}}, offset};
    wire  [4:0] target = level[10] ? 5'd0 : (level[9:8] != 2'b00) ? 5'd31 : level[7:3];

    reg        a_valid;
    reg        a_first;
    reg        a_last;
    reg  [4:0] a_target;
    reg [10:0] a_ref;

    always @(posedge clk) begin
        if (rst)
            a_valid <= 1'b0;
        else
            a_valid <= scanning;
    end

    always @(posedge clk) begin
        a_first <= (bin == 5'd0);
        a_last <= (bin == 5'd31);
        a_target <= target;
        a_ref <= hist_ref[bin*11 +: 11];
    end

    // -------------------------------------------------------------------------
    // Stage B: runs of equal target
    // -------------------------------------------------------------------------

    reg [15:0] run;
    reg  [4:0] run_target;
    reg        flush;
    reg        c_valid;
    reg        c_last;
    reg [10:0] c_cur;
    reg [15:0] c_run;

    wire close_run = (a_valid && !a_first && a_target != run_target) || flush;

    always @(posedge clk) begin
        if (rst) begin
            flush <= 1'b0;
            c_valid <= 1'b0;
            c_last <= 1'b0;
        end else begin
            flush <= a_valid && a_last;
            c_valid <= close_run;
            c_last <= flush;
        end
    end

    always @(posedge clk) begin
        if (close_run) begin
            c_cur <= hist_cur[run_target*11 +: 11];
            c_run <= run;
        end
        if (a_valid) begin
            if (a_first || a_target != run_target) begin
                run <= {5'd0, a_ref};
                run_target <= a_target;
            end else begin
                run <= run + {5'd0, a_ref};
            end
        end
    end

    // -------------------------------------------------------------------------
    // Stages C and D: overlap and totals
    // -------------------------------------------------------------------------

    reg        d_valid;
    reg        d_last;
    reg [10:0] d_smaller;
    reg [15:0] overlap;
    reg [15:0] total_cur;
    reg [15:0] total_ref;
    reg [16:0] distance_id;
    reg [16:0] distance_fit;

    wire [16:0] distance = {1'b0, total_cur} + {1'b0, total_ref} - {overlap, 1'b0};

    always @(posedge clk) begin
        if (rst) begin
            d_valid <= 1'b0;
            d_last <= 1'b0;
            pass_end <= 1'b0;
        end else begin
            d_valid <= c_valid;
            d_last <= c_valid && c_last;
            pass_end <= d_valid && d_last;
        end
    end

    always @(posedge clk) begin
        if (c_valid)
            d_smaller <= ({5'd0, c_cur} < c_run) ? c_cur : c_run[10:0];
        if (start || begin_fit_pass)
            overlap <= 16'd0;
        else if (d_valid)
            overlap <= overlap + {5'd0, d_smaller};
        if (start) begin
            total_cur <= 16'd0;
            total_ref <= 16'd0;
        end else if (c_valid && !second_pass) begin
            total_cur <= total_cur + {5'd0, c_cur};
            total_ref <= total_ref + c_run;
        end
        if (pass_end) begin
            if (second_pass)
                distance_fit <= distance;
            else
                distance_id <= distance;
        end
    end

    // -------------------------------------------------------------------------
    // Flags
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst)
            done <= 1'b0;
        else
            done <= deciding;
    end

    always @(posedge clk) begin
        if (deciding) begin
            done_slot <= slot;
            fade <= (distance_id > {5'd0, fade_threshold}) && (distance_fit <= {5'd0, fade_threshold});
            flash <= (distance_id > {5'd0, flash_threshold}) && (distance_fit > {5'd0, fade_threshold});
        end
    end

endmodule
