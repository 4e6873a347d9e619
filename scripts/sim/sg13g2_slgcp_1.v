// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v    Clock gate model for netlist simulation
// ----------------------------------------------------------------------------
// The enable latch is open while CLK is low, so GCLK passes whole pulses
// only. SCE opens the gate as GATE does.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
