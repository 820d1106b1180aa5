// ----------------------------------------------------------------------
// dcu_reset_release_tb.sv    Reset assertion and release cycles at the ports
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module dcu_reset_release_tb;

    // ==================================================================
    // Constants
    // ==================================================================

    localparam real HCLK_PERIOD      = 16.667;
    localparam int  CORE_RESET_MIN   = 6;
    localparam int  FABRIC_RESET_MIN = 16;

    // Release and assertion figures
    localparam int  SEEN_EDGE        = 3;
    localparam int  CLEAR_EDGE       = 5;
    localparam int  READY_EDGES      = 5;
    localparam int  READY_BASE       = 15;
    localparam int  REGISTER_WAITS   = 5;
    localparam int  FABRIC_IDLE_EDGE = 2;

    // Closest that a release, or an edge that a crossing starts from, may
    // come to a rising edge of the other clock
    localparam real MARGIN           = 0.4;
    localparam int  ERROR_LIMIT      = 8;
    localparam int  WAIT_LIMIT       = 60;
    localparam int  PHASE_SEARCH     = 4000;
    localparam int  SHORT_CASES      = 90;

    localparam logic [13:0] A_CTRL   = 14'h2000;
    localparam logic [13:0] A_HOST   = 14'h2010;
    localparam logic [13:0] A_COEF_X = 14'h2100;
    localparam logic [13:0] A_COEF_Y = 14'h2140;
    localparam logic [13:0] A_SETTLE = 14'h2200;
    localparam logic [13:0] A_DECAY  = 14'h2400;

    // ==================================================================
    // Device under test
    // ==================================================================

    logic        core_clk;
    logic        core_rst_n;
    logic        shot_in_valid;
    logic        shot_in_ready;
    logic [63:0] shot_in_data;
    logic        shot_out_valid;
    logic        shot_out_ready;
    logic [63:0] shot_out_data;
    logic        hclk;
    logic        hresetn;
    logic        ahb_hsel;
    logic [13:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [2:0]  ahb_hburst;
    logic [3:0]  ahb_hprot;
    logic [31:0] ahb_hwdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    echinus_dcu dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .shot_in_valid  (shot_in_valid),
        .shot_in_ready  (shot_in_ready),
        .shot_in_data   (shot_in_data),
        .shot_out_valid (shot_out_valid),
        .shot_out_ready (shot_out_ready),
        .shot_out_data  (shot_out_data),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hburst     (ahb_hburst),
        .ahb_hprot      (ahb_hprot),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hreadyout),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ==================================================================
    // Run control and reporting
    // ==================================================================

    int     seed;
    int     error_count;
    int     check_count;
    bit     armed;
    real    core_period;
    real    hclk_phase;
    real    watchdog_ns;
    longint unsigned rng;

    task automatic end_run();
        $display("%0d checks, %0d failed", check_count, error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("reset release: %0d check(s) failed", error_count);
        end
        $finish;
    endtask

    task automatic fail(string message);
        error_count++;
        $display("[%0.3f ns] ERROR %s", $realtime, message);
        if (error_count >= ERROR_LIMIT)
            end_run();
    endtask

    task automatic expect_equal(string what, logic [63:0] seen, logic [63:0] expected);
        check_count++;
        if (seen !== expected)
            fail($sformatf("%s: %0d, expected %0d", what, $signed(seen), $signed(expected)));
    endtask

    function automatic int unsigned rnd32();
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 7);
        rng = rng ^ (rng << 17);
        return rng[31:0] ^ rng[63:32];
    endfunction

    function automatic int rnd_range(int lo, int hi);
        return lo + int'(rnd32() % (hi - lo + 1));
    endfunction

    function automatic real rnd_real(real lo, real hi);
        return lo + (hi - lo) * real'(rnd32() % 100000) / 100000.0;
    endfunction

    function automatic real plusarg_period();
        real value;
        if (!$value$plusargs("period_ns=%f", value))
            value = 8.333;
        return value;
    endfunction

    function automatic int plusarg_seed();
        int value;
        if (!$value$plusargs("seed=%d", value))
            value = 1;
        return value;
    endfunction

    // Watchdog
    initial begin
        watchdog_ns = 2.0e6;
        forever begin
            #1000;
            if ($realtime > watchdog_ns) begin
                fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
                end_run();
            end
        end
    end

    // ==================================================================
    // Clocks
    // ==================================================================

    // Edges come from an absolute schedule, so that the edge functions
    // below give their times exactly. Rising edge c of core_clk lies at
    // (c - 0.5) periods and rising edge e of hclk at hclk_phase + (e - 1)
    // periods. The seed sets how far hclk lags core_clk.
    initial begin
        longint half;
        core_period = plusarg_period();
        half = 0;
        core_clk = 1'b0;
        forever begin
            half++;
            #(half * core_period / 2.0 - $realtime);
            core_clk = ~core_clk;
        end
    end

    initial begin
        longint half;
        real    lag;
        lag = (0.1 + 0.17 * real'(((plusarg_seed() - 1) % 5 + 5) % 5)) * plusarg_period();
        hclk_phase = plusarg_period() / 2.0 + lag;
        half = 0;
        hclk = 1'b0;
        forever begin
            #(hclk_phase + half * HCLK_PERIOD / 2.0 - $realtime);
            hclk = ~hclk;
            half++;
        end
    end

    function automatic real hclk_time(longint e);
        return hclk_phase + real'(e - 1) * HCLK_PERIOD;
    endfunction

    function automatic real core_time(longint c);
        return (real'(c) - 0.5) * core_period;
    endfunction

    // Rising edges at or before time t
    function automatic longint hclk_count(real t);
        if (t < hclk_phase)
            return 0;
        return longint'($floor((t - hclk_phase) / HCLK_PERIOD)) + 1;
    endfunction

    function automatic longint core_count(real t);
        if (t < core_period / 2.0)
            return 0;
        return longint'($floor(t / core_period + 0.5));
    endfunction

    function automatic real core_distance(real t);
        real to_previous;
        real to_next;
        to_previous = t - core_time(core_count(t));
        to_next     = core_time(core_count(t) + 1) - t;
        return (to_previous < to_next) ? to_previous : to_next;
    endfunction

    function automatic real hclk_distance(real t);
        real to_previous;
        real to_next;
        to_previous = t - hclk_time(hclk_count(t));
        to_next     = hclk_time(hclk_count(t) + 1) - t;
        return (to_previous < to_next) ? to_previous : to_next;
    endfunction

    function automatic bit specified_clocks();
        return core_period > 8.323 && core_period < 8.343;
    endfunction

    longint core_edges;
    longint hclk_edges;

    always @(posedge core_clk)
        core_edges <= core_edges + 1;

    always @(posedge hclk)
        hclk_edges <= hclk_edges + 1;

    // The counted edges must agree with the schedule
    always @(negedge hclk) begin
        if (armed && core_distance($realtime) > 0.01 && (hclk_edges != hclk_count($realtime) || core_edges != core_count($realtime)))
            fail($sformatf("edge schedule: %0d/%0d hclk and %0d/%0d core_clk edges counted/computed",
                           hclk_edges, hclk_count($realtime), core_edges, core_count($realtime)));
    end

    // ==================================================================
    // Crossing figures
    // ==================================================================

    // A register transfer raises its request at an hclk edge. The core
    // takes it at the second core_clk edge after that, writes and
    // acknowledges at the fourth, and the fabric side samples the
    // acknowledge at the next hclk edge and sees it one edge later.
    function automatic longint ready_edge(longint request_edge);
        return core_count(hclk_time(request_edge)) + READY_EDGES;
    endfunction

    function automatic longint acknowledge_edge(longint request_edge);
        return core_count(hclk_time(request_edge)) + 4;
    endfunction

    function automatic int register_waits(longint address_edge, longint request_edge);
        longint sampled;
        sampled = hclk_count(core_time(acknowledge_edge(request_edge))) + 1;
        return int'(sampled + 2 - address_edge);
    endfunction

    function automatic bit crossing_clear(longint request_edge);
        return core_distance(hclk_time(request_edge)) >= MARGIN &&
               hclk_distance(core_time(acknowledge_edge(request_edge))) >= MARGIN;
    endfunction

    // First hclk edge at or after 'from' whose request, raised 'offset'
    // edges later, crosses with margin on both sides. The clocks drift by
    // about 1 ps per hclk period, so a window without margin lasts some
    // hundreds of periods.
    function automatic longint clear_edge_from(longint from, int offset);
        for (int i = 0; i < PHASE_SEARCH; i++)
            if (crossing_clear(from + i + offset))
                return from + i;
        return -1;
    endfunction

    // A time between hclk edges e and e+1, MARGIN clear of every rising
    // edge, in the segment that leaves 'later' rising edges of core_clk
    // before edge e+1 (a negative 'later' takes any segment).
    function automatic real release_time(longint e, int later, output int core_before);
        real    lo;
        real    hi;
        longint first;
        longint last;
        int     choice;
        first = core_count(hclk_time(e)) + 1;
        last  = core_count(hclk_time(e + 1));
        choice = later;
        if (choice < 0 || choice > int'(last - first + 1))
            choice = rnd_range(0, int'(last - first + 1));
        lo = (choice == int'(last - first + 1)) ? hclk_time(e) : core_time(last - choice);
        hi = (choice == 0) ? hclk_time(e + 1) : core_time(last - choice + 1);
        core_before = choice;
        if (hi - lo < 3.0 * MARGIN)
            return -1.0;
        return rnd_real(lo + MARGIN, hi - MARGIN);
    endfunction

    // ==================================================================
    // Port monitors
    // ==================================================================

    bit     ready_watch;
    longint ready_rise;
    int     ready_hold;

    // shot_in_ready: low in core reset, held at a known level through a
    // fabric reset, and the edge after which it first rises when watched
    always @(negedge core_clk) begin
        if (armed) begin
            if (shot_in_ready !== 1'b0 && shot_in_ready !== 1'b1)
                fail("shot_in_ready is unknown");
            if (shot_out_valid !== 1'b0 && shot_out_valid !== 1'b1)
                fail("shot_out_valid is unknown");
            if (core_rst_n === 1'b0 && (shot_in_ready !== 1'b0 || shot_out_valid !== 1'b0))
                fail("shot_in_ready or shot_out_valid high in core reset");
            if (ready_hold >= 0 && shot_in_ready !== 1'(ready_hold))
                fail($sformatf("shot_in_ready changed to %b during a fabric reset", shot_in_ready));
            if (ready_watch && ready_rise < 0 && shot_in_ready === 1'b1)
                ready_rise = core_count($realtime);
        end
    end

    // AHB outputs: known, and at their reset levels in fabric reset
    always @(negedge hclk) begin
        if (armed) begin
            if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1)
                fail("ahb_hreadyout is unknown");
            if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
                fail("ahb_hresp is unknown");
            if (hresetn === 1'b0)
                check_fabric_reset_outputs("in fabric reset");
        end
    end

    task automatic check_fabric_reset_outputs(string when);
        check_count++;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0)
            fail($sformatf("%s: hreadyout %b, hresp %b, hrdata 0x%08h", when, ahb_hreadyout, ahb_hresp, ahb_hrdata));
    endtask

    task automatic check_core_reset_outputs(string when);
        check_count++;
        if (shot_in_ready !== 1'b0 || shot_out_valid !== 1'b0)
            fail($sformatf("%s: shot_in_ready %b, shot_out_valid %b", when, shot_in_ready, shot_out_valid));
    endtask

    // ==================================================================
    // AHB-Lite master
    // ==================================================================

    task automatic bus_idle();
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr  = 14'(rnd32());
        ahb_hsize  = 3'd2;
    endtask

    // One transfer whose address phase ends at hclk edge 'address_edge'.
    // Signals change in the low phase of hclk, and the task returns at the
    // edge that ends the data phase.
    task automatic transfer(longint address_edge, logic [13:0] addr, bit write, logic [31:0] data,
                            output bit resp, output logic [31:0] rdata, output int waits);
        bit last_resp;
        while (!(hclk === 1'b0 && hclk_count($realtime) == address_edge - 1)) begin
            if (hclk_count($realtime) >= address_edge) begin
                fail($sformatf("bench late for an address phase at hclk edge %0d", address_edge));
                end_run();
            end
            @(negedge hclk);
        end
        if (ahb_hreadyout !== 1'b1)
            fail($sformatf("slave not ready for the address phase at hclk edge %0d", address_edge));
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = addr;
        ahb_hwrite = write;
        ahb_hsize  = 3'd2;
        ahb_hburst = 3'(rnd32());
        ahb_hprot  = 4'(rnd32());
        @(negedge hclk);
        bus_idle();
        ahb_hwdata = write ? data : rnd32();
        waits      = 0;
        last_resp  = 1'b0;
        while (ahb_hreadyout !== 1'b1) begin
            last_resp = ahb_hresp;
            waits++;
            if (waits > WAIT_LIMIT) begin
                fail($sformatf("transfer to 0x%04h at hclk edge %0d still waiting", addr, address_edge));
                end_run();
            end
            @(negedge hclk);
        end
        resp  = ahb_hresp;
        rdata = ahb_hrdata;
        if (resp && !(waits > 0 && last_resp))
            fail($sformatf("ERROR from 0x%04h without its first cycle", addr));
        @(posedge hclk);
    endtask

    task automatic wait_until(real t);
        if (t <= $realtime) begin
            fail($sformatf("bench late for an event at %0.3f ns", t));
            end_run();
        end
        #(t - $realtime);
    endtask

    function automatic longint next_edge(int ahead);
        return hclk_count($realtime) + ahead;
    endfunction

    task automatic read_soon(logic [13:0] addr, output bit resp, output logic [31:0] rdata);
        int waits;
        transfer(next_edge(2), addr, 1'b0, 32'h0, resp, rdata, waits);
    endtask

    task automatic write_ok(logic [13:0] addr, logic [31:0] data);
        bit          resp;
        logic [31:0] rdata;
        int          waits;
        transfer(next_edge(2), addr, 1'b1, data, resp, rdata, waits);
        check_count++;
        if (resp !== 1'b0)
            fail($sformatf("write of 0x%08h to 0x%04h got ERROR", data, addr));
    endtask

    // Reads HOST until the fabric side sees the core, clears
    // CORE_RESET_SEEN and leaves the bridge idle.
    task automatic settle_host();
        bit          resp;
        logic [31:0] data;
        int          polls;
        polls = 0;
        do begin
            read_soon(A_HOST, resp, data);
            polls++;
            if (polls > 20) begin
                fail("CORE_IN_RESET still set long after the core reset ended");
                end_run();
            end
        end while (data[1] !== 1'b0);
        write_ok(A_HOST, 32'h1);
        read_soon(A_HOST, resp, data);
        expect_equal("HOST after clearing CORE_RESET_SEEN", data, 0);
        repeat (8) @(posedge hclk);
    endtask

    // ==================================================================
    // Core reset alone
    // ==================================================================

    int core_releases;
    int fabric_releases;
    int both_releases;
    int ready_cases [3];

    // A core reset whose fall is probed at hclk edge 'fall_edge' after it,
    // by a HOST read or, with 'fall_core' set, a core register read. The
    // release falls in the segment with 'later' core_clk edges before hclk
    // edge 1, and a transfer of kind 0 (HOST read), 1 (COEF_X read) or 2
    // (CTRL write setting RUN) has its address phase at edge 'k'.
    task automatic core_case(int kind, int k, int later, int fall_edge, bit fall_core);
        longint      fall_base;
        longint      base;
        real         t_fall;
        real         t_release;
        int          core_before;
        int          waits;
        bit          resp;
        logic [31:0] data;
        longint      release_count;
        longint      address;

        // Fall, with shot_in_ready and shot_out_valid low at once
        fall_base = next_edge(2);
        t_fall = release_time(fall_base, -1, core_before);
        while (t_fall < 0.0) begin
            fall_base++;
            t_fall = release_time(fall_base, -1, core_before);
        end
        wait_until(t_fall);
        core_rst_n = 1'b0;
        #0.1;
        check_core_reset_outputs("0.1 ns after core_rst_n fell");

        // Fabric view of the fall
        if (fall_core) begin
            transfer(fall_base + fall_edge, A_COEF_X, 1'b0, 32'h0, resp, data, waits);
            check_count++;
            if (resp !== 1'b1)
                fail($sformatf("core read at hclk edge %0d after core_rst_n fell: OKAY", fall_edge));
        end else begin
            transfer(fall_base + fall_edge, A_HOST, 1'b0, 32'h0, resp, data, waits);
            expect_equal($sformatf("HOST response at hclk edge %0d after the fall", fall_edge), resp, 0);
            expect_equal($sformatf("HOST at hclk edge %0d after the fall", fall_edge), data,
                         (fall_edge >= SEEN_EDGE) ? 3 : 0);
        end

        // Release after the minimum length, at a phase whose crossings
        // have margin
        base = clear_edge_from(fall_base + CORE_RESET_MIN + 1 + rnd_range(0, 2), k + 1);
        if (base < 0) begin
            fail("no clock phase with margin for the crossing");
            end_run();
        end
        t_release = release_time(base, later, core_before);
        while (t_release < 0.0) begin
            later = (later + 1) % 3;
            t_release = release_time(base, later, core_before);
        end
        wait_until(t_release);
        core_rst_n = 1'b1;
        core_releases++;
        release_count = core_count($realtime);
        address = base + k;

        case (kind)
            0: begin
                transfer(address, A_HOST, 1'b0, 32'h0, resp, data, waits);
                expect_equal($sformatf("HOST response at hclk edge %0d after the release", k), resp, 0);
                expect_equal($sformatf("HOST wait states at hclk edge %0d after the release", k), waits, 0);
                expect_equal($sformatf("HOST at hclk edge %0d after the release", k), data,
                             (k < CLEAR_EDGE) ? 3 : 1);
            end
            1: begin
                transfer(address, A_COEF_X, 1'b0, 32'h0, resp, data, waits);
                expect_equal($sformatf("core read response at hclk edge %0d after the release", k), resp,
                             (k < CLEAR_EDGE) ? 1 : 0);
                if (!resp) begin
                    expect_equal($sformatf("core read data at hclk edge %0d after the release", k), data, 0);
                    expect_equal($sformatf("core read wait states at hclk edge %0d after the release", k), waits,
                                 register_waits(address, address + 1));
                    if (specified_clocks())
                        expect_equal("core read wait states at the specified clocks", waits, REGISTER_WAITS);
                end
            end
            default: begin
                ready_rise  = -1;
                ready_watch = 1'b1;
                transfer(address, A_CTRL, 1'b1, 32'h1, resp, data, waits);
                expect_equal($sformatf("RUN write response at hclk edge %0d after the release", k), resp,
                             (k < CLEAR_EDGE) ? 1 : 0);
                while (core_count($realtime) < ready_edge(address + 1) + 3)
                    @(posedge core_clk);
                if (resp) begin
                    expect_equal("shot_in_ready after a refused RUN write", ready_rise, -1);
                end else begin
                    expect_equal("RUN write wait states", waits, register_waits(address, address + 1));
                    expect_equal($sformatf("core_clk edge of shot_in_ready, RUN written at hclk edge %0d", k),
                                 ready_rise, ready_edge(address + 1));
                    $display("RUN at hclk edge %0d, %0d core_clk edges before hclk edge 1: shot_in_ready high after core_clk edge %0d, %0d wait states",
                             k, core_before, ready_rise - release_count, waits);
                    if (specified_clocks()) begin
                        ready_cases[core_before]++;
                        expect_equal("RUN write wait states at the specified clocks", waits, REGISTER_WAITS);
                        expect_equal($sformatf("core_clk edges from the release to shot_in_ready, %0d before hclk edge 1",
                                               core_before),
                                     ready_rise - release_count, READY_BASE + core_before + 2 * (k - CLEAR_EDGE));
                    end
                end
                ready_watch = 1'b0;
            end
        endcase
        settle_host();
    endtask

    task automatic core_alone();
        int n;
        n = 0;
        for (int later = 0; later < 3; later++) begin
            for (int k = 1; k <= 7; k++) begin
                core_case(0, k, later, 1 + n % 4, 1'b0);
                n++;
            end
            for (int k = 3; k <= 7; k++) begin
                core_case(1, k, later, 1 + n % 3, 1'b1);
                n++;
            end
            for (int k = 4; k <= 7; k++) begin
                core_case(2, k, later, 1 + n % 4, n % 2 == 1);
                n++;
            end
        end
    endtask

    // ==================================================================
    // Fabric reset alone
    // ==================================================================

    // A fabric reset of random length from an idle bridge, released at a
    // random point of an hclk cycle, and a transfer of kind 0 (HOST read),
    // 1 (COEF_X read) or 2 (CTRL write setting RUN) at edge k after it.
    task automatic fabric_case(int kind, int k);
        longint      base;
        longint      address;
        longint      request;
        logic [31:0] value;
        bit          run;
        bit          resp;
        logic [31:0] data;
        int          waits;

        value = 32'(rnd_range(1, 32767));
        run   = (kind != 2);
        write_ok(A_COEF_X, value);
        write_ok(A_CTRL, {31'd0, run});
        repeat (12) @(posedge hclk);
        check_count++;
        if (shot_in_ready !== run)
            fail($sformatf("shot_in_ready %b with RUN %b before the fabric reset", shot_in_ready, run));

        // Fall in a random point of the cycle, with the AHB outputs at their
        // reset levels at once, and shot_in_ready held throughout
        @(posedge hclk);
        #(rnd_real(MARGIN, HCLK_PERIOD - 2.0 * MARGIN));
        hresetn    = 1'b0;
        ready_hold = run;
        #0.1;
        check_fabric_reset_outputs("0.1 ns after hresetn fell");

        base = clear_edge_from(hclk_count($realtime) + FABRIC_RESET_MIN + 1 + rnd_range(0, 3),
                               k + ((k < FABRIC_IDLE_EDGE) ? FABRIC_IDLE_EDGE : 1));
        if (base < 0) begin
            fail("no clock phase with margin for the crossing");
            end_run();
        end
        wait_until(hclk_time(base) + rnd_real(MARGIN, HCLK_PERIOD - 2.0 * MARGIN));
        hresetn    = 1'b1;
        ready_hold = -1;
        fabric_releases++;
        address = base + k;
        request = (k < FABRIC_IDLE_EDGE) ? base + FABRIC_IDLE_EDGE + 1 : address + 1;

        case (kind)
            0: begin
                transfer(address, A_HOST, 1'b0, 32'h0, resp, data, waits);
                expect_equal($sformatf("HOST response at hclk edge %0d after hresetn", k), resp, 0);
                expect_equal($sformatf("HOST wait states at hclk edge %0d after hresetn", k), waits, 0);
                expect_equal($sformatf("HOST at hclk edge %0d after hresetn", k), data, 0);
            end
            1: begin
                transfer(address, A_COEF_X, 1'b0, 32'h0, resp, data, waits);
                expect_equal($sformatf("core read response at hclk edge %0d after hresetn", k), resp, 0);
                expect_equal($sformatf("core read data at hclk edge %0d after hresetn", k), data, value);
                expect_equal($sformatf("core read wait states at hclk edge %0d after hresetn", k), waits,
                             register_waits(address, request));
                if (specified_clocks())
                    expect_equal($sformatf("core read wait states at hclk edge %0d after hresetn, specified clocks", k),
                                 waits, REGISTER_WAITS + int'(request - address - 1));
            end
            default: begin
                ready_rise  = -1;
                ready_watch = 1'b1;
                transfer(address, A_CTRL, 1'b1, 32'h1, resp, data, waits);
                expect_equal($sformatf("RUN write response at hclk edge %0d after hresetn", k), resp, 0);
                expect_equal($sformatf("RUN write wait states at hclk edge %0d after hresetn", k), waits,
                             register_waits(address, request));
                while (core_count($realtime) < ready_edge(request) + 3)
                    @(posedge core_clk);
                expect_equal($sformatf("core_clk edge of shot_in_ready, RUN written at hclk edge %0d after hresetn", k),
                             ready_rise, ready_edge(request));
                ready_watch = 1'b0;
            end
        endcase
        repeat (8) @(posedge hclk);
    endtask

    task automatic fabric_alone();
        for (int round = 0; round < 2; round++) begin
            for (int k = 1; k <= 2; k++)
                fabric_case(0, k);
            for (int k = 1; k <= 3; k++)
                fabric_case(1, k);
            for (int k = 1; k <= 3; k++)
                fabric_case(2, k);
        end
    endtask

    // ==================================================================
    // Both resets
    // ==================================================================

    // Both resets fall in random order. hclk edge 1 of the fabric release
    // lies 'shift' edges after edge 1 of the core release. Probe 0 reads
    // HOST at the fabric's edge 1 and again once the core is seen, probe 1
    // reads a core register at the earliest edge that both allow, and
    // probe 2 reads one at the core's edge 4.
    task automatic both_case(int shift, int probe);
        longint      fall_base;
        longint      base;
        longint      core_first;
        longint      fabric_first;
        longint      address;
        longint      request;
        real         t_fall;
        real         t_core;
        real         t_fabric;
        int          core_before;
        int          waits;
        bit          resp;
        bit          seen;
        logic [31:0] data;

        // Falls in either order within two hclk cycles
        fall_base = next_edge(4);
        t_fall = release_time(fall_base, -1, core_before);
        while (t_fall < 0.0) begin
            fall_base++;
            t_fall = release_time(fall_base, -1, core_before);
        end
        if (rnd_range(0, 1) == 1) begin
            wait_until(t_fall);
            core_rst_n = 1'b0;
            #(rnd_real(MARGIN, 2.0 * HCLK_PERIOD));
            hresetn = 1'b0;
        end else begin
            wait_until(t_fall - rnd_real(MARGIN, 2.0 * HCLK_PERIOD - MARGIN));
            hresetn = 1'b0;
            wait_until(t_fall);
            core_rst_n = 1'b0;
        end
        #0.1;
        check_core_reset_outputs("0.1 ns after both resets fell");
        check_fabric_reset_outputs("0.1 ns after both resets fell");

        // Both lengths at least their minimum, crossings with margin
        base = fall_base + FABRIC_RESET_MIN + 3 + ((shift < 0) ? -shift : 0) + rnd_range(0, 2);
        base = clear_edge_from(base, (shift >= CLEAR_EDGE - 1) ? shift + 1 + FABRIC_IDLE_EDGE : CLEAR_EDGE + 1);
        if (base < 0) begin
            fail("no clock phase with margin for the crossing");
            end_run();
        end
        core_first   = base + 1;
        fabric_first = core_first + shift;
        t_core = release_time(base, -1, core_before);
        while (t_core < 0.0)
            t_core = release_time(base, -1, core_before);
        t_fabric = hclk_time(fabric_first - 1) + rnd_real(MARGIN, HCLK_PERIOD - 2.0 * MARGIN);
        fork
            begin
                #(t_core - $realtime);
                core_rst_n = 1'b1;
            end
            begin
                #(t_fabric - $realtime);
                hresetn = 1'b1;
            end
        join_none
        both_releases++;
        seen = (fabric_first <= core_first + CLEAR_EDGE - 2);

        if (probe == 0 || (probe == 2 && !seen)) begin
            transfer(fabric_first, A_HOST, 1'b0, 32'h0, resp, data, waits);
            expect_equal($sformatf("HOST response at the fabric's edge 1, shift %0d", shift), resp, 0);
            expect_equal($sformatf("HOST wait states at the fabric's edge 1, shift %0d", shift), waits, 0);
            expect_equal($sformatf("HOST at the fabric's edge 1, shift %0d", shift), data, seen ? 3 : 0);
            while (hclk_count($realtime) < core_first + CLEAR_EDGE)
                @(posedge hclk);
            read_soon(A_HOST, resp, data);
            expect_equal($sformatf("HOST once the core is seen, shift %0d", shift), data, seen ? 1 : 0);
        end else if (probe == 1) begin
            address = (fabric_first > core_first + CLEAR_EDGE - 1) ? fabric_first : core_first + CLEAR_EDGE - 1;
            request = (address < fabric_first + FABRIC_IDLE_EDGE - 1) ? fabric_first + FABRIC_IDLE_EDGE : address + 1;
            transfer(address, A_COEF_X, 1'b0, 32'h0, resp, data, waits);
            expect_equal($sformatf("earliest core read response, shift %0d", shift), resp, 0);
            expect_equal($sformatf("earliest core read data, shift %0d", shift), data, 0);
            expect_equal($sformatf("earliest core read wait states, shift %0d", shift), waits,
                         register_waits(address, request));
            if (specified_clocks())
                expect_equal($sformatf("earliest core read wait states at the specified clocks, shift %0d", shift),
                             waits, REGISTER_WAITS + int'(request - address - 1));
        end else begin
            transfer(core_first + CLEAR_EDGE - 2, A_COEF_X, 1'b0, 32'h0, resp, data, waits);
            expect_equal($sformatf("core read response at the core's edge %0d, shift %0d", CLEAR_EDGE - 1, shift),
                         resp, 1);
        end
        settle_host();
    endtask

    task automatic both_together();
        for (int shift = -4; shift <= 6; shift++)
            for (int probe = 0; probe < 3; probe++)
                both_case(shift, probe);
    endtask

    // ==================================================================
    // Core reset shorter than the minimum
    // ==================================================================

    int  short_count;
    int  short_close;
    int  short_okay;
    int  short_error;
    int  short_after;
    real short_shortest;
    real short_longest;

    // A transfer answered with ERROR is not performed once the pulse is
    // longer than two hclk periods less two core_clk periods, with MARGIN
    // for the request's crossing.
    function automatic real short_bound();
        return 2.0 * HCLK_PERIOD - 2.0 * core_period + MARGIN;
    endfunction

    function automatic bit clear_of_edges(real t);
        return core_distance(t) >= MARGIN && hclk_distance(t) >= MARGIN;
    endfunction

    // Core registers that read back a value of 1 to 32767 unchanged
    function automatic logic [13:0] short_register();
        case (rnd_range(0, 3))
            0:       return A_COEF_X + 14'(4 * rnd_range(0, 9));
            1:       return A_COEF_Y + 14'(4 * rnd_range(0, 9));
            2:       return A_SETTLE + 14'(4 * rnd_range(0, 31));
            default: return A_DECAY + 14'(128 * rnd_range(0, 1) + 4 * rnd_range(0, 31));
        endcase
    endfunction

    // Three transfers back to back to three registers, the first from an
    // idle bridge, and one core reset pulse shorter than the minimum but
    // within the guaranteed range. With 'close' set, the pin falls in the
    // hclk cycle before the first address phase, so that the first request
    // rises at the second hclk edge after the fall, and the pin rises in
    // the core_clk cycle that ends at the earliest edge the bound allows,
    // where the core leaves reset closest to that request. Every register
    // is read back once the core is seen again. A write holds its value
    // only when it was answered OKAY and placed after the release. A write
    // answered OKAY before the fall was performed and then cleared, and one
    // answered with ERROR must not be performed after the reset.
    task automatic short_case(bit close);
        logic [13:0] addr [3];
        logic [31:0] value [3];
        bit          write [3];
        bit          resp [3];
        real         placed [3];
        logic [31:0] original;
        logic [31:0] held;
        logic [31:0] data;
        logic [31:0] expected;
        longint      first;
        longint      address;
        real         t_fall;
        real         t_rise;
        real         length;
        real         earliest;
        longint      release_edge;
        int          tries;
        bit          back_resp;
        int          waits;

        // Registers and values
        addr[0] = short_register();
        do addr[1] = short_register(); while (addr[1] == addr[0]);
        do addr[2] = short_register(); while (addr[2] == addr[0] || addr[2] == addr[1]);
        original = 32'(rnd_range(1, 32767));
        for (int i = 0; i < 3; i++) begin
            do value[i] = 32'(rnd_range(1, 32767)); while (value[i] == original);
            write[i] = 1'b1;
        end
        write[0] = (rnd_range(0, 3) != 0);
        write_ok(addr[0], original);

        // Pulse, clear of every rising edge at both ends
        first = next_edge(4);
        do begin
            if (close)
                t_fall = hclk_time(first - 1) + rnd_real(MARGIN, core_period);
            else
                t_fall = hclk_time(first - 2) + rnd_real(0.0, 14.0 * HCLK_PERIOD);
        end while (!clear_of_edges(t_fall));
        release_edge = core_count(t_fall + short_bound() + MARGIN) + 1;
        tries        = 0;
        do begin
            if (close) begin
                earliest = core_time(release_edge - 1) + MARGIN;
                if (earliest < t_fall + short_bound())
                    earliest = t_fall + short_bound();
                t_rise = rnd_real(earliest, core_time(release_edge) - MARGIN);
                tries++;
                if (tries % 8 == 0)
                    release_edge++;
            end else begin
                t_rise = t_fall + rnd_real(short_bound(), CORE_RESET_MIN * HCLK_PERIOD);
            end
        end while (!clear_of_edges(t_rise));
        length = t_rise - t_fall;
        fork
            begin
                wait_until(t_fall);
                core_rst_n = 1'b0;
                #0.1;
                check_core_reset_outputs("0.1 ns after a short core reset fell");
                wait_until(t_rise);
                core_rst_n = 1'b1;
            end
        join_none
        short_count++;
        short_close += close;
        if (length < short_shortest)
            short_shortest = length;
        if (length > short_longest)
            short_longest = length;

        // Transfers
        held    = ahb_hrdata;
        address = first;
        for (int i = 0; i < 3; i++) begin
            transfer(address, addr[i], write[i], value[i], resp[i], data, waits);
            placed[i] = hclk_time(address);
            if (resp[i])
                short_error++;
            else
                short_okay++;
            check_count++;
            if (!resp[i] && placed[i] > t_fall && placed[i] < t_rise)
                fail($sformatf("transfer to 0x%04h placed in a %0.3f ns core reset got OKAY", addr[i], length));
            if (!write[i]) begin
                if (resp[i])
                    expect_equal("HRDATA after a read answered with ERROR", data, held);
                else
                    expect_equal($sformatf("read of 0x%04h around a %0.3f ns core reset", addr[i], length), data,
                                 (placed[i] < t_fall) ? original : 0);
            end
            // Back to back. The task returns on the edge that ends the data
            // phase, where the count from the schedule can round down.
            address = hclk_count($realtime + HCLK_PERIOD / 4.0) + 1;
        end

        // Read-back once the core is seen again
        while ($realtime < t_rise + HCLK_PERIOD)
            @(posedge hclk);
        settle_host();
        for (int i = 0; i < 3; i++) begin
            read_soon(addr[i], back_resp, data);
            expect_equal("read-back response after a short core reset", back_resp, 0);
            expected = 0;
            if (write[i] && !resp[i] && placed[i] > t_rise) begin
                expected = value[i];
                short_after++;
            end
            check_count++;
            if (data !== expected) begin
                if (write[i] && resp[i] && data === value[i])
                    fail($sformatf("write of 0x%04h answered with ERROR was performed after a %0.3f ns core reset, fall %0.3f ns before its address phase",
                                   addr[i], length, placed[i] - t_fall));
                else
                    fail($sformatf("0x%04h after a %0.3f ns core reset: 0x%08h, expected 0x%08h", addr[i], length,
                                   data, expected));
            end
        end
    endtask

    task automatic short_pulses();
        for (int n = 0; n < SHORT_CASES; n++)
            short_case(n % 3 != 2);
    endtask

    // ==================================================================
    // Main
    // ==================================================================

    initial begin
        seed = plusarg_seed();
        rng  = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'hBF58_476D_1CE4_E5B9;
        if (rng == 0)
            rng = 1;
        error_count     = 0;
        check_count     = 0;
        armed           = 1'b0;
        core_edges      = 0;
        hclk_edges      = 0;
        ready_watch     = 1'b0;
        ready_rise      = -1;
        ready_hold      = -1;
        core_releases   = 0;
        fabric_releases = 0;
        both_releases   = 0;
        short_count     = 0;
        short_close     = 0;
        short_okay      = 0;
        short_error     = 0;
        short_after     = 0;
        short_shortest  = 1.0e9;
        short_longest   = 0.0;
        for (int i = 0; i < 3; i++)
            ready_cases[i] = 0;

        core_rst_n     = 1'b1;
        hresetn        = 1'b1;
        test_mode      = 1'b0;
        scan_en        = 1'b0;
        scan_in        = 8'h00;
        shot_in_valid  = 1'b0;
        shot_in_data   = {rnd32(), rnd32()};
        shot_out_ready = 1'b1;
        ahb_hburst     = 3'd0;
        ahb_hprot      = 4'd0;
        ahb_hwdata     = rnd32();
        bus_idle();

        // Both resets are asserted after a few cycles, so that every reset
        // net falls from a known level even from a random start state.
        // Nothing is judged before then.
        repeat (4) @(posedge hclk);
        @(negedge hclk);
        hresetn    = 1'b0;
        core_rst_n = 1'b0;
        repeat (2) @(posedge hclk);
        armed = 1'b1;
        $display("seed %0d, core period %0.3f ns, hclk lags core_clk by %0.3f ns", seed, core_period,
                 hclk_phase - core_period / 2.0);

        repeat (FABRIC_RESET_MIN) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        repeat (4) @(negedge hclk);
        core_rst_n = 1'b1;
        settle_host();

        core_alone();
        fabric_alone();
        both_together();
        short_pulses();

        $display("%0d core, %0d fabric and %0d joint releases", core_releases, fabric_releases, both_releases);
        $display("%0d short core resets (%0d close to the bound) of %0.3f to %0.3f ns, %0d transfers OKAY, %0d ERROR, %0d written after the release",
                 short_count, short_close, short_shortest, short_longest, short_okay, short_error, short_after);
        $display("shot_in_ready counted from core releases with 0, 1 and 2 core_clk edges before hclk edge 1: %0d, %0d, %0d",
                 ready_cases[0], ready_cases[1], ready_cases[2]);
        end_run();
    end

endmodule
