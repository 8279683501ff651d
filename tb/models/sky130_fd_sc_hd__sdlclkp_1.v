// Simulation model of the scan clock gate cell

module sky130_fd_sc_hd__sdlclkp_1 (
    output wire GCLK,
    input  wire SCE,
    input  wire GATE,
    input  wire CLK
);

    reg enable_latch;

    // Hold the enable through the high phase
    always_latch begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
