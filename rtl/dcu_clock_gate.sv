// ----------------------------------------------------------------------
// dcu_clock_gate.sv    Integrated clock gate with scan enable
// ----------------------------------------------------------------------

module dcu_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // The kit marks this cell dont_use, so it is placed here by name.
    sg13g2_slgcp_1 u_icg (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
