// ==============================================================================
// equiv_top.sv   Clocks and reset around the release 1.3 miter
// ==============================================================================

module equiv_top (
    input  wire cfg_phase,
    input  wire core_rst_n,
    input  wire cfg_rst_n,
    output wire trigger
);

    // ----------------------------------------------------------------------------
    // Clocks
    // ----------------------------------------------------------------------------
    // One solver step is half a core_clk period. cfg_clk toggles on rising
    // core_clk edges, and cfg_phase at the first edge picks whether it rises
    // there or one core cycle later, so both phases of the divider are covered.
    reg core_clk    = 1'b0;
    reg cfg_clk     = 1'b0;
    reg cfg_started = 1'b0;

    always @($global_clock) begin
        core_clk <= ~core_clk;
        if (!core_clk) begin
            cfg_started <= 1'b1;
            if (cfg_started | cfg_phase) begin
                cfg_clk <= ~cfg_clk;
            end
        end
    end

    // ----------------------------------------------------------------------------
    // Opening reset
    // ----------------------------------------------------------------------------
    // Both reset ports are held low for the first 16 steps, which is four
    // cfg_clk cycles in either phase. Later resets are free inputs.
    reg [4:0] reset_steps = 5'd0;
    wire      opening_reset;

    assign opening_reset = (reset_steps != 5'd16);

    always @($global_clock) begin
        if (opening_reset) begin
            reset_steps <= reset_steps + 5'd1;
        end
    end

    // ----------------------------------------------------------------------------
    // Miter
    // ----------------------------------------------------------------------------
    miter u_miter (
        .in_core_clk   (core_clk),
        .in_cfg_clk    (cfg_clk),
        .in_core_rst_n (core_rst_n & ~opening_reset),
        .in_cfg_rst_n  (cfg_rst_n & ~opening_reset),
        .trigger       (trigger)
    );

endmodule
