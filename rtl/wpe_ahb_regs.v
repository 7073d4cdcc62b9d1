// =============================================================================
// wpe_ahb_regs.v
// AHB-Lite register file with its clock-domain crossings
// =============================================================================

module wpe_ahb_regs #(
    parameter LANE_GROUPS = 2,
    parameter WORD_ROWS   = 1
) (
    input             hclk,
    input             hresetn,
    input             hsel,
    input      [11:0] haddr,
    input      [1:0]  htrans,
    input             hwrite,
    input      [2:0]  hsize,
    input      [31:0] hwdata,
    input             hready,
    output            hreadyout,
    output     [31:0] hrdata,
    output            hresp,
    input             rst_n,
    input             clk,
    input             core_rst,
    input             record_sent,
    input             record_error,
    output reg [11:0] t_fade,
    output reg [11:0] t_flash
);

    // Bit 2 marks the wide memory
    localparam [31:0] WIDE_MEMORY     = (WORD_ROWS == 2) ? 32'h0000_0004 : 32'h0000_0000;
    localparam [31:0] ID_VALUE        = 32'h5750_4500 + LANE_GROUPS + WIDE_MEMORY;
    localparam [11:0] T_FADE_DEFAULT  = 12'h080;
    localparam [11:0] T_FLASH_DEFAULT = 12'h200;

    localparam [9:0] ID_WORD      = 10'd0;
    localparam [9:0] T_FADE_WORD  = 10'd1;
    localparam [9:0] T_FLASH_WORD = 10'd2;
    localparam [9:0] STATUS_WORD  = 10'd3;
    localparam [9:0] RECORDS_WORD = 10'd4;
    localparam [9:0] ERRORS_WORD  = 10'd5;

    // -------------------------------------------------------------------------
    // Gray code arithmetic
    // -------------------------------------------------------------------------

    // Flips bit 0 at even parity, else the bit above the lowest one
    function automatic [15:0] gray_increment;
        input [15:0] value;
        reg          odd;
        reg          lower_ones;
        integer      i;
        begin
            odd = ^value;
            lower_ones = 1'b0;
            gray_increment = value;
            gray_increment[0] = value[0] ^ !odd;
            for (i = 1; i < 16; i = i + 1) begin
                gray_increment[i] = value[i] ^ (odd & value[i-1] & !lower_ones);
                lower_ones = lower_ones | value[i-1];
            end
            gray_increment[15] = gray_increment[15] ^ (odd & value[15] & !lower_ones);
        end
    endfunction

    function automatic [15:0] gray_to_binary;
        input [15:0] value;
        integer      i;
        begin
            gray_to_binary[15] = value[15];
            for (i = 14; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i+1] ^ value[i];
        end
    endfunction

    // -------------------------------------------------------------------------
    // AHB address phase
    // -------------------------------------------------------------------------

    wire       access = hsel & htrans[1] & hready;
    wire [9:0] word   = haddr[11:2];

    reg read_id;
    reg read_fade;
    reg read_flash;
    reg read_status;
    reg read_records;
    reg read_errors;
    reg write_fade;
    reg write_flash;
    reg write_status;

    always @(posedge hclk) begin
        if (!hresetn) begin
            read_id      <= 1'b0;
            read_fade    <= 1'b0;
            read_flash   <= 1'b0;
            read_status  <= 1'b0;
            read_records <= 1'b0;
            read_errors  <= 1'b0;
            write_fade   <= 1'b0;
            write_flash  <= 1'b0;
            write_status <= 1'b0;
        end else begin
            read_id      <= access & !hwrite & (word == ID_WORD);
            read_fade    <= access & !hwrite & (word == T_FADE_WORD);
            read_flash   <= access & !hwrite & (word == T_FLASH_WORD);
            read_status  <= access & !hwrite & (word == STATUS_WORD);
            read_records <= access & !hwrite & (word == RECORDS_WORD);
            read_errors  <= access & !hwrite & (word == ERRORS_WORD);
            write_fade   <= access & hwrite & (word == T_FADE_WORD);
            write_flash  <= access & hwrite & (word == T_FLASH_WORD);
            write_status <= access & hwrite & (word == STATUS_WORD);
        end
    end

    // -------------------------------------------------------------------------
    // Threshold registers
    // -------------------------------------------------------------------------

    reg [11:0] fade_threshold;
    reg [11:0] flash_threshold;

    always @(posedge hclk) begin
        if (!hresetn) begin
            fade_threshold  <= T_FADE_DEFAULT;
            flash_threshold <= T_FLASH_DEFAULT;
        end else begin
            if (write_fade)
                fade_threshold <= hwdata[11:0];
            if (write_flash)
                flash_threshold <= hwdata[11:0];
        end
    end

    // -------------------------------------------------------------------------
    // Compute reset seen in hclk
    // -------------------------------------------------------------------------

    wire compute_active;

    wpe_reset_sync u_compute_reset_sync (
        .clk       (hclk),
        .rst_n_in  (rst_n),
        .rst_n_out (compute_active)
    );

    // -------------------------------------------------------------------------
    // Threshold handshake, hclk side
    // -------------------------------------------------------------------------

    wire       acknowledge_seen;
    reg        dirty;
    reg        request;
    reg [11:0] held_fade;
    reg [11:0] held_flash;

    wire transfer_start = hresetn & compute_active & dirty & !request & !acknowledge_seen;

    // A write on the edge that starts a transfer keeps dirty set, so the next
    // transfer carries it.
    always @(posedge hclk) begin
        if (!hresetn)
            dirty <= 1'b1;
        else if (!compute_active)
            dirty <= 1'b1;
        else
            dirty <= write_fade | write_flash | (dirty & !transfer_start);
    end

    // The request and the held values are left alone by hresetn. Dropping a
    // request that the clk side may be taking, and then reloading the held
    // values, could hand it a mix of old and new bits. A transfer in flight
    // therefore completes, and the defaults follow it because dirty is set.
    always @(posedge hclk) begin
        if (!compute_active)
            request <= 1'b0;
        else if (transfer_start)
            request <= 1'b1;
        else if (acknowledge_seen)
            request <= 1'b0;
    end

    always @(posedge hclk) begin
        if (transfer_start) begin
            held_fade  <= fade_threshold;
            held_flash <= flash_threshold;
        end
    end

    wire sync_busy = dirty | request | acknowledge_seen;

    // -------------------------------------------------------------------------
    // Threshold handshake, clk side
    // -------------------------------------------------------------------------

    wire request_seen;
    reg  acknowledge;

    wpe_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_seen)
    );

    // The acknowledge leaves reset high, so a request is taken only after it
    // has been seen low once. A request still high from before the register
    // file saw the compute reset is never captured.
    always @(posedge clk) begin
        if (core_rst)
            acknowledge <= 1'b1;
        else
            acknowledge <= request_seen;
    end

    always @(posedge clk) begin
        if (core_rst) begin
            t_fade  <= T_FADE_DEFAULT;
            t_flash <= T_FLASH_DEFAULT;
        end else if (request_seen & !acknowledge) begin
            t_fade  <= held_fade;
            t_flash <= held_flash;
        end
    end

    wpe_sync u_acknowledge_sync (
        .clk (hclk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    // -------------------------------------------------------------------------
    // Record counters, clk side
    // -------------------------------------------------------------------------

    reg [15:0] records_gray;
    reg [15:0] errors_gray;

    always @(posedge clk) begin
        if (core_rst)
            records_gray <= 16'd0;
        else if (record_sent)
            records_gray <= gray_increment(records_gray);
    end

    always @(posedge clk) begin
        if (core_rst)
            errors_gray <= 16'd0;
        else if (record_sent & record_error)
            errors_gray <= gray_increment(errors_gray);
    end

    // -------------------------------------------------------------------------
    // Record counters, hclk copies
    // -------------------------------------------------------------------------

    wire [15:0] records_seen;
    wire [15:0] errors_seen;

    wpe_sync #(
        .WIDTH (16)
    ) u_records_sync (
        .clk (hclk),
        .d   (records_gray),
        .q   (records_seen)
    );

    wpe_sync #(
        .WIDTH (16)
    ) u_errors_sync (
        .clk (hclk),
        .d   (errors_gray),
        .q   (errors_seen)
    );

    wire [15:0] records_value = gray_to_binary(records_seen);
    wire [15:0] errors_value  = gray_to_binary(errors_seen);

    reg  [15:0] records_count;
    reg  [15:0] errors_count;

    // The counters and rst_n pass through the same two stages, so each copy
    // update pairs a counter sample with an rst_n sample from the same hclk
    // edge. core_rst clears the counters at the fourth clk edge after rst_n
    // falls or later, and a sample taken during that clear, when several bits
    // change at once, also finds rst_n low and holds the copy at 0. This needs
    // rst_n held low for five clk cycles and two hclk cycles at least.
    // The copies are not cleared by hresetn, so a fabric reset neither loses
    // the counts nor sets ERROR when they reload.
    always @(posedge hclk) begin
        if (!compute_active) begin
            records_count <= 16'd0;
            errors_count  <= 16'd0;
        end else begin
            records_count <= records_value;
            errors_count  <= errors_value;
        end
    end

    // -------------------------------------------------------------------------
    // Status
    // -------------------------------------------------------------------------

    wire error_event = compute_active & (errors_value != errors_count);
    wire error_set;
    reg  error_flag;

    wpe_error_hold u_error_hold (
        .clk          (clk),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .record_error (record_error),
        .error_set    (error_set)
    );

    // Set wins over a clear on the same edge
    always @(posedge hclk) begin
        if (!hresetn)
            error_flag <= 1'b0;
        else if (error_event | error_set)
            error_flag <= 1'b1;
        else if (write_status & hwdata[0])
            error_flag <= 1'b0;
    end

    // -------------------------------------------------------------------------
    // AHB data phase
    // -------------------------------------------------------------------------

    assign hrdata = ({32{read_id}}      & ID_VALUE)
                  | ({32{read_fade}}    & {20'd0, fade_threshold})
                  | ({32{read_flash}}   & {20'd0, flash_threshold})
                  | ({32{read_status}}  & {30'd0, sync_busy, error_flag})
                  | ({32{read_records}} & {16'd0, records_count})
                  | ({32{read_errors}}  & {16'd0, errors_count});

    assign hreadyout = 1'b1;
    assign hresp     = 1'b0;

endmodule
