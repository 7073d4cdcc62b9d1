// =============================================================================
// wpe_w128.v
// Two-group derivative on 256x128 SRAMs
// =============================================================================

module wpe_w128 (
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

    wpe #(
        .LANE_GROUPS (2),
        .WORD_ROWS   (2)
    ) u_core (
        .clk       (clk),
        .rst_n     (rst_n),
        .hclk      (hclk),
        .hresetn   (hresetn),
        .px_data   (px_data),
        .px_region (px_region),
        .px_plane  (px_plane),
        .px_ref    (px_ref),
        .px_valid  (px_valid),
        .px_ready  (px_ready),
        .rec_data  (rec_data),
        .rec_valid (rec_valid),
        .rec_ready (rec_ready),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hwdata    (hwdata),
        .hready    (hready),
        .hreadyout (hreadyout),
        .hrdata    (hrdata),
        .hresp     (hresp),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

endmodule
