//------------------------------------------------------------------------------
// wpe_histogram.v
// 32-bin luma histogram, four samples a cycle
//------------------------------------------------------------------------------

module wpe_histogram (
    input          clk,
    input          rst,
    input          in_valid,
    input          in_first,
    input  [31:0]  samples,
    output [351:0] bin_counts
);

    // Counts of a row show this many cycles after it is presented
    localparam HIST_LATENCY = 1;

    localparam BINS    = 32;
    localparam COUNT_W = 11;

    // The counters need no reset, because the first luma row of every
    // region-reference restarts them and no count is read before that.
    wire restart = in_valid & in_first;

    genvar b;
    genvar s;
    generate
        for (b = 0; b < BINS; b = b + 1) begin : bin
            reg  [COUNT_W-1:0] count;
            wire [3:0]         hit;

            for (s = 0; s < 4; s = s + 1) begin : sample
                assign hit[s] = in_valid & (samples[8*s+3 +: 5] == b);
            end

            wire [2:0] hits = {2'b00, hit[0]} + {2'b00, hit[1]} + {2'b00, hit[2]} + {2'b00, hit[3]};

            always @(posedge clk)
                count <= (restart ? {COUNT_W{1'b0}} : count) + {8'd0, hits};

            assign bin_counts[COUNT_W*b +: COUNT_W] = count;
        end
    endgenerate

endmodule
