// ==============================================================================
// clock_gate_cell.v   Latch-based model of sg13g2_slgcp_1
// ==============================================================================

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latch;

    // Transparent while CLK is low, as in the kit cell
    always @(*) begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
