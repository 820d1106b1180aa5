// ----------------------------------------------------------------------
// xprop_tb.sv    Control outputs known after reset from an unknown state
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

    // ==================================================================
    // Clocks and resets
    // ==================================================================

    localparam real CORE_PERIOD   = 8.333;
    localparam real HCLK_PERIOD   = 16.667;
    localparam real HCLK_PHASE    = 3.1415;
    localparam real OUTPUT_HOLD   = 1.0;
    localparam real SAMPLE_STEP   = 0.5;

    // Minimum lengths of the specification, in hclk periods
    localparam int  CORE_RESET_MIN   = 6;
    localparam int  FABRIC_RESET_MIN = 16;

    localparam int  IDLE_BEFORE   = 4;
    localparam int  CHECK_CYCLES  = 100;

    logic core_clk   = 1'b0;
    logic hclk       = 1'b0;
    logic core_rst_n = 1'b1;
    logic hresetn    = 1'b1;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #(HCLK_PHASE);
        forever #(HCLK_PERIOD / 2) hclk = ~hclk;
    end

    // ==================================================================
    // Parked spare flops
    // ==================================================================

    // The list of a layout whose spare flops sit behind stopped gates
`ifdef XPROP_PARKED
`include "xprop_parked.svh"
`else
    localparam int PARKED = 0;
    wire [0:0] parked = 1'b0;
`endif

    // ==================================================================
    // Design, inputs idle
    // ==================================================================

    wire        shot_in_ready;
    wire        shot_out_valid;
    wire [63:0] shot_out_data;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire [31:0] ahb_hrdata;
    wire [7:0]  scan_out;

    echinus_dcu dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .shot_in_valid  (1'b0),
        .shot_in_ready  (shot_in_ready),
        .shot_in_data   (64'd0),
        .shot_out_valid (shot_out_valid),
        .shot_out_ready (1'b0),
        .shot_out_data  (shot_out_data),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .ahb_hsel       (1'b0),
        .ahb_haddr      (14'd0),
        .ahb_htrans     (2'd0),
        .ahb_hwrite     (1'b0),
        .ahb_hsize      (3'd2),
        .ahb_hburst     (3'd0),
        .ahb_hprot      (4'd0),
        .ahb_hwdata     (32'd0),
        .ahb_hready     (1'b1),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // ==================================================================
    // Reset sequence
    // ==================================================================

    // Both resets fall together just after a rising edge of hclk. The
    // fabric reset rises after the same edge sixteen periods later, as
    // a bus master releases it, and the core reset rises after exactly
    // six periods, whatever the phase of core_clk.
    realtime core_release   = 0;
    realtime fabric_release = 0;
    bit      core_out_of_reset   = 1'b0;
    bit      fabric_out_of_reset = 1'b0;
    int      unknown_at_start    = 0;

    initial begin
        repeat (IDLE_BEFORE) @(posedge hclk);
        #(OUTPUT_HOLD);
        foreach (value[output_index])
            if ($isunknown(value[output_index]))
                unknown_at_start++;
        core_rst_n = 1'b0;
        hresetn    = 1'b0;

        #(CORE_RESET_MIN * HCLK_PERIOD);
        core_rst_n        = 1'b1;
        core_release      = $realtime;
        core_out_of_reset = 1'b1;

        repeat (FABRIC_RESET_MIN - CORE_RESET_MIN) @(posedge hclk);
        #(OUTPUT_HOLD);
        hresetn             = 1'b1;
        fabric_release      = $realtime;
        fabric_out_of_reset = 1'b1;
    end

    // ==================================================================
    // Check
    // ==================================================================

    localparam int OUTPUTS = 12;

    string   names [OUTPUTS];
    bit      unknown_seen [OUTPUTS];
    realtime first_unknown [OUTPUTS];
    logic    value [OUTPUTS];
    bit      watched [OUTPUTS];
    int      samples = 0;

    initial begin
        names[0] = "shot_in_ready";
        names[1] = "shot_out_valid";
        names[2] = "ahb_hreadyout";
        names[3] = "ahb_hresp";
        for (int chain = 0; chain < 8; chain++)
            names[4 + chain] = $sformatf("scan_out[%0d]", chain);
    end

    // Core outputs are watched from the release of the core reset, and
    // fabric outputs and the fabric chain from that of the fabric reset.
    always_comb begin
        value[0] = shot_in_ready;
        value[1] = shot_out_valid;
        value[2] = ahb_hreadyout;
        value[3] = ahb_hresp;
        for (int chain = 0; chain < 8; chain++)
            value[4 + chain] = scan_out[chain];
        watched[0] = core_out_of_reset;
        watched[1] = core_out_of_reset;
        watched[2] = fabric_out_of_reset;
        watched[3] = fabric_out_of_reset;
        for (int chain = 0; chain < 8; chain++)
            watched[4 + chain] = chain == 7 ? fabric_out_of_reset : core_out_of_reset;
    end

    initial begin
        automatic int failures = 0;

        wait (core_out_of_reset);
        fork
            begin
                wait (fabric_out_of_reset);
                repeat (CHECK_CYCLES) @(posedge hclk);
            end
            forever begin
                #(SAMPLE_STEP);
                samples++;
                for (int output_index = 0; output_index < OUTPUTS; output_index++)
                    if (watched[output_index] && $isunknown(value[output_index]) && !unknown_seen[output_index]) begin
                        unknown_seen[output_index]  = 1'b1;
                        first_unknown[output_index] = $realtime;
                    end
            end
        join_any
        disable fork;

        $display("Four-state reset: core reset %.3f ns, fabric reset %.3f ns, released at %.3f and %.3f ns",
                 CORE_RESET_MIN * HCLK_PERIOD, FABRIC_RESET_MIN * HCLK_PERIOD, core_release, fabric_release);
        $display("Watched to %.3f ns, %0d hclk cycles after the fabric reset, every %.1f ns",
                 $realtime, CHECK_CYCLES, SAMPLE_STEP);
        $display("Unknown before the resets: %0d of %0d outputs", unknown_at_start, OUTPUTS);
        $display("Output          Value  Result");
        for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
            if (unknown_seen[output_index]) begin
                $display("%s  %b      FAIL, unknown at %.3f ns", pad(names[output_index]), value[output_index],
                         first_unknown[output_index]);
                failures++;
            end else begin
                $display("%s  %b      PASS", pad(names[output_index]), value[output_index]);
            end
        end

        // A start from known values would prove nothing
        if (samples == 0 || unknown_at_start == 0)
            failures++;

        // Parked spare flops keep the unknown value of the start, since
        // their clock never runs in the functional mode.
        if (PARKED > 0) begin
            automatic int parked_unknown = 0;
            for (int index = 0; index < PARKED; index++)
                if ($isunknown(parked[index]))
                    parked_unknown++;
            $display("Parked spare flops: %0d of %0d unknown", parked_unknown, PARKED);
            if (parked_unknown != PARKED)
                failures++;
        end
        if (failures == 0) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL");
            $error("%0d control outputs unknown after reset", failures);
        end
        $finish;
    end

    function automatic string pad(string text);
        string padded = text;
        while (padded.len() < 14)
            padded = {padded, " "};
        return padded;
    endfunction

endmodule
