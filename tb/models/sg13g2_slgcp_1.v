// ----------------------------------------------------------------------
// sg13g2_slgcp_1.v    Behavioural model of the kit clock-gate cell
// ----------------------------------------------------------------------

// The kit's own model builds the latch from a UDP on delayed copies of
// its pins, which only its specify block drives. Verilator ignores that
// block, so the gated clock there toggles on the wrong phase.

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latched;

    // A latch process, so that the simulator settles the enable after a
    // glitch in the low phase of the clock as the cell does. A plain
    // event list kept the glitch's value in one build.
    always_latch
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule
