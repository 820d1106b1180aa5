// ----------------------------------------------------------------------
// scan_shift_tb.sv    Flush of every scan chain in shift mode
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    // ==================================================================
    // Shift settings
    // ==================================================================

    localparam int  CHAINS       = 8;
    localparam int  HOST_CHAIN   = 7;
    localparam real PERIOD       = 40.0;
    localparam real HCLK_OFFSET  = 13.0;
    localparam int  PATTERN      = 256;
    localparam int  PAUSE_AFTER  = 200;
    localparam int  PAUSE_CYCLES = 7;

    function automatic int longest_chain();
        int length = 0;
        foreach (ASSIGNED[chain])
            if (ASSIGNED[chain] > length)
                length = ASSIGNED[chain];
        return length;
    endfunction

    localparam int CYCLES = longest_chain() + PATTERN;

    // ==================================================================
    // Design in shift mode
    // ==================================================================

    logic              core_clk = 1'b0;
    logic              hclk     = 1'b0;
    logic [CHAINS-1:0] scan_in  = '0;
    wire  [CHAINS-1:0] scan_out;

    wire        shot_in_ready;
    wire        shot_out_valid;
    wire [63:0] shot_out_data;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire [31:0] ahb_hrdata;

    echinus_dcu dut (
        .core_clk       (core_clk),
        .core_rst_n     (1'b1),
        .shot_in_valid  (1'b0),
        .shot_in_ready  (shot_in_ready),
        .shot_in_data   (64'd0),
        .shot_out_valid (shot_out_valid),
        .shot_out_ready (1'b0),
        .shot_out_data  (shot_out_data),
        .hclk           (hclk),
        .hresetn        (1'b1),
        .ahb_hsel       (1'b0),
        .ahb_haddr      (14'd0),
        .ahb_htrans     (2'd0),
        .ahb_hwrite     (1'b0),
        .ahb_hsize      (3'd0),
        .ahb_hburst     (3'd0),
        .ahb_hprot      (4'd0),
        .ahb_hwdata     (32'd0),
        .ahb_hready     (1'b1),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Both clocks at the shift rate, out of phase. hclk stops for a few
    // cycles, so that a flop on the wrong clock puts its chain out of
    // step even though the two rates are equal.
    always #(PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #(HCLK_OFFSET);
        repeat (2 * PAUSE_AFTER) #(PERIOD / 2) hclk = ~hclk;
        #(PAUSE_CYCLES * PERIOD);
        forever #(PERIOD / 2) hclk = ~hclk;
    end

    // ==================================================================
    // Shift
    // ==================================================================

    bit   stimulus [CHAINS][CYCLES];
    logic response [CHAINS][CYCLES];
    int   core_shifts = 0;
    int   host_shifts = 0;

    initial
        foreach (stimulus[chain, cycle])
            stimulus[chain][cycle] = $urandom_range(1);

    // At each falling edge the output of the last rising edge is taken
    // and the next bit is set up, so response[n] is the chain's output
    // after n rising edges.
    always @(negedge core_clk)
        if (core_shifts < CYCLES) begin
            for (int chain = 0; chain < HOST_CHAIN; chain++) begin
                response[chain][core_shifts] = scan_out[chain];
                scan_in[chain] <= stimulus[chain][core_shifts];
            end
            core_shifts++;
        end

    always @(negedge hclk)
        if (host_shifts < CYCLES) begin
            response[HOST_CHAIN][host_shifts] = scan_out[HOST_CHAIN];
            scan_in[HOST_CHAIN] <= stimulus[HOST_CHAIN][host_shifts];
            host_shifts++;
        end

    // ==================================================================
    // Check
    // ==================================================================

    // A chain of length d gives response[n] = stimulus[n - d] from n = d on
    function automatic bit delayed_by(int chain, int delay);
        for (int cycle = delay; cycle < CYCLES; cycle++)
            if (response[chain][cycle] !== stimulus[chain][cycle - delay])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic int shifted_length(int chain);
        for (int delay = 1; delay <= CYCLES - PATTERN; delay++)
            if (delayed_by(chain, delay))
                return delay;
        return -1;
    endfunction

    initial begin
        automatic int failures = 0;

        wait (core_shifts == CYCLES && host_shifts == CYCLES);

        $display("Scan shift: %0d cycles at %.0f ns, %0d random bits a chain past its length",
                 CYCLES, PERIOD, PATTERN);
        $display("Chain  Clock     Assigned  Traced  Shifted  Result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int shifted = shifted_length(chain);
            automatic bit pass    = ASSIGNED[chain] > 0 && shifted == ASSIGNED[chain] && TRACED[chain] == ASSIGNED[chain];
            $display("%5d  %s  %8d  %6d  %7s  %s", chain, chain == HOST_CHAIN ? "hclk    " : "core_clk",
                     ASSIGNED[chain], TRACED[chain], shifted < 0 ? "   none" : $sformatf("%7d", shifted),
                     pass ? "PASS" : "FAIL");
            if (!pass)
                failures++;
        end
        if (STRUCTURE_FAULTS > 0) begin
            $display("Structure faults: %0d", STRUCTURE_FAULTS);
            failures++;
        end

        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL");
            $error("%0d scan shift failures", failures);
        end
        $finish;
    end

endmodule
