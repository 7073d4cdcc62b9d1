// =============================================================================
// wpe_step.v
// One copy of the step enable and its state terms
// =============================================================================

module wpe_step (
    input  clk,
    input  core_rst,
    input  rec_ready,
    input  pending_next,
    input  need_next,
    input  empty_next,
    output step,
    output enable
);

    reg rec_ready_q;
    reg pending_q;
    reg empty_q;
    reg need_q;

    // Port terms
    always @(posedge clk) begin
        rec_ready_q <= rec_ready;
    end

    always @(posedge clk) begin
        if (core_rst) begin
            pending_q <= 1'b0;
            empty_q   <= 1'b1;
        end else begin
            pending_q <= pending_next;
            empty_q   <= empty_next;
        end
    end

    // The sequencer only moves on a step, so its term holds in a stall.
    always @(posedge clk) begin
        if (core_rst)
            need_q <= 1'b0;
        else if (step)
            need_q <= need_next;
    end

    assign step   = !(need_q && empty_q) && !(pending_q && !rec_ready_q);
    assign enable = step || core_rst;

endmodule
