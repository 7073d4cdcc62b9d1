// ============================================================================
// wpe_descriptor_table.v
// Three-entry region-reference descriptor table
// ============================================================================

module wpe_descriptor_table (
    input         clk,
    input         rst,
    input         rr_start,
    input   [1:0] rr_slot,
    input  [11:0] rr_tag,
    input   [1:0] rr_ref,
    input         err_set,
    input   [1:0] err_slot,
    input         plane_write,
    input   [1:0] plane_slot,
    input   [1:0] plane_index,
    input   [7:0] plane_w,
    input   [7:0] plane_o,
    input   [7:0] plane_o0,
    input         plane_flat,
    input         class_write,
    input   [1:0] class_slot,
    input         class_fade,
    input         class_flash,
    input   [1:0] wt_slot,
    input   [1:0] wt_plane,
    output  [7:0] wt_w,
    output  [7:0] wt_o,
    output  [7:0] wt_o0,
    input   [1:0] rd_slot,
    output [11:0] rd_tag,
    output  [1:0] rd_ref,
    output        rd_error,
    output        rd_fade,
    output        rd_flash,
    output  [2:0] rd_flat,
    output [23:0] rd_w,
    output [23:0] rd_o,
    output [23:0] rd_o0
);

    // -------------------------------------------------------------------------
    // Entries
    // -------------------------------------------------------------------------

    reg [11:0] tag         [0:2];
    reg  [1:0] reference   [0:2];
    reg  [2:0] flat        [0:2];
    reg [23:0] weight      [0:2];
    reg [23:0] offset      [0:2];
    reg [23:0] offset_only [0:2];
    reg  [2:0] error;
    reg  [2:0] fade;
    reg  [2:0] flash;
    integer    e;
    integer    k;
    integer    i;
    integer    j;

    always @(posedge clk) begin
        for (e = 0; e < 3; e = e + 1) begin
            if (rr_start && rr_slot == e[1:0]) begin
                tag[e] <= rr_tag;
                reference[e] <= rr_ref;
            end
            if (plane_write && plane_slot == e[1:0]) begin
                case (plane_index)
                    2'd0: begin
                        weight[e][7:0] <= plane_w;
                        offset[e][7:0] <= plane_o;
                        offset_only[e][7:0] <= plane_o0;
                    end
                    2'd1: begin
                        weight[e][15:8] <= plane_w;
                        offset[e][15:8] <= plane_o;
                        offset_only[e][15:8] <= plane_o0;
                    end
                    default: begin
                        weight[e][23:16] <= plane_w;
                        offset[e][23:16] <= plane_o;
                        offset_only[e][23:16] <= plane_o0;
                    end
                endcase
            end
        end
    end

    wire [2:0] plane_mask = 3'b001 << plane_index;

    // An error reported in the cycle that starts the entry is kept
    always @(posedge clk) begin
        for (k = 0; k < 3; k = k + 1) begin
            if (rst) begin
                error[k] <= 1'b0;
                fade[k] <= 1'b0;
                flash[k] <= 1'b0;
                flat[k] <= 3'b000;
            end else begin
                if (err_set && err_slot == k[1:0])
                    error[k] <= 1'b1;
                else if (rr_start && rr_slot == k[1:0])
                    error[k] <= 1'b0;
                if (class_write && class_slot == k[1:0]) begin
                    fade[k] <= class_fade;
                    flash[k] <= class_flash;
                end else if (rr_start && rr_slot == k[1:0]) begin
                    fade[k] <= 1'b0;
                    flash[k] <= 1'b0;
                end
                if (plane_write && plane_slot == k[1:0])
                    flat[k] <= (flat[k] & ~plane_mask) | ({3{plane_flat}} & plane_mask);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Read ports
    // -------------------------------------------------------------------------

    reg [23:0] wt_weight;
    reg [23:0] wt_offset;
    reg [23:0] wt_offset_only;
    reg [11:0] read_tag;
    reg  [1:0] read_reference;
    reg        read_error;
    reg        read_fade;
    reg        read_flash;
    reg  [2:0] read_flat;
    reg [23:0] read_weight;
    reg [23:0] read_offset;
    reg [23:0] read_offset_only;

    always @(*) begin
        wt_weight = 24'd0;
        wt_offset = 24'd0;
        wt_offset_only = 24'd0;
        for (i = 0; i < 3; i = i + 1) begin
            if (wt_slot == i[1:0]) begin
                wt_weight = weight[i];
                wt_offset = offset[i];
                wt_offset_only = offset_only[i];
            end
        end
    end

    assign wt_w = (wt_plane == 2'd0) ? wt_weight[7:0] : (wt_plane == 2'd1) ? wt_weight[15:8] : (wt_plane == 2'd2) ? wt_weight[23:16] : 8'd0;
    assign wt_o = (wt_plane == 2'd0) ? wt_offset[7:0] : (wt_plane == 2'd1) ? wt_offset[15:8] : (wt_plane == 2'd2) ? wt_offset[23:16] : 8'd0;
    assign wt_o0 = (wt_plane == 2'd0) ? wt_offset_only[7:0] : (wt_plane == 2'd1) ? wt_offset_only[15:8] : (wt_plane == 2'd2) ? wt_offset_only[23:16] : 8'd0;

    always @(*) begin
        read_tag = 12'd0;
        read_reference = 2'd0;
        read_error = 1'b0;
        read_fade = 1'b0;
        read_flash = 1'b0;
        read_flat = 3'd0;
        read_weight = 24'd0;
        read_offset = 24'd0;
        read_offset_only = 24'd0;
        for (j = 0; j < 3; j = j + 1) begin
            if (rd_slot == j[1:0]) begin
                read_tag = tag[j];
                read_reference = reference[j];
                read_error = error[j];
                read_fade = fade[j];
                read_flash = flash[j];
                read_flat = flat[j];
                read_weight = weight[j];
                read_offset = offset[j];
                read_offset_only = offset_only[j];
            end
        end
    end

    assign rd_tag = read_tag;
    assign rd_ref = read_reference;
    assign rd_error = read_error;
    assign rd_fade = read_fade;
    assign rd_flash = read_flash;
    assign rd_flat = read_flat;
    assign rd_w = read_weight;
    assign rd_o = read_offset;
    assign rd_o0 = read_offset_only;

endmodule
