// ----------------------------------------------------------------------
// dcu_tb.sv    Self-checking top-level testbench of Echinus-DCU
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module dcu_tb;

    import dcu_ref_pkg::*;

    // ==================================================================
    // Constants
    // ==================================================================

    // Edges from acceptance to loop entry, and from entry to the output
    localparam int D_IN  = 15;
    localparam int D_OUT = 9;

    localparam int     LOOP_INTERVAL   = 4;
    localparam int     OUTPUT_DEPTH    = 512;
    localparam int     ROOM_LAG        = 12;
    localparam int     CAPACITY        = 1024;
    localparam int     FIRST_FALL_FULL_RATE = 682;
    localparam int     UNDERRUN_WAIT   = 3;
    localparam int     RING            = 4096;
    localparam real    HCLK_PERIOD     = 16.667;
    localparam real    HCLK_PHASE      = 3.1415;
    localparam int     CORE_RESET_MIN  = 6;
    localparam int     FABRIC_RESET_MIN = 16;
    localparam int     BUS_MAX         = 8;
    localparam int     BUS_TIMEOUT     = 300;
    localparam int     VEC_MAX         = 65536;
    localparam int     ERROR_LIMIT     = 8;
    localparam longint NEVER           = 64'sh3FFF_FFFF_FFFF_FFFF;

    // Shots may pass the interpolator up to this many edges before entry
    localparam int     INTERP_WINDOW   = 64;

    localparam logic [13:0] A_CTRL     = 14'h2000;
    localparam logic [13:0] A_STATUS   = 14'h2004;
    localparam logic [13:0] A_UNDERRUN = 14'h2008;
    localparam logic [13:0] A_HOST     = 14'h2010;
    localparam logic [13:0] A_COEF_X   = 14'h2100;
    localparam logic [13:0] A_COEF_Y   = 14'h2140;
    localparam logic [13:0] A_SETTLE   = 14'h2200;
    localparam logic [13:0] A_GAIN     = 14'h2300;
    localparam logic [13:0] A_DECAY    = 14'h2400;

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
    logic        ahb_hready;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;
    logic        hready_hold_low;

    assign ahb_hready = hready_hold_low ? 1'b0 : ahb_hreadyout;

    // The count is passed down only when it is set, because a netlist
    // under test has no parameter left to take it.
`ifdef DCU_LAG_SECTIONS
    initial $display("lag sections %0d, reference %0d", dut.LAG_SECTIONS, LAG_SECTIONS);

    echinus_dcu #(.LAG_SECTIONS(LAG_SECTIONS)) dut (
`else
    echinus_dcu dut (
`endif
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
        .ahb_hready     (ahb_hready),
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

    string  test_name;
    int     error_count;
    real    watchdog_ns = 5.0e6;
    real    core_period = 8.333;
    longint unsigned rng;

    function automatic string shot_text(logic [63:0] w);
        return $sformatf("x=%0d y=%0d dwell=%0d top=%0d",
                         $signed(w[19:0]), $signed(w[39:20]), w[51:40], w[63:52]);
    endfunction

    task automatic end_run();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("test %s: %0d check(s) failed", test_name, error_count);
        end
        $finish;
    endtask

    task automatic fail(string message);
        error_count++;
        $display("[%0.3f ns] ERROR %s: %s", $realtime, test_name, message);
        if (error_count >= ERROR_LIMIT)
            end_run();
    endtask

    function automatic int unsigned rnd32();
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 7);
        rng = rng ^ (rng << 17);
        return rng[31:0] ^ rng[63:32];
    endfunction

    function automatic int rnd_range(int lo, int hi);
        longint span;
        span = longint'(hi) - longint'(lo) + 1;
        return int'(longint'(lo) + (longint'(rnd32()) % span));
    endfunction

    function automatic bit rnd_pct(int pct);
        return rnd_range(0, 99) < pct;
    endfunction

    // Watchdog
    initial begin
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

    longint core_edge;
    longint hclk_negedges;
    bit     armed;
    real    last_core_fall;

    // Edges come from an absolute schedule, so rounding to the time
    // precision never locks the two clocks into a fixed phase.
    initial begin
        longint half;
        half = 0;
        core_clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 8.333;
        watchdog_ns = 1.0e6 + 3.0e6 * core_period / 8.333;
        forever begin
            half++;
            #(half * core_period / 2.0 - $realtime);
            core_clk = ~core_clk;
        end
    end

    initial begin
        longint half;
        half = 0;
        hclk = 1'b0;
        #(HCLK_PHASE);
        forever begin
            half++;
            #(HCLK_PHASE + half * HCLK_PERIOD / 2.0 - $realtime);
            hclk = ~hclk;
        end
    end

    always @(posedge core_clk)
        core_edge <= core_edge + 1;

    always @(negedge core_clk)
        last_core_fall = $realtime;

    always @(negedge hclk)
        hclk_negedges <= hclk_negedges + 1;

    // First time at or after t_min that lies in the low phase of core_clk
    // at least half a nanosecond from either edge, so that a reset change
    // is seen at the next rising edge and never races it.
    function automatic real core_quiet_time(real t_min);
        real fall;
        real half;
        half = core_period / 2.0;
        fall = last_core_fall;
        while (fall + core_period <= t_min)
            fall = fall + core_period;
        if (t_min < fall + 0.5)
            return fall + 0.5;
        if (t_min <= fall + half - 0.6)
            return t_min;
        return fall + core_period + 0.5;
    endfunction

    // ==================================================================
    // Bench state shared by the monitors and the tests
    // ==================================================================

    // Shot records, indexed by the count of shots accepted since the last core reset
    logic [63:0] shot_word   [RING];
    logic [63:0] shot_expect [RING];
    bit          shot_has_expect [RING];
    longint      shot_accept [RING];
    longint      shot_enter  [RING];
    longint      shot_taken  [RING];
    bit          shot_start  [RING];
    bit          shot_under  [RING];
    bit          shot_alone  [RING];

    longint accepted_count;
    longint entered_count;
    longint taken_count;
    longint taken_total;
    longint taken_lagged;
    longint accepted_total;
    longint gap_base_edge;
    longint last_take_edge;
    int     underrun_count;

    // Input source
    logic [63:0] source_word [$];
    int          source_gap  [$];
    logic [63:0] source_expect [$];
    bit          source_has_expect [$];
    bit          drive_active;
    logic [63:0] drive_word;
    logic [63:0] drive_expect;
    bit          drive_has_expect;
    int          in_pct;

    // Output ready: 0 always high, 1 random, 2 held low
    int          out_mode;
    int          out_pct;

    // Samples taken in the low phase for the next rising edge
    bit          sample_ok;
    bit          sample_in_xfer;
    logic [63:0] sample_in_word;
    bit          sample_out_valid;
    bit          sample_out_xfer;
    logic [63:0] sample_out_data;
    int          reset_negedges;

    // Register shadow beyond the model's tables
    bit     shadow_run;
    bit     run_fresh;
    bit     accept_forbidden;
    int     model_active_map;
    int     model_map_sel;
    int     sel_previous;
    longint sel_lo;
    longint sel_hi;
    bit     host_seen;
    bit     host_seen_known;
    bit     core_in_reset_model;
    bit     fabric_in_reset_model;
    int     core_reset_events;
    real    last_reset_change;
    real    last_core_release;
    longint core_release_edge;
    lag_state_t model_state;

    // Traffic generator settings
    int     gen_range;
    int     gen_step;
    int     gen_far_pct;
    int     gen_dwell_max;
    int     gen_cal_pct;
    int     gen_field_min;
    int     gen_field_max;
    int     gen_field_left;
    int     gen_x;
    int     gen_y;
    int     gen_gap;
    bit     traffic_on;

    // Bus master
    logic [13:0] bus_addr  [BUS_MAX];
    bit          bus_write [BUS_MAX];
    logic [2:0]  bus_size  [BUS_MAX];
    logic [1:0]  bus_trans [BUS_MAX];
    bit          bus_sel   [BUS_MAX];
    logic [31:0] bus_wdata [BUS_MAX];
    bit          bus_resp  [BUS_MAX];
    logic [31:0] bus_rdata [BUS_MAX];
    int          bus_waits [BUS_MAX];
    int          bus_count;
    bit          bus_aborted;
    bit          bus_no_align;
    bit          bus_busy;
    bit          bus_started;
    bit          error_first_cycle;

    // ==================================================================
    // Model reactions to resets
    // ==================================================================

    task automatic model_core_reset_assert();
        clear_tables();
        forget_grid();
        shadow_run          = 1'b0;
        run_fresh           = 1'b0;
        accept_forbidden    = 1'b1;
        model_active_map    = 0;
        model_map_sel       = 0;
        sel_lo              = NEVER;
        sel_hi              = NEVER;
        underrun_count      = 0;
        core_in_reset_model = 1'b1;
        if (!fabric_in_reset_model) begin
            host_seen       = 1'b1;
            host_seen_known = 1'b1;
        end
        core_reset_events++;
        last_reset_change = $realtime;
        accepted_count = 0;
        entered_count  = 0;
        taken_count    = 0;
        taken_lagged   = 0;
    endtask

    task automatic model_core_reset_release();
        core_in_reset_model = 1'b0;
        last_reset_change   = $realtime;
        last_core_release   = $realtime;
        core_release_edge   = core_edge;
    endtask

    task automatic model_fabric_reset_assert();
        fabric_in_reset_model = 1'b1;
        host_seen             = 1'b0;
        host_seen_known       = 1'b1;
        last_reset_change = $realtime;
    endtask

    // The flag's state is open when the core left reset just before the
    // fabric did, because the fabric side may still see the core in reset.
    task automatic model_fabric_reset_release();
        fabric_in_reset_model = 1'b0;
        last_reset_change     = $realtime;
        if (core_in_reset_model) begin
            host_seen       = 1'b1;
            host_seen_known = 1'b1;
        end else if ($realtime - last_core_release < CORE_RESET_MIN * HCLK_PERIOD) begin
            host_seen_known = 1'b0;
        end else begin
            host_seen       = 1'b0;
            host_seen_known = 1'b1;
        end
    endtask

    task automatic core_reset_set(bit value);
        real t;
        t = core_quiet_time($realtime);
        if (t > $realtime)
            #(t - $realtime);
        core_rst_n = value;
        if (!value)
            model_core_reset_assert();
        else
            model_core_reset_release();
    endtask

    task automatic fabric_reset_set(bit value);
        @(negedge hclk);
        #0.5;
        hresetn = value;
        if (!value)
            model_fabric_reset_assert();
        else
            model_fabric_reset_release();
    endtask

    // ==================================================================
    // Shot timing model, handshakes and scoreboard
    // ==================================================================

    function automatic int ring(longint n);
        return int'(n % RING);
    endfunction

    // Loop entry at edge k under E(n) = max(A(n)+D_IN, E(n-1)+4), also
    // waiting until fewer than OUTPUT_DEPTH earlier shots are untaken by
    // edge E(n)-ROOM_LAG.
    task automatic shot_entry(longint k);
        int     idx;
        int     prev;
        longint earliest;
        longint spacing;
        longint waiting;
        bit     under;
        while (taken_lagged < taken_count && shot_taken[ring(taken_lagged)] <= k - ROOM_LAG)
            taken_lagged++;
        if (entered_count >= accepted_count)
            return;
        idx  = ring(entered_count);
        prev = ring(entered_count - 1);
        earliest = shot_accept[idx] + D_IN;
        if (entered_count > 0 && shot_enter[prev] + LOOP_INTERVAL > earliest)
            earliest = shot_enter[prev] + LOOP_INTERVAL;
        if (k < earliest)
            return;
        if (entered_count - taken_lagged >= OUTPUT_DEPTH)
            return;
        waiting = entered_count - taken_count;
        spacing = (entered_count > 0) ? k - shot_enter[prev] : NEVER;
        under   = !shot_start[idx] && (entered_count > 0) &&
                  (spacing > LOOP_INTERVAL) && (waiting < UNDERRUN_WAIT);
        shot_enter[idx] = k;
        shot_under[idx] = under;
        shot_alone[idx] = (waiting == 0);
        if (under && underrun_count < 65535)
            underrun_count++;
        entered_count++;
    endtask

    task automatic score_shot(longint n, logic [63:0] seen, longint k);
        int          idx;
        int          map;
        bit          fs;
        bit          known;
        bit          known_old;
        bit          known_new;
        bit          switch_now;
        longint      lo;
        longint      hi;
        logic [63:0] expected;
        logic [63:0] exp_old;
        logic [63:0] exp_new;
        lag_state_t  trial;
        idx = ring(n);
        fs  = shot_start[idx];
        map = model_active_map;
        switch_now = 1'b0;

        // Map switch at a field start, within the write's window
        if (fs && model_map_sel != model_active_map) begin
            lo = shot_enter[idx] - INTERP_WINDOW;
            if (lo < shot_accept[idx])
                lo = shot_accept[idx];
            hi = shot_enter[idx];
            if (hi < sel_lo) begin
                switch_now = 1'b0;
            end else if (lo > sel_hi) begin
                switch_now = 1'b1;
            end else begin
                trial   = model_state;
                exp_old = shot_step(trial, shot_word[idx], fs, shot_under[idx], model_active_map, known_old);
                trial   = model_state;
                exp_new = shot_step(trial, shot_word[idx], fs, shot_under[idx], model_map_sel, known_new);
                if (exp_old === exp_new)
                    fail($sformatf("shot %0d: both maps give the same word, the switch cannot be told", n));
                switch_now = (seen !== exp_old);
            end
            if (switch_now)
                map = model_map_sel;
        end

        expected = shot_step(model_state, shot_word[idx], fs, shot_under[idx], map, known);
        if (switch_now)
            model_active_map = model_map_sel;

        if (shot_has_expect[idx]) begin
            if (seen !== shot_expect[idx])
                fail($sformatf("stream shot %0d taken at edge %0d: expected %s, seen %s (input %s)",
                               n, k, shot_text(shot_expect[idx]), shot_text(seen), shot_text(shot_word[idx])));
            if (known && expected !== shot_expect[idx])
                fail($sformatf("stream shot %0d: bench model gives %s, stream gives %s",
                               n, shot_text(expected), shot_text(shot_expect[idx])));
        end else if (!known) begin
            fail($sformatf("shot %0d uses a grid node that was never loaded", n));
        end else if (seen !== expected) begin
            fail($sformatf("shot %0d (accepted %0d, entered %0d, taken %0d, start %0b, underrun %0b, map %0d): input %s, expected %s, seen %s",
                           n, shot_accept[idx], shot_enter[idx], k, fs, shot_under[idx], map,
                           shot_text(shot_word[idx]), shot_text(expected), shot_text(seen)));
        end
    endtask

    task automatic shot_transfers(longint k);
        int idx;
        if (sample_in_xfer) begin
            if (accept_forbidden)
                fail($sformatf("shot accepted at edge %0d while RUN is 0", k));
            idx = ring(accepted_count);
            shot_word[idx]       = sample_in_word;
            shot_accept[idx]     = k;
            shot_start[idx]      = sample_in_word[52] | run_fresh;
            shot_has_expect[idx] = drive_has_expect;
            shot_expect[idx]     = drive_expect;
            run_fresh            = 1'b0;
            accepted_count++;
            accepted_total++;
            drive_active     = 1'b0;
            gap_base_edge    = k;
            if (accepted_count - taken_count > RING - 16)
                fail("more shots inside the block than any queue can hold");
        end
        if (sample_out_xfer) begin
            if (taken_count >= entered_count) begin
                fail($sformatf("shot taken at edge %0d before the model lets it enter the loop (%0d taken, %0d entered)",
                               k, taken_count, entered_count));
                if (taken_count >= accepted_count)
                    return;
                entered_count = taken_count + 1;
            end
            score_shot(taken_count, sample_out_data, k);
            shot_taken[ring(taken_count)] = k;
            taken_count++;
            taken_total++;
            last_take_edge = k;
        end
    endtask

    task automatic shot_drive(longint k_next);
        if (!drive_active && source_word.size() > 0) begin
            if (k_next >= gap_base_edge + source_gap[0] && rnd_pct(in_pct)) begin
                drive_active     = 1'b1;
                drive_word       = source_word.pop_front();
                drive_expect     = source_expect.pop_front();
                drive_has_expect = source_has_expect.pop_front();
                void'(source_gap.pop_front());
            end
        end
        shot_in_valid = drive_active;
        shot_in_data  = drive_active ? drive_word : {rnd32(), rnd32()};
        case (out_mode)
            0:       shot_out_ready = 1'b1;
            1:       shot_out_ready = rnd_pct(out_pct);
            default: shot_out_ready = 1'b0;
        endcase
    endtask

    task automatic shot_sample(longint k_next);
        int h;
        if (shot_in_ready !== 1'b0 && shot_in_ready !== 1'b1)
            fail("shot_in_ready is unknown");
        if (shot_out_valid !== 1'b0 && shot_out_valid !== 1'b1)
            fail("shot_out_valid is unknown");

        // Word held while it waits
        if (sample_ok && sample_out_valid && !sample_out_xfer) begin
            if (shot_out_valid !== 1'b1)
                fail($sformatf("shot_out_valid fell at edge %0d without a transfer", k_next - 1));
            else if (shot_out_data !== sample_out_data)
                fail($sformatf("shot_out_data changed while waiting at edge %0d", k_next - 1));
        end

        if (shot_out_valid === 1'b1) begin
            if (taken_count >= accepted_count) begin
                fail($sformatf("shot_out_valid high at edge %0d with no shot inside", k_next));
            end else if (taken_count >= entered_count) begin
                fail($sformatf("shot %0d offered at edge %0d before its loop entry", taken_count, k_next));
            end else begin
                h = ring(taken_count);
                if (k_next < shot_enter[h] + D_OUT)
                    fail($sformatf("shot %0d offered at edge %0d, entry was %0d", taken_count, k_next, shot_enter[h]));
            end
        end
        if (taken_count < entered_count) begin
            h = ring(taken_count);
            if (shot_alone[h] &&
                k_next == shot_enter[h] + D_OUT && shot_out_valid !== 1'b1)
                fail($sformatf("shot %0d (entry %0d into an empty output side) not offered at edge %0d",
                               taken_count, shot_enter[h], k_next));
        end

        sample_ok        = 1'b1;
        sample_in_xfer   = shot_in_valid && (shot_in_ready === 1'b1);
        sample_in_word   = shot_in_data;
        sample_out_valid = (shot_out_valid === 1'b1);
        sample_out_xfer  = (shot_out_valid === 1'b1) && shot_out_ready;
        sample_out_data  = shot_out_data;
    endtask

    // Everything at the port is decided in the low phase of core_clk:
    // the transfers of the rising edge just past, then the drive and the
    // samples for the next one.
    always @(negedge core_clk) begin
        if (!armed) begin
            sample_ok = 1'b0;
        end else if (core_rst_n !== 1'b1) begin
            reset_negedges++;
            if (reset_negedges >= 2) begin
                if (shot_in_ready !== 1'b0)
                    fail("shot_in_ready not low in core reset");
                if (shot_out_valid !== 1'b0)
                    fail("shot_out_valid not low in core reset");
            end
            accepted_count = 0;
            entered_count  = 0;
            taken_count    = 0;
            taken_lagged   = 0;
            sample_ok      = 1'b0;
            sample_in_xfer = 1'b0;
            sample_out_xfer = 1'b0;
            sample_out_valid = 1'b0;
            shot_drive(core_edge + 1);
        end else begin
            reset_negedges = 0;
            shot_entry(core_edge);
            if (sample_ok)
                shot_transfers(core_edge);
            shot_drive(core_edge + 1);
            shot_sample(core_edge + 1);
        end
    end

    // ==================================================================
    // AHB-Lite master
    // ==================================================================

    // Two-cycle ERROR and ready outside reset
    always @(negedge hclk) begin
        if (!armed) begin
            error_first_cycle = 1'b0;
        end else if (hresetn !== 1'b1) begin
            error_first_cycle = 1'b0;
            if (fabric_in_reset_model && ahb_hreadyout !== 1'b1 && $realtime - last_reset_change > HCLK_PERIOD)
                fail("ahb_hreadyout not high in fabric reset");
        end else begin
            if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1)
                fail("ahb_hreadyout is unknown");
            if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
                fail("ahb_hresp is unknown");
            if (error_first_cycle && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
                fail("ERROR response without its second cycle");
            if (!error_first_cycle && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
                fail("ERROR response without its first cycle");
            error_first_cycle = (ahb_hresp === 1'b1) && (ahb_hreadyout === 1'b0);
        end
    end

    // ahb_hrdata changes only at the end of a read with OKAY, and a
    // fabric reset clears it.
    logic [31:0] hrdata_hold;
    bit          hrdata_known;

    always @(negedge hresetn) begin
        hrdata_hold  = '0;
        hrdata_known = 1'b1;
    end

    task automatic bus_idle();
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr  = 14'(rnd32());
        ahb_hsize  = 3'd2;
    endtask

    // Runs bus_count transfers back to back, each address phase in the
    // data phase of the one before. Signals change in the low phase of hclk.
    task automatic bus_run();
        int   a;
        int   d;
        int   waits;
        logic rdy;
        logic resp;
        logic [31:0] rdata;
        if (bus_busy)
            fail("two bus users at once");
        bus_busy    = 1'b1;
        bus_aborted = 1'b0;
        bus_started = 1'b0;
        a = 0;
        d = -1;
        waits = 0;
        if (!bus_no_align)
            @(negedge hclk);
        bus_no_align = 1'b0;
        while (a < bus_count || d >= 0) begin
            if (a < bus_count) begin
                ahb_hsel   = bus_sel[a];
                ahb_haddr  = bus_addr[a];
                ahb_htrans = bus_trans[a];
                ahb_hwrite = bus_write[a];
                ahb_hsize  = bus_size[a];
            end else begin
                bus_idle();
            end
            ahb_hburst = 3'(rnd32());
            ahb_hprot  = 4'(rnd32());
            if (d >= 0 && bus_write[d])
                ahb_hwdata = bus_wdata[d];
            else
                ahb_hwdata = rnd32();
            rdy   = ahb_hreadyout;
            resp  = ahb_hresp;
            rdata = ahb_hrdata;
            @(posedge hclk);
            if (hresetn !== 1'b1) begin
                bus_aborted = 1'b1;
                break;
            end
            if (rdy === 1'b1) begin
                if (d >= 0) begin
                    bus_resp[d]    = resp;
                    bus_rdata[d]   = rdata;
                    bus_waits[d]   = waits;
                    if (bus_sel[d] && bus_trans[d][1] && !bus_write[d] && resp === 1'b0) begin
                        hrdata_hold  = rdata;
                        hrdata_known = 1'b1;
                    end else if (hrdata_known && rdata !== hrdata_hold) begin
                        fail($sformatf("ahb_hrdata changed to 0x%08h without a read (0x%04h)", rdata, bus_addr[d]));
                    end
                end
                waits = 0;
                if (a < bus_count) begin
                    d = a;
                    bus_started    = 1'b1;
                    a++;
                end else begin
                    d = -1;
                end
            end else begin
                if (d < 0)
                    fail("ahb_hreadyout low with no transfer in its data phase");
                waits++;
                if (waits > BUS_TIMEOUT) begin
                    fail($sformatf("transfer to 0x%04h still waiting after %0d cycles", bus_addr[d < 0 ? 0 : d], waits));
                    end_run();
                end
            end
            @(negedge hclk);
        end
        if (bus_aborted) begin
            @(negedge hclk);
            bus_idle();
        end else begin
            bus_idle();
        end
        bus_busy = 1'b0;
    endtask

    task automatic bus_set(int slot, logic [13:0] addr, bit write, logic [31:0] data,
                           logic [2:0] size, logic [1:0] trans, bit sel);
        bus_addr[slot]  = addr;
        bus_write[slot] = write;
        bus_wdata[slot] = data;
        bus_size[slot]  = size;
        bus_trans[slot] = trans;
        bus_sel[slot]   = sel;
        bus_resp[slot]  = 1'b0;
        bus_rdata[slot] = '0;
        bus_waits[slot] = 0;
    endtask

    // ==================================================================
    // Register map, shadow and access tasks
    // ==================================================================

    function automatic bit core_address(logic [13:0] addr);
        return addr != A_HOST;
    endfunction

    function automatic bit expect_error(logic [13:0] addr, bit write, logic [2:0] size);
        if (size != 3'd2 || addr[1:0] != 2'b00)
            return 1'b1;
        if (addr < 14'h2000)
            return 1'b0;
        if (addr == A_CTRL || addr == A_UNDERRUN || addr == A_HOST)
            return 1'b0;
        if (addr == A_STATUS)
            return write;
        if (addr >= A_COEF_X && addr <= A_COEF_X + 14'h24)
            return 1'b0;
        if (addr >= A_COEF_Y && addr <= A_COEF_Y + 14'h24)
            return 1'b0;
        if (addr >= A_SETTLE && addr <= A_SETTLE + 14'h7C)
            return 1'b0;
        if (addr >= A_GAIN && addr <= A_GAIN + 14'h1C)
            return int'(addr[3:2]) >= LAG_SECTIONS;
        if (addr >= A_DECAY && addr <= A_DECAY + 14'h3FC)
            return int'(addr[8:7]) >= LAG_SECTIONS;
        return 1'b1;
    endfunction

    function automatic bit status_checkable();
        return core_rst_n === 1'b1 && !core_in_reset_model && !fabric_in_reset_model &&
               accepted_count == taken_count &&
               (accept_forbidden || (!drive_active && source_word.size() == 0)) &&
               core_edge - last_take_edge > 8 && core_edge - core_release_edge > 8;
    endfunction

    function automatic bit host_checkable();
        return host_seen_known && ($realtime - last_reset_change) > CORE_RESET_MIN * HCLK_PERIOD;
    endfunction

    function automatic logic [31:0] sext16(logic [15:0] v);
        return {{16{v[15]}}, v};
    endfunction

    function automatic bit shadow_read(logic [13:0] addr, output logic [31:0] value);
        int w;
        value = '0;
        if (addr < 14'h2000) begin
            w = int'(addr >> 2);
            value = grid[w];
            return grid_known[w];
        end
        if (addr == A_CTRL) begin
            value = {25'd0, 3'(shift), 2'd0, model_map_sel[0], shadow_run};
            return 1'b1;
        end
        if (addr == A_STATUS) begin
            value = {29'd0, 1'b1, 1'(model_map_sel != model_active_map), model_active_map[0]};
            return status_checkable();
        end
        if (addr == A_UNDERRUN) begin
            value = 32'(underrun_count);
            return status_checkable();
        end
        if (addr == A_HOST) begin
            value = {30'd0, core_in_reset_model, host_seen};
            return host_checkable();
        end
        if (addr >= A_COEF_X && addr <= A_COEF_X + 14'h24) begin
            value = sext16(coef_x[(addr - A_COEF_X) >> 2]);
            return 1'b1;
        end
        if (addr >= A_COEF_Y && addr <= A_COEF_Y + 14'h24) begin
            value = sext16(coef_y[(addr - A_COEF_Y) >> 2]);
            return 1'b1;
        end
        if (addr >= A_SETTLE && addr <= A_SETTLE + 14'h7C) begin
            w = int'((addr - A_SETTLE) >> 2);
            value = {settle_w[w], settle_h[w]};
            return 1'b1;
        end
        if (addr >= A_GAIN && addr <= A_GAIN + 14'h1C) begin
            value = sext16(gain[(addr - A_GAIN) >> 2]);
            return 1'b1;
        end
        if (addr >= A_DECAY && addr <= A_DECAY + 14'h3FC) begin
            w = int'((addr - A_DECAY) >> 7);
            value = {16'd0, decay[w][(addr >> 2) & 31]};
            return 1'b1;
        end
        return 1'b0;
    endfunction

    task automatic shadow_write(logic [13:0] addr, logic [31:0] data);
        int w;
        if (addr < 14'h2000) begin
            w = int'(addr >> 2);
            grid[w]       = data;
            grid_known[w] = 1'b1;
        end else if (addr == A_CTRL) begin
            shadow_run = data[0];
            shift      = int'(data[6:4]);
        end else if (addr == A_UNDERRUN) begin
            underrun_count = 0;
        end else if (addr == A_HOST) begin
            if (data[0] && !core_in_reset_model) begin
                host_seen       = 1'b0;
                host_seen_known = 1'b1;
            end
        end else if (addr >= A_COEF_X && addr <= A_COEF_X + 14'h24) begin
            coef_x[(addr - A_COEF_X) >> 2] = data[15:0];
        end else if (addr >= A_COEF_Y && addr <= A_COEF_Y + 14'h24) begin
            coef_y[(addr - A_COEF_Y) >> 2] = data[15:0];
        end else if (addr >= A_SETTLE && addr <= A_SETTLE + 14'h7C) begin
            w = int'((addr - A_SETTLE) >> 2);
            settle_h[w] = data[19:0];
            settle_w[w] = data[31:20];
        end else if (addr >= A_GAIN && addr <= A_GAIN + 14'h1C) begin
            gain[(addr - A_GAIN) >> 2] = data[15:0];
        end else if (addr >= A_DECAY && addr <= A_DECAY + 14'h3FC) begin
            decay[(addr - A_DECAY) >> 7][(addr >> 2) & 31] = data[15:0];
        end
    endtask

    // ------------------------------------------------------------------
    // Host server
    // ------------------------------------------------------------------

    // Every host access runs in this one process, and the tasks below only
    // post a request and wait for it, so each call site stays small.
    localparam int OP_WRITE     = 0;
    localparam int OP_RAW_WRITE = 1;
    localparam int OP_CHECK     = 2;
    localparam int OP_READ      = 3;
    localparam int OP_READ_OK   = 4;
    localparam int OP_ONE       = 5;
    localparam int OP_SEQ       = 6;

    int          req_op;
    logic [13:0] req_addr;
    logic [31:0] req_data;
    logic [2:0]  req_size;
    bit          req_write;
    int          req_seq;
    int          req_done;
    bit          rsp_resp;
    logic [31:0] rsp_data;

    initial begin : host_server
        bit          is_ctrl;
        bit          is_write;
        bit          fresh_set;
        bit          sel_change;
        bit          checkable;
        bit          expected_error;
        int          resets;
        logic [31:0] expected;
        req_seq  = 0;
        req_done = 0;
        forever begin
            wait (req_seq != req_done);
            is_write = (req_op == OP_WRITE || req_op == OP_RAW_WRITE) ||
                       (req_op == OP_ONE && req_write);
            if (req_op != OP_SEQ) begin
                bus_count = 1;
                bus_set(0, req_addr, is_write, req_data,
                        (req_op == OP_ONE) ? req_size : 3'd2, 2'b10, 1'b1);
            end

            // Shadow hooks that must precede the write
            is_ctrl    = is_write && req_op != OP_ONE && req_addr == A_CTRL;
            fresh_set  = 1'b0;
            sel_change = 1'b0;
            resets     = core_reset_events;
            if (is_ctrl && !core_in_reset_model) begin
                if (req_data[0] && !shadow_run) begin
                    run_fresh        = 1'b1;
                    accept_forbidden = 1'b0;
                    fresh_set        = 1'b1;
                end
                if (int'(req_data[1]) != model_map_sel) begin
                    sel_previous  = model_map_sel;
                    model_map_sel = int'(req_data[1]);
                    sel_lo        = core_edge;
                    sel_hi        = NEVER;
                    sel_change    = 1'b1;
                end
            end
            checkable = shadow_read(req_addr, expected);

            bus_run();
            rsp_resp = bus_resp[0];
            rsp_data = bus_rdata[0];

            // Shadow follows a write that completed with OKAY
            if (is_write && req_op != OP_ONE && !bus_aborted && core_reset_events == resets) begin
                if (rsp_resp) begin
                    if (fresh_set) begin
                        run_fresh        = 1'b0;
                        accept_forbidden = 1'b1;
                    end
                    if (sel_change)
                        model_map_sel = sel_previous;
                end else begin
                    shadow_write(req_addr, req_data);
                    if (is_ctrl) begin
                        if (!req_data[0])
                            accept_forbidden = 1'b1;
                        if (sel_change)
                            sel_hi = core_edge;
                    end
                end
            end

            expected_error = expect_error(req_addr, is_write, 3'd2);
            case (req_op)
                OP_WRITE: begin
                    if (bus_aborted)
                        fail($sformatf("write to 0x%04h cut by a fabric reset", req_addr));
                    else if (rsp_resp !== expected_error)
                        fail($sformatf("write to 0x%04h: response %0b, expected %0b", req_addr, rsp_resp, expected_error));
                end
                OP_CHECK: begin
                    if (bus_aborted)
                        fail($sformatf("read of 0x%04h cut by a fabric reset", req_addr));
                    else if (rsp_resp !== expected_error)
                        fail($sformatf("read of 0x%04h: response %0b, expected %0b", req_addr, rsp_resp, expected_error));
                    else if (!rsp_resp && checkable && shadow_read(req_addr, expected) && rsp_data !== expected)
                        fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", req_addr, rsp_data, expected));
                end
                OP_READ_OK: begin
                    if (bus_aborted || rsp_resp)
                        fail($sformatf("read of 0x%04h failed (response %0b)", req_addr, rsp_resp));
                end
                default: ;
            endcase
            req_done = req_seq;
        end
    end

    task automatic host_call(int op, logic [13:0] addr, logic [31:0] data);
        req_op   = op;
        req_addr = addr;
        req_data = data;
        req_seq++;
        wait (req_done == req_seq);
    endtask

    // Write with any outcome; the shadow follows a completed OKAY.
    task automatic host_write(logic [13:0] addr, logic [31:0] data, output bit resp);
        host_call(OP_RAW_WRITE, addr, data);
        resp = rsp_resp;
    endtask

    task automatic reg_write(logic [13:0] addr, logic [31:0] data);
        host_call(OP_WRITE, addr, data);
    endtask

    task automatic host_read(logic [13:0] addr, output logic [31:0] data, output bit resp);
        host_call(OP_READ, addr, 32'h0);
        data = rsp_data;
        resp = rsp_resp;
    endtask

    task automatic reg_check(logic [13:0] addr);
        host_call(OP_CHECK, addr, 32'h0);
    endtask

    task automatic reg_read(logic [13:0] addr, output logic [31:0] data);
        host_call(OP_READ_OK, addr, 32'h0);
        data = rsp_data;
    endtask

    // One transfer of any size, with no shadow update
    task automatic bus_one(logic [13:0] addr, bit write, logic [31:0] data, logic [2:0] size,
                           output bit resp, output logic [31:0] rdata);
        req_size  = size;
        req_write = write;
        host_call(OP_ONE, addr, data);
        resp  = rsp_resp;
        rdata = rsp_data;
    endtask

    // The transfers already set in the bus slots
    task automatic bus_sequence();
        host_call(OP_SEQ, 14'h0, 32'h0);
    endtask

    function automatic logic [31:0] ctrl_word(bit run, int map, int shift_value);
        return {25'd0, 3'(shift_value), 2'd0, 1'(map), run};
    endfunction

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_hclk(int cycles);
        repeat (cycles) @(posedge hclk);
    endtask

    // ==================================================================
    // Traffic
    // ==================================================================

    function automatic logic [63:0] make_shot(longint x, longint y, int dwell, bit first, bit cal);
        logic [63:0] w;
        w = {rnd32(), rnd32()};
        w[19:0]  = x[19:0];
        w[39:20] = y[19:0];
        w[51:40] = dwell[11:0];
        w[52]    = first;
        w[53]    = cal;
        return w;
    endfunction

    task automatic push_shot(logic [63:0] w, int gap);
        source_word.push_back(w);
        source_gap.push_back(gap);
        source_expect.push_back('0);
        source_has_expect.push_back(1'b0);
    endtask

    function automatic int clamp_position(int v);
        if (v > gen_range - 1)
            return gen_range - 1;
        if (v < -gen_range)
            return -gen_range;
        return v;
    endfunction

    function automatic logic [63:0] next_shot();
        bit first;
        first = 1'b0;
        if (gen_field_left <= 0) begin
            first = 1'b1;
            gen_field_left = rnd_range(gen_field_min, gen_field_max);
        end
        gen_field_left--;
        if (rnd_pct(gen_far_pct)) begin
            gen_x = rnd_range(-gen_range, gen_range - 1);
            gen_y = rnd_range(-gen_range, gen_range - 1);
        end else begin
            gen_x = clamp_position(gen_x + rnd_range(-gen_step, gen_step));
            gen_y = clamp_position(gen_y + rnd_range(-gen_step, gen_step));
        end
        return make_shot(gen_x, gen_y, rnd_range(0, gen_dwell_max), first, rnd_pct(gen_cal_pct));
    endfunction

    task automatic produce(int count);
        for (int n = 0; n < count; n++) begin
            while (source_word.size() >= 8)
                @(posedge core_clk);
            push_shot(next_shot(), gen_gap);
        end
    endtask

    task automatic produce_while();
        while (traffic_on) begin
            while (source_word.size() >= 8 && traffic_on)
                @(posedge core_clk);
            if (traffic_on)
                push_shot(next_shot(), gen_gap);
        end
    endtask

    task automatic wait_idle(int limit);
        int cycles;
        cycles = 0;
        while (source_word.size() > 0 || drive_active || taken_count < accepted_count) begin
            @(posedge core_clk);
            cycles++;
            if (cycles > limit) begin
                fail($sformatf("block not idle after %0d cycles (%0d accepted, %0d taken, %0d queued)",
                               limit, accepted_count, taken_count, source_word.size()));
                end_run();
            end
        end
        wait_core(12);
    endtask

    task automatic gen_defaults();
        gen_range      = 1 << 19;
        gen_step       = 3000;
        gen_far_pct    = 3;
        gen_dwell_max  = 4095;
        gen_cal_pct    = 3;
        gen_field_min  = 40;
        gen_field_max  = 200;
        gen_field_left = 0;
        gen_x          = 0;
        gen_y          = 0;
        gen_gap        = 0;
    endtask

    // ==================================================================
    // Table set-up
    // ==================================================================

    task automatic write_coefs(int spread);
        for (int k = 0; k < 10; k++) begin
            reg_write(A_COEF_X + 14'(4 * k), 32'(rnd_range(-spread, spread)));
            reg_write(A_COEF_Y + 14'(4 * k), 32'(rnd_range(-spread, spread)));
        end
    endtask

    task automatic write_settle_sorted();
        int h;
        h = 0;
        for (int e = 0; e < 32; e++) begin
            h = h + rnd_range(0, 40000);
            if (h > 20'hFFFFF)
                h = 20'hFFFFF;
            reg_write(A_SETTLE + 14'(4 * e), {12'(rnd_range(e * 100, e * 100 + 900)), 20'(h)});
        end
    endtask

    task automatic write_settle_random();
        for (int e = 0; e < 32; e++)
            reg_write(A_SETTLE + 14'(4 * e), rnd32());
    endtask

    task automatic write_lag(int gain_spread, int decay_lo, int decay_hi);
        for (int axis = 0; axis < 2; axis++)
            for (int s = 0; s < LAG_SECTIONS; s++) begin
                reg_write(A_GAIN + 14'(4 * (4 * axis + s)), 32'(rnd_range(-gain_spread, gain_spread)));
                for (int k = 0; k < 32; k++)
                    reg_write(A_DECAY + 14'(128 * (4 * axis + s) + 4 * k),
                              32'((k == 0) ? 32768 : rnd_range(decay_lo, decay_hi)));
            end
    endtask

    task automatic load_map_random(int map, int spread);
        for (int n = 0; n < 1024; n++)
            reg_write(14'(4 * (1024 * map + n)),
                      {16'(rnd_range(-spread, spread)), 16'(rnd_range(-spread, spread))});
    endtask

    // Loads map 'map' as the other map plus a fixed offset per axis, so the
    // two give words that differ at every position.
    task automatic load_map_offset(int map, int offset_x, int offset_y);
        int          other;
        logic [31:0] w;
        other = 1 - map;
        for (int n = 0; n < 1024; n++) begin
            w = grid[1024 * other + n];
            reg_write(14'(4 * (1024 * map + n)),
                      {16'($signed(w[31:16]) + offset_y), 16'($signed(w[15:0]) + offset_x)});
        end
    endtask

    task automatic setup_standard(int shift_value);
        write_coefs(3000);
        write_settle_sorted();
        write_lag(24000, 20000, 34000);
        load_map_random(0, 8000);
        reg_write(A_CTRL, ctrl_word(1'b1, 0, shift_value));
    endtask

    task automatic check_tables();
        for (int k = 0; k < 10; k++) begin
            reg_check(A_COEF_X + 14'(4 * k));
            reg_check(A_COEF_Y + 14'(4 * k));
        end
        for (int e = 0; e < 32; e += 5)
            reg_check(A_SETTLE + 14'(4 * e));
        for (int q = 0; q < 8; q++)
            if ((q & 3) < LAG_SECTIONS) begin
                reg_check(A_GAIN + 14'(4 * q));
                reg_check(A_DECAY + 14'(128 * q + 4 * rnd_range(0, 31)));
            end
        reg_check(A_CTRL);
    endtask

    task automatic check_idle_status();
        reg_check(A_STATUS);
        reg_check(A_UNDERRUN);
    endtask

    // ==================================================================
    // Bring-up
    // ==================================================================

    task automatic wait_core_visible();
        logic [31:0] data;
        int          polls;
        polls = 0;
        do begin
            reg_read(A_HOST, data);
            polls++;
            if (polls > 40) begin
                fail("HOST.CORE_IN_RESET still set long after the core reset ended");
                end_run();
            end
        end while (data[1]);
        wait_hclk(CORE_RESET_MIN + 2);
    endtask

    task automatic bring_up();
        repeat (20) @(negedge hclk);
        fabric_reset_set(1'b1);
        repeat (8) @(negedge hclk);
        core_reset_set(1'b1);
        wait_core_visible();
        reg_check(A_HOST);
        reg_write(A_HOST, 32'h1);
        reg_check(A_HOST);
    endtask

    // ==================================================================
    // Test: workload
    // ==================================================================

    task automatic test_workload();
        longint first_edge;
        longint first_count;
        real    per_shot;
        bring_up();
        setup_standard(rnd_range(0, 7));
        in_pct   = 100;
        out_mode = 0;
        fork
            produce(3000);
        join_none
        wait (taken_total >= 200);
        first_edge  = last_take_edge;
        first_count = taken_total;
        wait_idle(40000);
        per_shot = real'(last_take_edge - first_edge) / real'(taken_total - first_count);
        $display("FIGURE cycles_per_shot %0.3f", per_shot);
        if (per_shot > 4.0)
            fail($sformatf("sustained rate %0.3f cycles per shot, at most 4 allowed", per_shot));
        check_idle_status();
        check_tables();
    endtask

    // ==================================================================
    // Test: latency
    // ==================================================================

    task automatic lone_shot(logic [63:0] w, output longint latency);
        longint count_before;
        count_before = taken_total;
        push_shot(w, 0);
        wait_idle(400);
        if (taken_total != count_before + 1)
            fail("lone shot did not leave");
        latency = shot_taken[ring(taken_count - 1)] - shot_accept[ring(taken_count - 1)];
    endtask

    task automatic test_latency();
        longint latency;
        longint worst;
        int     length;
        bring_up();
        setup_standard(3);
        out_mode = 0;
        in_pct   = 100;

        lone_shot(make_shot(-1000, 2000, 100, 1'b1, 1'b0), latency);
        $display("FIGURE empty_latency_cycles %0d", latency);
        if (latency > 28)
            fail($sformatf("empty-queue latency %0d cycles, at most 28 allowed", latency));
        worst = latency;

        // Lone shots of every kind
        for (int n = 0; n < 24; n++) begin
            wait_core(rnd_range(1, 60));
            lone_shot(make_shot(rnd_range(-400000, 400000), rnd_range(-400000, 400000),
                                rnd_range(0, 4095), rnd_pct(30), rnd_pct(20)), latency);
            if (latency > worst)
                worst = latency;
        end
        if (worst > 28)
            fail($sformatf("lone-shot latency reached %0d cycles", worst));

        // Last shot of a burst leaves with nothing after it
        gen_defaults();
        for (int b = 0; b < 16; b++) begin
            length = rnd_range(2, 40);
            out_mode = (b % 3 == 2) ? 1 : 0;
            out_pct  = 50;
            produce(length);
            wait_idle(2000);
        end

        // Output held low, then released after the input has stopped
        out_mode = 2;
        worst = accepted_total;
        produce(20);
        wait (accepted_total == worst + 20 && source_word.size() == 0 && !drive_active);
        wait_core(200);
        out_mode = 0;
        wait_idle(400);
        check_idle_status();
    endtask

    // ==================================================================
    // Test: back-pressure
    // ==================================================================

    task automatic test_backpressure();
        longint      start_accepted;
        int          stalls;
        logic [31:0] status;
        bring_up();
        setup_standard(4);
        gen_defaults();

        // Shots at the loop rate with the output held low: the input
        // queue only starts to fill once the output side is full.
        out_mode = 2;
        in_pct   = 100;
        gen_gap  = LOOP_INTERVAL;
        start_accepted = accepted_total;
        fork
            produce(1300);
        join_none
        stalls = 0;
        while (!(drive_active && shot_in_ready === 1'b0 && accepted_total > start_accepted)) begin
            @(negedge core_clk);
            #0.1;
            stalls++;
            if (stalls > 20000) begin
                fail("shot_in_ready never fell with the output stopped");
                break;
            end
        end
        if (accepted_total - start_accepted != CAPACITY)
            fail($sformatf("at one shot per four cycles shot_in_ready first fell after %0d shots, %0d expected",
                           accepted_total - start_accepted, CAPACITY));
        $display("shot_in_ready fell after %0d shots at the loop rate", accepted_total - start_accepted);

        // Released at full rate, the output side empties while the input
        // queue still feeds the loop, so loop entry after the stall shows.
        wait_core(200);
        out_mode = 0;
        wait_idle(20000);

        // Every cycle offered: ready drops early and often, and settles low
        // once both queues are full.
        gen_gap = 0;
        out_mode = 2;
        start_accepted = accepted_total;
        fork
            produce(1400);
        join_none
        stalls = 0;
        while (!(drive_active && shot_in_ready === 1'b0 && accepted_total > start_accepted)) begin
            @(negedge core_clk);
            #0.1;
            stalls++;
            if (stalls > 20000) begin
                fail("shot_in_ready never fell with the output stopped");
                break;
            end
        end
        if (accepted_total - start_accepted != FIRST_FALL_FULL_RATE)
            fail($sformatf("offered back to back, shot_in_ready first fell after %0d shots, %0d expected",
                           accepted_total - start_accepted, FIRST_FALL_FULL_RATE));
        stalls = 0;
        while (stalls < 64) begin
            @(negedge core_clk);
            #0.1;
            if (drive_active && shot_in_ready === 1'b0 && accepted_total > start_accepted)
                stalls++;
            else
                stalls = 0;
        end
        if (accepted_total - start_accepted != CAPACITY)
            fail($sformatf("block holds %0d shots with the output stopped, %0d expected",
                           accepted_total - start_accepted, CAPACITY));
        $display("block holds %0d shots with the output stopped", accepted_total - start_accepted);
        start_accepted = accepted_total;
        reg_read(A_STATUS, status);
        if (status[2] !== 1'b0)
            fail($sformatf("STATUS 0x%08h shows IDLE with %0d shots inside", status, accepted_count - taken_count));
        wait_core(300);
        if (accepted_total != start_accepted)
            fail("shots accepted with both queues full and the output stopped");
        out_mode = 1;
        out_pct  = 35;
        wait_idle(20000);

        // Bursts with random ready, each from an idle block
        for (int b = 0; b < 4; b++) begin
            out_mode = 1;
            out_pct  = rnd_range(10, 90);
            in_pct   = 100;
            produce(rnd_range(300, 1300));
            wait_idle(40000);
        end

        // Sparse input with random ready: varied waiting counts
        for (int b = 0; b < 4; b++) begin
            out_mode = 1;
            out_pct  = rnd_range(40, 100);
            in_pct   = rnd_range(5, 35);
            produce(400);
            wait_idle(20000);
        end
        check_idle_status();
        reg_write(A_UNDERRUN, 32'h0);
        check_idle_status();
    endtask

    // ==================================================================
    // Test: maps
    // ==================================================================

    task automatic map_switch_full_queue(int new_map);
        int waited;
        // Input backs up while the output runs at the loop rate
        in_pct   = 100;
        out_mode = 0;
        waited   = 0;
        while (!(drive_active && shot_in_ready === 1'b0 && accepted_count - taken_count > 400)) begin
            @(negedge core_clk);
            #0.1;
            waited++;
            if (waited > 20000) begin
                fail("input queue never filled for the map switch");
                break;
            end
        end
        reg_write(A_CTRL, ctrl_word(1'b1, new_map, shift));
    endtask

    task automatic test_maps();
        logic [31:0] data;
        bring_up();
        write_coefs(1500);
        write_settle_sorted();
        write_lag(20000, 22000, 33000);
        load_map_random(0, 6000);
        reg_write(A_CTRL, ctrl_word(1'b1, 0, 5));
        gen_defaults();
        gen_range     = 380000;
        gen_cal_pct   = 0;
        gen_field_min = 120;
        gen_field_max = 220;

        // Inactive map loaded while map 0 is in use
        traffic_on = 1'b1;
        in_pct   = 60;
        out_mode = 1;
        out_pct  = 80;
        fork
            produce_while();
        join_none
        load_map_offset(1, 1000, -700);
        for (int n = 0; n < 48; n++)
            reg_check(14'(4 * (1024 + rnd_range(0, 1023))));
        for (int n = 0; n < 16; n++)
            reg_check(14'(4 * rnd_range(0, 1023)));

        // Switches with a full input queue
        map_switch_full_queue(1);
        wait_core(6000);
        map_switch_full_queue(0);
        wait_core(6000);
        traffic_on = 1'b0;
        wait_idle(20000);
        check_idle_status();

        // Map 0 reloaded while map 1 runs, then back
        reg_write(A_CTRL, ctrl_word(1'b1, 1, 5));
        traffic_on = 1'b1;
        gen_field_left = 0;
        fork
            produce_while();
        join_none
        load_map_offset(0, -1300, 900);
        map_switch_full_queue(0);
        wait_core(5000);
        traffic_on = 1'b0;
        wait_idle(20000);
        check_idle_status();

        // Switch while idle waits for a field start
        reg_write(A_CTRL, ctrl_word(1'b1, 1, 5));
        check_idle_status();
        push_shot(make_shot(1000, 1000, 50, 1'b0, 1'b0), 0);
        push_shot(make_shot(2000, 1500, 50, 1'b0, 1'b0), 0);
        wait_idle(400);
        reg_read(A_STATUS, data);
        if (data[1:0] !== 2'b10)
            fail($sformatf("STATUS 0x%08h: the switch must wait for a field start", data));
        push_shot(make_shot(3000, 2500, 50, 1'b1, 1'b0), 0);
        push_shot(make_shot(3500, 2800, 50, 1'b0, 1'b0), 0);
        wait_idle(400);
        reg_read(A_STATUS, data);
        if (data[1:0] !== 2'b01)
            fail($sformatf("STATUS 0x%08h after the field start", data));
        check_idle_status();
    endtask

    // ==================================================================
    // Test: host port
    // ==================================================================

    task automatic expect_transfer(logic [13:0] addr, bit write, logic [31:0] data, logic [2:0] size);
        bit          resp;
        logic [31:0] rdata;
        logic [31:0] shadow_value;
        bit          known;
        bit          expected;
        expected = expect_error(addr, write, size);
        if (write && !expected)
            host_write(addr, data, resp);
        else
            bus_one(addr, write, data, size, resp, rdata);
        if (resp !== expected)
            fail($sformatf("%s 0x%04h size %0d: response %0b, expected %0b",
                           write ? "write" : "read", addr, size, resp, expected));
        else if (!write && !resp && shadow_read(addr, shadow_value) && rdata !== shadow_value)
            fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", addr, rdata, shadow_value));
        known = shadow_read({addr[13:2], 2'b00}, shadow_value);
        if (expected && known)
            reg_check({addr[13:2], 2'b00});
    endtask

    task automatic ghost_transfer(logic [13:0] addr, logic [31:0] data);
        @(negedge hclk);
        ahb_hsel        = 1'b1;
        ahb_haddr       = addr;
        ahb_htrans      = 2'b10;
        ahb_hwrite      = 1'b1;
        ahb_hsize       = 3'd2;
        hready_hold_low = 1'b1;
        @(negedge hclk);
        ahb_hwdata      = data;
        bus_idle();
        hready_hold_low = 1'b0;
        repeat (3) begin
            @(negedge hclk);
            if (ahb_hreadyout !== 1'b1)
                fail("slave stalled after an address phase with ahb_hready low");
        end
    endtask

    // A read must not load the entry it reads, and a write must load no
    // other entry. Each entry holds its own value, its neighbour in the same
    // table is rewritten, and the entry is then read twice.
    task automatic sweep_table_reads();
        logic [13:0] table_addr [$];
        logic [13:0] addr;
        logic [13:0] neighbour;
        for (int k = 0; k < 10; k++) begin
            table_addr.push_back(A_COEF_X + 14'(4 * k));
            table_addr.push_back(A_COEF_Y + 14'(4 * k));
        end
        for (int e = 0; e < 32; e++)
            table_addr.push_back(A_SETTLE + 14'(4 * e));
        for (int q = 0; q < 8; q++)
            if ((q & 3) < LAG_SECTIONS) begin
                table_addr.push_back(A_GAIN + 14'(4 * q));
                for (int k = 0; k < 32; k++)
                    table_addr.push_back(A_DECAY + 14'(128 * q + 4 * k));
            end

        foreach (table_addr[i])
            reg_write(table_addr[i], rnd32());
        foreach (table_addr[i]) begin
            addr      = table_addr[i];
            neighbour = addr ^ 14'h4;
            if (expect_error(neighbour, 1'b1, 3'd2))
                neighbour = addr - 14'h4;
            reg_write(neighbour, rnd32());
            reg_check(addr);
            reg_check(addr);
        end
        foreach (table_addr[i])
            reg_check(table_addr[i]);
    endtask

    task automatic test_host();
        logic [13:0] addr;
        logic [13:0] holes [21];
        logic [2:0]  size;
        logic [31:0] data;
        bit          resp;
        bring_up();

        // Reset values of every register type
        reg_check(A_CTRL);
        reg_check(A_STATUS);
        reg_check(A_UNDERRUN);
        reg_check(A_HOST);
        for (int k = 0; k < 10; k++) begin
            reg_check(A_COEF_X + 14'(4 * k));
            reg_check(A_COEF_Y + 14'(4 * k));
        end
        for (int e = 0; e < 32; e++)
            reg_check(A_SETTLE + 14'(4 * e));
        for (int q = 0; q < 8; q++)
            if ((q & 3) < LAG_SECTIONS) begin
                reg_check(A_GAIN + 14'(4 * q));
                for (int k = 0; k < 32; k += 3)
                    reg_check(A_DECAY + 14'(128 * q + 4 * k));
            end

        // Written values, masks and sign extension
        for (int p = 0; p < 4; p++) begin
            data = (p == 0) ? 32'hFFFF_FFFF : (p == 1) ? 32'h0000_8000 : (p == 2) ? 32'h7FFF_7FFF : rnd32();
            reg_write(A_COEF_X + 14'(4 * rnd_range(0, 9)), data);
            reg_write(A_COEF_Y + 14'(4 * rnd_range(0, 9)), data);
            reg_write(A_SETTLE + 14'(4 * rnd_range(0, 31)), data);
            reg_write(A_GAIN + 14'(4 * rnd_range(0, LAG_SECTIONS - 1)), data);
            reg_write(A_GAIN + 14'(16 + 4 * rnd_range(0, LAG_SECTIONS - 1)), ~data);
            reg_write(A_DECAY + 14'(128 * rnd_range(0, LAG_SECTIONS - 1) + 4 * rnd_range(0, 31)), data);
            reg_write(A_DECAY + 14'(512 + 128 * rnd_range(0, LAG_SECTIONS - 1) + 4 * rnd_range(0, 31)), ~data);
            reg_write(14'(4 * rnd_range(0, 2047)), data);
            check_tables();
        end
        for (int n = 0; n < 64; n++) begin
            addr = 14'(4 * rnd_range(0, 2047));
            reg_write(addr, rnd32());
            reg_check(addr);
        end
        reg_write(A_CTRL, 32'hFFFF_FFFF);
        reg_check(A_CTRL);
        reg_check(A_STATUS);
        reg_write(A_CTRL, 32'h0);
        reg_check(A_STATUS);
        reg_write(A_UNDERRUN, 32'hFFFF_FFFF);
        reg_check(A_UNDERRUN);
        reg_write(A_HOST, 32'hFFFF_FFFF);
        reg_check(A_HOST);

        // Sizes, alignment and holes in the map
        for (int s = 0; s < 8; s++) begin
            expect_transfer(A_CTRL, 1'b1, 32'h51, 3'(s));
            expect_transfer(A_COEF_X + 14'h4, 1'b1, rnd32(), 3'(s));
            expect_transfer(14'h0100, 1'b0, 32'h0, 3'(s));
            expect_transfer(A_HOST, 1'b0, 32'h0, 3'(s));
            expect_transfer(A_HOST, 1'b1, 32'h1, 3'(s));
        end
        for (int o = 1; o < 4; o++) begin
            expect_transfer(A_CTRL + 14'(o), 1'b1, 32'h33, 3'd2);
            expect_transfer(A_SETTLE + 14'(o), 1'b0, 32'h0, 3'd2);
            expect_transfer(A_HOST + 14'(o), 1'b0, 32'h0, 3'd2);
            expect_transfer(14'h0040 + 14'(o), 1'b1, rnd32(), 3'd2);
        end
        holes = '{14'h200C, 14'h2014, 14'h20FC, 14'h2128, 14'h213C, 14'h2168, 14'h21FC,
                  14'h2280, 14'h22FC, 14'h230C, 14'h231C, 14'h2320, 14'h23FC,
                  14'h2580, 14'h25FC, 14'h2780, 14'h27FC, 14'h2800, 14'h3000, 14'h3FFC,
                  14'h2004};
        for (int i = 0; i < 21; i++) begin
            expect_transfer(holes[i], 1'b1, rnd32(), 3'd2);
            expect_transfer(holes[i], 1'b0, 32'h0, 3'd2);
        end

        // IDLE, BUSY, unselected and not-ready address phases
        for (int n = 0; n < 12; n++) begin
            bus_count = 6;
            bus_set(0, A_COEF_X + 14'h8, 1'b1, rnd32(), 3'd2, 2'b00, 1'b1);
            bus_set(1, A_COEF_X + 14'h8, 1'b1, rnd32(), 3'd2, 2'b01, 1'b1);
            bus_set(2, A_COEF_X + 14'h8, 1'b1, rnd32(), 3'd2, 2'b10, 1'b0);
            bus_set(3, A_COEF_X + 14'h8, 1'b1, rnd32(), 3'd2, 2'b11, 1'b0);
            bus_set(4, 14'h3FFF, 1'b1, rnd32(), 3'd0, 2'(rnd_range(0, 1)), 1'b1);
            bus_set(5, A_COEF_X + 14'h8, 1'b0, 32'h0, 3'd2, 2'b10, 1'b1);
            bus_sequence();
            for (int i = 0; i < 5; i++)
                if (bus_resp[i] !== 1'b0 || bus_waits[i] != 0)
                    fail($sformatf("non-transfer %0d: response %0b after %0d wait states", i, bus_resp[i], bus_waits[i]));
            void'(shadow_read(A_COEF_X + 14'h8, data));
            if (bus_resp[5] !== 1'b0 || bus_rdata[5] !== data)
                fail($sformatf("read after non-transfers gave 0x%08h, expected 0x%08h", bus_rdata[5], data));
        end
        ghost_transfer(A_COEF_X + 14'hC, 32'h1357);
        reg_check(A_COEF_X + 14'hC);

        // Back-to-back transfers
        for (int n = 0; n < 16; n++) begin
            addr = (n % 2) ? A_GAIN + 14'(4 * rnd_range(0, LAG_SECTIONS - 1)) : 14'(4 * rnd_range(0, 2047));
            data = rnd32();
            bus_count = 4;
            bus_set(0, addr, 1'b1, data, 3'd2, 2'b10, 1'b1);
            bus_set(1, addr, 1'b0, 32'h0, 3'd2, 2'b10, 1'b1);
            bus_set(2, A_HOST, 1'b0, 32'h0, 3'd2, 2'b10, 1'b1);
            bus_set(3, 14'h2FF0, 1'b0, 32'h0, 3'd2, 2'b10, 1'b1);
            bus_sequence();
            if (bus_resp[0] || bus_resp[1] || bus_resp[2] || !bus_resp[3])
                fail($sformatf("back-to-back responses %0b%0b%0b%0b", bus_resp[0], bus_resp[1], bus_resp[2], bus_resp[3]));
            shadow_write(addr, data);
            void'(shadow_read(addr, data));
            if (bus_rdata[1] !== data)
                fail($sformatf("read in the data phase of a write to 0x%04h gave 0x%08h, expected 0x%08h",
                               addr, bus_rdata[1], data));
        end

        // Random transfers against the decode
        for (int n = 0; n < 400; n++) begin
            case (rnd_range(0, 3))
                0:       addr = 14'(rnd32());
                1:       addr = 14'h2000 + 14'(4 * rnd_range(0, 255));
                2:       addr = A_DECAY + 14'(4 * rnd_range(0, 255));
                default: addr = 14'(4 * rnd_range(0, 2047));
            endcase
            if (rnd_pct(85))
                addr[1:0] = 2'b00;
            size = rnd_pct(85) ? 3'd2 : 3'(rnd32());
            if (addr == A_CTRL)
                data = rnd32() & 32'hFFFF_FFFC;
            else
                data = rnd32();
            expect_transfer(addr, rnd_pct(50), data, size);
        end

        // Every table entry read twice, each after a write to its neighbour
        sweep_table_reads();

        // Core-domain addresses while the core is in reset
        core_reset_set(1'b0);
        wait_hclk(4);
        for (int n = 0; n < 6; n++) begin
            addr = (n % 2) ? A_CTRL : 14'(4 * rnd_range(0, 2047));
            bus_one(addr, n >= 3, rnd32(), 3'd2, resp, data);
            if (resp !== 1'b1)
                fail($sformatf("access to 0x%04h while the core is in reset was not refused", addr));
        end
        reg_check(A_HOST);
        wait_hclk(CORE_RESET_MIN);
        reg_read(A_HOST, data);
        if (data[1:0] !== 2'b11)
            fail($sformatf("HOST 0x%08h while the core is in reset", data));
        core_reset_set(1'b1);
        wait_core_visible();
        reg_check(A_HOST);
        reg_check(A_CTRL);
        reg_check(A_COEF_X + 14'hC);
        reg_write(A_HOST, 32'h1);
        reg_check(A_HOST);
    endtask

    // ==================================================================
    // Reset sweeps across a bridge transfer
    // ==================================================================

    logic [31:0] sentinel_value [6];
    logic [13:0] sentinel_addr  [6];

    task automatic write_sentinels(bit with_grid);
        sentinel_addr[0] = A_CTRL;
        sentinel_addr[1] = A_COEF_X + 14'hC;
        sentinel_addr[2] = A_COEF_Y + 14'h24;
        sentinel_addr[3] = A_SETTLE + 14'h1C;
        sentinel_addr[4] = A_GAIN + 14'h14;
        sentinel_addr[5] = A_DECAY + 14'h9C;
        sentinel_value[0] = ctrl_word(1'b0, 0, 5);
        for (int i = 1; i < 6; i++)
            sentinel_value[i] = 32'(rnd_range(1, 32767));
        for (int i = 0; i < 6; i++)
            reg_write(sentinel_addr[i], sentinel_value[i]);
        if (with_grid) begin
            reg_write(14'h0000, 32'hA5C3_5A3C);
            reg_write(14'h1FFC, 32'h0F0F_7777);
        end
    endtask

    task automatic check_sentinels(bit with_grid);
        for (int i = 0; i < 6; i++)
            reg_check(sentinel_addr[i]);
        if (with_grid) begin
            reg_check(14'h0000);
            reg_check(14'h1FFC);
        end
    endtask

    // Cycles from address phase to response of an undisturbed transfer
    task automatic measure_transfer(bit write, output int cycles);
        bit          resp;
        logic [31:0] data;
        if (write)
            host_write(A_COEF_X, 32'h0000_1111, resp);
        else
            host_read(A_COEF_X, data, resp);
        cycles = bus_waits[0] + 1;
    endtask

    // Starts a transfer at the next hclk low phase and ends a reset inside
    // that phase, so that the address phase falls in the first hclk cycle
    // after the reset. 'which' is 0 for the core reset, 1 for the fabric one.
    task automatic release_with_transfer(int which, logic [13:0] addr, bit write, logic [31:0] data,
                                         output bit resp, output logic [31:0] rdata);
        real t;
        if (hclk !== 1'b0)
            @(negedge hclk);
        t = core_quiet_time($realtime + 0.3);
        while (which == 0 && t > $realtime + HCLK_PERIOD / 2.0 - 0.6) begin
            @(negedge hclk);
            t = core_quiet_time($realtime + 0.3);
        end
        fork
            begin
                if (which == 0) begin
                    #(t - $realtime);
                    core_rst_n = 1'b1;
                    model_core_reset_release();
                end else begin
                    #0.5;
                    hresetn = 1'b1;
                    model_fabric_reset_release();
                end
            end
        join_none
        bus_no_align = 1'b1;
        bus_one(addr, write, data, 3'd2, resp, rdata);
    endtask

    // Ends the core reset in a low phase of hclk and reads 'addr' in a
    // transfer whose address phase ends at rising edge 'edge_count' after it.
    task automatic core_release_then_read(int edge_count, logic [13:0] addr,
                                          output bit resp, output logic [31:0] rdata);
        real t;
        @(negedge hclk);
        t = core_quiet_time($realtime + 0.3);
        while (t > $realtime + HCLK_PERIOD / 2.0 - 0.6) begin
            @(negedge hclk);
            t = core_quiet_time($realtime + 0.3);
        end
        #(t - $realtime);
        core_rst_n = 1'b1;
        model_core_reset_release();
        repeat (edge_count - 1) @(negedge hclk);
        bus_no_align = 1'b1;
        bus_one(addr, 1'b0, 32'h0, 3'd2, resp, rdata);
    endtask

    // Section 5 windows: a core address gets ERROR up to the fourth hclk
    // edge after the release and is performed from the sixth, and
    // CORE_IN_RESET reads 1 and 0 at the same edges. The fifth may go either way.
    task automatic sweep_core_release();
        bit          resp;
        logic [31:0] data;
        logic [31:0] expected;
        for (int host = 0; host < 2; host++)
            for (int edge_count = 1; edge_count <= 7; edge_count++) begin
                core_reset_set(1'b0);
                wait_hclk(CORE_RESET_MIN + 1);
                core_release_then_read(edge_count, host ? A_HOST : A_COEF_X, resp, data);
                if (host) begin
                    if (resp !== 1'b0)
                        fail($sformatf("HOST read at edge %0d after the core reset: ERROR", edge_count));
                    else if (edge_count <= 4 && data[1] !== 1'b1)
                        fail($sformatf("HOST 0x%08h at edge %0d after the core reset: CORE_IN_RESET already clear",
                                       data, edge_count));
                    else if (edge_count >= 6 && data[1] !== 1'b0)
                        fail($sformatf("HOST 0x%08h at edge %0d after the core reset: CORE_IN_RESET still set",
                                       data, edge_count));
                end else begin
                    void'(shadow_read(A_COEF_X, expected));
                    if (edge_count <= 4 && resp !== 1'b1)
                        fail($sformatf("core read at edge %0d after the core reset was performed", edge_count));
                    else if (edge_count >= 6 && resp !== 1'b0)
                        fail($sformatf("core read at edge %0d after the core reset got ERROR", edge_count));
                    else if (!resp && data !== expected)
                        fail($sformatf("core read at edge %0d after the core reset gave 0x%08h, expected 0x%08h",
                                       edge_count, data, expected));
                end
                wait_core_visible();
            end
        reg_write(A_HOST, 32'h1);
        reg_check(A_HOST);
    endtask

    // After a core reset: a refused access is retried until the fabric side
    // sees the core again, and the refused write must not appear.
    task automatic first_access_after_core_reset(bit first_resp, logic [13:0] addr, logic [31:0] data);
        bit          resp;
        logic [31:0] rdata;
        int          polls;
        resp  = first_resp;
        polls = 0;
        while (resp) begin
            polls++;
            if (polls > 10) begin
                fail("core addresses still refused long after the core reset");
                return;
            end
            host_read(addr, rdata, resp);
            if (!resp && rdata !== 32'h0)
                fail($sformatf("refused write to 0x%04h after a core reset was performed (0x%08h)", addr, rdata));
        end
        if (first_resp)
            reg_write(addr, data);
        else
            shadow_write(addr, data);
    endtask

    // The core reset is asserted 'offset' core cycles after the address
    // phase and held for its minimum length.
    task automatic core_reset_in_transfer(bit write, int offset);
        bit          resp;
        bit          first_resp;
        bit          still_busy;
        logic [31:0] data;
        logic [31:0] value_old;
        logic [31:0] value_new;
        logic [31:0] first_data;
        real         t_release;
        value_old = 32'(rnd_range(1, 32767));
        value_new = 32'(rnd_range(1, 32767));
        reg_write(A_COEF_X, value_old);
        reg_write(A_COEF_X + 14'h10, 32'h0000_2222);
        still_busy = 1'b0;
        t_release  = 0.0;
        fork
            begin
                if (write)
                    bus_one(A_COEF_X, 1'b1, value_new, 3'd2, resp, data);
                else
                    bus_one(A_COEF_X, 1'b0, 32'h0, 3'd2, resp, data);
            end
            begin
                wait (bus_started);
                repeat (offset) @(negedge core_clk);
                core_reset_set(1'b0);
                t_release = $realtime + CORE_RESET_MIN * HCLK_PERIOD;
                while ($realtime < t_release)
                    @(negedge hclk);
                still_busy = bus_busy;
            end
        join
        if (still_busy)
            fail($sformatf("transfer still waiting when a minimum core reset at offset %0d ended", offset));
        while ($realtime < t_release)
            @(negedge hclk);
        release_with_transfer(0, A_COEF_X + 14'h10, 1'b1, 32'h0000_3333, first_resp, first_data);

        // The end of the reset passes a synchronizer first, so the fabric
        // side still refuses core addresses in the first cycle.
        if (first_resp !== 1'b1)
            fail($sformatf("write in the first cycle after a core reset (offset %0d) was not refused", offset));

        if (!write && !resp && data !== value_old)
            fail($sformatf("read across a core reset at offset %0d: OKAY with 0x%08h, value was 0x%08h",
                           offset, data, value_old));
        first_access_after_core_reset(first_resp, A_COEF_X + 14'h10, 32'h0000_3333);
        wait_hclk(CORE_RESET_MIN + 2);
        reg_check(A_COEF_X);
        reg_check(A_COEF_X + 14'h10);
        reg_check(A_CTRL);
        reg_check(A_COEF_X + 14'hC);
        reg_check(A_HOST);
        reg_write(A_HOST, 32'h1);
    endtask

    // The fabric reset, with the core reset too when with_core is set, is
    // asserted 'offset' hclk cycles after the address phase and each is held
    // for its minimum length. A write follows in the first cycle after it.
    task automatic fabric_reset_in_transfer(bit write, int offset, bit with_core);
        bit          resp;
        bit          first_resp;
        bit          completed;
        logic [31:0] data;
        logic [31:0] value_old;
        logic [31:0] value_new;
        logic [31:0] first_data;
        logic [13:0] target;
        longint      start_count;
        real         t_core;
        target    = (offset % 2) ? 14'h0044 : A_COEF_X;
        value_old = 32'(rnd_range(1, 32767));
        value_new = 32'(rnd_range(1, 32767)) | 32'h0001_0000;
        if (target == A_COEF_X)
            value_new = value_new & 32'h0000_7FFF;
        reg_write(target, value_old);
        completed   = 1'b0;
        start_count = 0;
        t_core      = 0.0;
        fork
            begin
                if (write)
                    bus_one(target, 1'b1, value_new, 3'd2, resp, data);
                else
                    bus_one(target, 1'b0, 32'h0, 3'd2, resp, data);
                completed = !bus_aborted;
            end
            begin
                wait (bus_started);
                repeat (offset) @(negedge hclk);
                start_count = hclk_negedges;
                #0.5;
                hresetn = 1'b0;
                model_fabric_reset_assert();
                if (with_core) begin
                    core_reset_set(1'b0);
                    t_core = $realtime;
                end
            end
        join
        if (with_core) begin
            while ($realtime < t_core + CORE_RESET_MIN * HCLK_PERIOD)
                @(negedge hclk);
            core_reset_set(1'b1);
        end
        while (hclk_negedges < start_count + FABRIC_RESET_MIN)
            @(negedge hclk);
        release_with_transfer(1, A_COEF_X + 14'h10, 1'b1, 32'h0000_4444, first_resp, first_data);
        if (first_resp && !with_core)
            fail($sformatf("write in the first cycle after a fabric reset (offset %0d) got ERROR", offset));
        if (with_core)
            first_access_after_core_reset(first_resp, A_COEF_X + 14'h10, 32'h0000_4444);
        else
            shadow_write(A_COEF_X + 14'h10, 32'h0000_4444);

        if (with_core) begin
            wait_core_visible();
        end else begin
            if (completed && write && !resp)
                shadow_write(target, value_new);
            if (completed && !write && !resp && data !== value_old)
                fail($sformatf("read finished before a fabric reset gave 0x%08h, expected 0x%08h", data, value_old));
            if (!completed && write) begin
                reg_read(target, data);
                if (data !== value_old && data !== value_new)
                    fail($sformatf("write cut by a fabric reset left 0x%08h at 0x%04h (old 0x%08h, new 0x%08h)",
                                   data, target, value_old, value_new));
                if (data !== value_old)
                    shadow_write(target, value_new);
            end
            check_sentinels(1'b1);
        end
        wait_hclk(CORE_RESET_MIN + 2);
        reg_check(target);
        reg_check(A_COEF_X + 14'h10);
        reg_check(A_HOST);
        if (with_core) begin
            reg_write(A_HOST, 32'h1);
            reg_check(A_HOST);
        end
    endtask

    task automatic sweep_core_reset();
        int cycles;
        for (int op = 0; op < 2; op++) begin
            measure_transfer(op == 0, cycles);
            $display("core-domain %s takes %0d hclk cycles", op == 0 ? "write" : "read", cycles);
            for (int offset = 0; offset <= 2 * cycles + 3; offset++)
                core_reset_in_transfer(op == 0, offset);
        end
    endtask

    task automatic sweep_fabric_reset(bit with_core);
        int cycles;
        for (int op = 0; op < 2; op++) begin
            if (with_core)
                write_sentinels(1'b0);
            measure_transfer(op == 0, cycles);
            for (int offset = 0; offset <= cycles + 1; offset++) begin
                if (with_core)
                    write_sentinels(1'b0);
                fabric_reset_in_transfer(op == 0, offset, with_core);
            end
        end
    endtask

    // ==================================================================
    // Tests: resets
    // ==================================================================

    task automatic restart_traffic();
        load_map_random(0, 5000);
        write_coefs(2000);
        write_settle_sorted();
        write_lag(20000, 21000, 33000);
        reg_write(A_CTRL, ctrl_word(1'b1, 0, 4));
    endtask

    task automatic test_core_reset();
        logic [31:0] data;
        bit          resp;
        longint      accepted_before;
        bring_up();
        restart_traffic();
        gen_defaults();
        gen_field_min = 1000;
        gen_field_max = 1000;
        traffic_on = 1'b1;
        in_pct   = 70;
        out_mode = 1;
        out_pct  = 85;
        fork
            produce_while();
        join_none
        wait_core(3000);

        // Core reset alone in mid-traffic
        core_reset_set(1'b0);
        wait_hclk(4);
        reg_read(A_HOST, data);
        if (data[1:0] !== 2'b11)
            fail($sformatf("HOST 0x%08h during the core reset", data));
        bus_one(A_CTRL, 1'b0, 32'h0, 3'd2, resp, data);
        if (resp !== 1'b1)
            fail("core register read during the core reset was not refused");
        wait_hclk(CORE_RESET_MIN);
        core_reset_set(1'b1);
        accepted_before = accepted_total;
        wait_core_visible();
        reg_check(A_HOST);
        check_tables();
        check_idle_status();
        wait_core(300);
        if (accepted_total != accepted_before)
            fail("shots accepted before RUN was set again");
        if (!drive_active)
            fail("source stopped presenting shots during the core reset");
        restart_traffic();
        wait_core(3000);
        reg_check(A_HOST);
        reg_write(A_HOST, 32'h1);
        reg_check(A_HOST);
        traffic_on = 1'b0;
        wait_idle(20000);
        check_idle_status();

        // Minimum core reset in each cycle of a write and of a read
        sweep_core_reset();

        // Release windows seen from the fabric side
        sweep_core_release();
    endtask

    task automatic test_fabric_reset();
        longint accepted_before;
        longint taken_before;
        bring_up();
        restart_traffic();
        gen_defaults();
        traffic_on = 1'b1;
        in_pct   = 70;
        out_mode = 1;
        out_pct  = 85;
        fork
            produce_while();
        join_none
        wait_core(2000);

        // Fabric reset alone in mid-traffic
        accepted_before = accepted_total;
        taken_before    = taken_total;
        fabric_reset_set(1'b0);
        repeat (FABRIC_RESET_MIN - 1) @(negedge hclk);
        if (accepted_total - accepted_before < 3 || taken_total - taken_before < 3)
            fail("shots stopped during the fabric reset");
        fabric_reset_set(1'b1);
        wait_hclk(CORE_RESET_MIN + 2);
        reg_check(A_HOST);
        check_tables();
        wait_core(2000);
        traffic_on = 1'b0;
        wait_idle(20000);
        check_idle_status();

        // Minimum fabric reset in each cycle of a write and of a read
        reg_write(A_CTRL, ctrl_word(1'b0, 0, 4));
        write_sentinels(1'b1);
        sweep_fabric_reset(1'b0);
        check_sentinels(1'b1);

        // Traffic after the sweep keeps its correction
        restart_traffic();
        produce(600);
        wait_idle(20000);
    endtask

    task automatic test_both_resets();
        bit          core_first;
        int          core_length;
        int          fabric_length;
        logic [31:0] data;

        // Random start: bench outputs random while both resets are held,
        // drawn from the simulator's own seed as well as the run's.
        rng = rng ^ {$urandom(), $urandom()};
        if (rng == 0)
            rng = 1;
        core_first    = rnd_pct(50);
        core_length   = rnd_range(CORE_RESET_MIN, 30);
        fabric_length = rnd_range(FABRIC_RESET_MIN, 40);
        out_mode      = 1;
        out_pct       = 50;
        push_shot({rnd32(), rnd32()}, 0);
        repeat (fabric_length + core_length) begin
            @(negedge hclk);
            ahb_haddr  = 14'(rnd32());
            ahb_hwdata = rnd32();
            ahb_hsize  = 3'(rnd32());
            ahb_hwrite = rnd_pct(50);
            ahb_hsel   = rnd_pct(50);
        end
        bus_idle();
        if (core_first) begin
            core_reset_set(1'b1);
            repeat (rnd_range(1, 12)) @(negedge hclk);
            fabric_reset_set(1'b1);
        end else begin
            fabric_reset_set(1'b1);
            repeat (rnd_range(1, 12)) @(negedge hclk);
            core_reset_set(1'b1);
        end
        wait_core_visible();
        reg_read(A_HOST, data);
        if (!core_first && data[0] !== 1'b1)
            fail("CORE_RESET_SEEN clear although the core left reset after the fabric");
        reg_write(A_HOST, 32'h1);
        reg_check(A_HOST);
        check_tables();
        check_idle_status();
        wait_core(100);
        if (accepted_total != 0)
            fail("shot accepted before RUN after the start-up resets");
        source_word.delete();
        source_gap.delete();
        source_expect.delete();
        source_has_expect.delete();
        drive_active = 1'b0;

        // Both together in mid-traffic
        restart_traffic();
        gen_defaults();
        traffic_on = 1'b1;
        in_pct   = 80;
        out_mode = 1;
        out_pct  = 80;
        fork
            produce_while();
        join_none
        wait_core(2000);
        @(negedge hclk);
        #0.5;
        hresetn = 1'b0;
        model_fabric_reset_assert();
        core_reset_set(1'b0);
        repeat (FABRIC_RESET_MIN - 1) @(negedge hclk);
        fabric_reset_set(1'b1);
        repeat (CORE_RESET_MIN) @(negedge hclk);
        reg_read(A_HOST, data);
        if (data[1:0] !== 2'b11)
            fail($sformatf("HOST 0x%08h with the core still in reset after the fabric reset", data));
        core_reset_set(1'b1);
        wait_core_visible();
        reg_check(A_HOST);
        check_tables();
        restart_traffic();
        wait_core(2000);
        traffic_on = 1'b0;
        wait_idle(20000);
        reg_write(A_HOST, 32'h1);

        // Both at their minimum lengths in each cycle of a transfer
        sweep_fabric_reset(1'b1);
        restart_traffic();
        produce(400);
        wait_idle(20000);
        check_idle_status();
    endtask

    // ==================================================================
    // Test: settle table and lag limits
    // ==================================================================

    task automatic raster(int count, int x0, int y0, int dx, int dy, int dwell, bit start);
        for (int n = 0; n < count; n++)
            push_shot(make_shot(x0 + n * dx, y0 + n * dy, dwell, start && n == 0, 1'b0), 0);
        wait_idle(count * 8 + 400);
    endtask

    task automatic test_settle();
        bring_up();
        gen_defaults();
        in_pct   = 100;
        out_mode = 0;

        // All-zero tables after reset
        load_map_random(0, 0);
        reg_write(A_CTRL, ctrl_word(1'b1, 0, 0));
        raster(20, -500000, 300000, 50000, -30000, 10, 1'b1);
        raster(10, 7000, 7000, 0, 0, 0, 1'b0);

        // Zero thresholds with distinct times
        for (int e = 0; e < 32; e++)
            reg_write(A_SETTLE + 14'(4 * e), {12'(e + 1), 20'd0});
        raster(10, 7000, 7000, 0, 0, 0, 1'b1);
        raster(10, 7000, 7000, 1, 0, 0, 1'b0);

        // Full-field jumps above every threshold
        for (int e = 0; e < 32; e++)
            reg_write(A_SETTLE + 14'(4 * e), {12'(100 + 10 * e), 20'(e * 30000)});
        push_shot(make_shot(-(1 << 19), -(1 << 19), 1, 1'b1, 1'b0), 0);
        push_shot(make_shot((1 << 19) - 1, (1 << 19) - 1, 1, 1'b0, 1'b0), 0);
        push_shot(make_shot(-(1 << 19), (1 << 19) - 1, 1, 1'b0, 1'b0), 0);
        push_shot(make_shot((1 << 19) - 1, -(1 << 19), 1, 1'b0, 1'b1), 0);
        push_shot(make_shot(-(1 << 19), -(1 << 19), 4095, 1'b0, 1'b1), 0);
        wait_idle(400);
        reg_write(A_SETTLE + 14'(4 * 30), {12'd77, 20'hFFFFF});
        push_shot(make_shot(-(1 << 19), -(1 << 19), 1, 1'b1, 1'b0), 0);
        push_shot(make_shot((1 << 19) - 1, (1 << 19) - 1, 1, 1'b0, 1'b0), 0);
        wait_idle(400);

        // Unsorted tables with full-range corrections
        reg_write(A_CTRL, ctrl_word(1'b0, 0, 0));
        wait_idle(100);
        write_coefs(32767);
        write_settle_random();
        write_lag(32767, 0, 65535);
        load_map_random(0, 32767);
        for (int s = 0; s < 8; s++) begin
            reg_write(A_CTRL, ctrl_word(1'b1, 0, s));
            gen_range   = 1 << 19;
            gen_far_pct = 30;
            produce(150);
            wait_idle(3000);
            reg_write(A_SETTLE + 14'(4 * rnd_range(0, 31)), rnd32());
        end

        // Long same-sign rasters with decay at and near one
        reg_write(A_CTRL, ctrl_word(1'b1, 0, 2));
        write_coefs(500);
        write_settle_sorted();
        for (int axis = 0; axis < 2; axis++)
            for (int s = 0; s < LAG_SECTIONS; s++) begin
                reg_write(A_GAIN + 14'(4 * (4 * axis + s)), 32'(32767 - 1000 * s));
                for (int k = 0; k < 32; k++)
                    reg_write(A_DECAY + 14'(128 * (4 * axis + s) + 4 * k),
                              32'((k == 0) ? 32768 : (k < 16) ? 32767 : (s == 2) ? 65535 : 32760));
            end
        raster(300, -400000, -300000, 2500, 1700, 0, 1'b1);
        raster(300, 400000, 300000, -2600, -1900, 0, 1'b1);
        raster(200, -300000, 0, 3000, 0, 37, 1'b1);
        raster(200, 0, 200000, 0, -2000, 2000, 1'b1);

        // Zero dwell and zero settle give elapsed time zero
        for (int e = 0; e < 32; e++)
            reg_write(A_SETTLE + 14'(4 * e), {12'd0, 20'(e * 30000)});
        raster(100, 0, 0, 700, -900, 0, 1'b1);

        // A restart of RUN is a field start
        reg_write(A_CTRL, ctrl_word(1'b0, 0, 2));
        wait_idle(100);
        reg_write(A_CTRL, ctrl_word(1'b1, 0, 2));
        raster(30, 100000, 100000, 1000, 1000, 20, 1'b0);
        check_idle_status();

        // Axis lag sums past both 16-bit limits
        lag_limits();
        check_idle_status();
    endtask

    // A calibration shot whose settle time the model must give as
    // 'expected', so that the case still sits on the threshold it aims at.
    task automatic limit_shot(int x, int y, bit start, int expected, inout lag_state_t trial);
        logic [63:0] w;
        logic [63:0] predicted;
        bit          known;
        w = make_shot(x, y, 0, start, 1'b1);
        predicted = shot_step(trial, w, start, 1'b0, model_active_map, known);
        if (predicted[63:52] != 12'(expected))
            fail($sformatf("limit shot x=%0d y=%0d: model gives settle %0d, the case needs %0d",
                           x, y, predicted[63:52], expected));
        push_shot(w, 0);
    endtask

    // With gain 32767 and every decay at one, the two sections of an axis
    // sum to -65536 or +65534, which saturate to -32768 and +32767, so |L|
    // is 32768 or 32767. The thresholds sit one below and at each metric,
    // and a limit taken from the wrong side moves the match by one entry.
    task automatic lag_limits();
        lag_state_t trial;
        int         far;
        int         near;
        far  = 500000;
        near = 20000;
        reg_write(A_CTRL, ctrl_word(1'b0, 0, 2));
        wait_idle(100);
        for (int q = 0; q < 8; q++)
            if ((q & 3) < LAG_SECTIONS) begin
                reg_write(A_GAIN + 14'(4 * q), 32'd32767);
                for (int k = 0; k < 32; k++)
                    reg_write(A_DECAY + 14'(128 * q + 4 * k), 32'd32768);
            end
        reg_write(A_SETTLE + 14'h00, {12'd201, 20'(near + 32767)});
        reg_write(A_SETTLE + 14'h04, {12'd202, 20'(near + 32768)});
        reg_write(A_SETTLE + 14'h08, {12'd203, 20'(far + 32766)});
        reg_write(A_SETTLE + 14'h0C, {12'd204, 20'(far + 32767)});
        reg_write(A_SETTLE + 14'h10, {12'd205, 20'(far + 32768)});
        for (int e = 5; e < 32; e++)
            reg_write(A_SETTLE + 14'(4 * e), {12'(206 + e), 20'hFFFFF});
        reg_write(A_CTRL, ctrl_word(1'b1, 0, 2));

        // One jump at a field start
        trial = model_state;
        limit_shot(-far, 0, 1'b1, 205, trial);
        limit_shot(far, 0, 1'b1, 204, trial);
        limit_shot(0, -far, 1'b1, 205, trial);
        limit_shot(0, far, 1'b1, 204, trial);

        // Same-sign jumps that keep both sections at their limit
        for (int axis = 0; axis < 2; axis++)
            for (int sign = -1; sign <= 1; sign += 2)
                for (int n = 1; n <= 3; n++)
                    limit_shot((axis == 0) ? sign * near * n : 0, (axis == 1) ? sign * near * n : 0,
                               n == 1, (sign < 0) ? 202 : 201, trial);
        wait_idle(400);
    endtask

    // ==================================================================
    // Test: pause in a field
    // ==================================================================

    task automatic test_pause();
        longint base;
        bring_up();
        setup_standard(6);
        in_pct   = 100;
        out_mode = 0;

        // One field: spacings of three to six edges, then pauses
        for (int n = 0; n < 40; n++)
            push_shot(make_shot(1000 * n, -800 * n, 3, n == 0, 1'b0), 4);
        for (int p = 0; p < 16; p++) begin
            push_shot(make_shot(-20000 + 3000 * p, 15000 - 2000 * p, rnd_range(0, 200), 1'b0, 1'b0),
                      (p < 8) ? 3 + p % 4 : rnd_range(10, 1500));
            push_shot(make_shot(-19000 + 3000 * p, 14000 - 2000 * p, rnd_range(0, 200), 1'b0, 1'b0), 4);
            push_shot(make_shot(-18000 + 3000 * p, 13000 - 2000 * p, rnd_range(0, 200), 1'b0, 1'b0), 5);
            push_shot(make_shot(-17000 + 3000 * p, 12000 - 2000 * p, rnd_range(0, 200), 1'b0, 1'b0), 3);
        end
        wait_idle(40000);
        check_idle_status();

        // Waiting count at entry from zero to five
        for (int k = 0; k < 6; k++) begin
            out_mode = 2;
            for (int n = 0; n < k; n++)
                push_shot(make_shot(5000 * n, 4000 * k, 10, 1'b0, 1'b0), 0);
            wait (source_word.size() == 0 && !drive_active);
            wait_core(D_IN + 4 * k + 40);
            push_shot(make_shot(-30000, 22000, 10, 1'b0, 1'b0), 30);
            wait (source_word.size() == 0 && !drive_active);
            wait_core(D_IN + 20);
            out_mode = 0;
            wait_idle(1000);
        end
        check_idle_status();

        // A field start after a pause is never an underrun
        push_shot(make_shot(100000, 100000, 10, 1'b1, 1'b0), 0);
        wait_idle(200);
        wait_core(500);
        push_shot(make_shot(110000, 90000, 10, 1'b1, 1'b0), 0);
        wait_idle(200);

        // Random pauses with random ready
        gen_defaults();
        for (int b = 0; b < 6; b++) begin
            out_mode = 1;
            out_pct  = rnd_range(30, 100);
            in_pct   = rnd_range(10, 60);
            gen_gap  = rnd_range(0, 8);
            produce(300);
            wait_idle(20000);
        end
        check_idle_status();
        base = underrun_count;
        if (base == 0)
            fail("pause run produced no underrun shot");
        reg_write(A_UNDERRUN, 32'h5);
        check_idle_status();
        push_shot(make_shot(1000, 1000, 10, 1'b0, 1'b0), 0);
        wait_idle(200);
        check_idle_status();
    endtask

    // ==================================================================
    // Test: model stream
    // ==================================================================

    logic [159:0] stream [VEC_MAX];

    task automatic test_vectors();
        string       path;
        int          fd;
        int          kind;
        int          shots;
        logic [31:0] data;
        bit          resp;
        int          polls;
        if (!$value$plusargs("vectors=%s", path))
            path = "tests/cases/model_stream.hex";
        fd = $fopen(path, "r");
        if (fd == 0) begin
            fail($sformatf("stream file %s not found", path));
            return;
        end
        $fclose(fd);
        for (int i = 0; i < VEC_MAX; i++)
            stream[i] = '0;
        $readmemh(path, stream);
        bring_up();
        in_pct   = 100;
        out_mode = 0;
        shots    = 0;
        for (int i = 0; i < VEC_MAX; i++) begin
            kind = int'(stream[i][159:152]);
            if (kind == 0)
                break;
            case (kind)
                1: begin
                    while (source_word.size() > 0 || drive_active)
                        @(posedge core_clk);
                    host_write(stream[i][109:96], stream[i][95:64], resp);
                    if (resp !== 1'b0)
                        fail($sformatf("stream write %0d to 0x%04h: response %0b", i, stream[i][109:96], resp));
                    gap_base_edge = core_edge;
                end
                4: begin
                    while (source_word.size() > 0 || drive_active)
                        @(posedge core_clk);
                    host_read(stream[i][109:96], data, resp);
                    if (resp !== 1'b0)
                        fail($sformatf("stream read %0d of 0x%04h: response %0b", i, stream[i][109:96], resp));
                    else if ((data & stream[i][31:0]) !== (stream[i][95:64] & stream[i][31:0]))
                        fail($sformatf("stream read %0d of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                                       i, stream[i][109:96], data, stream[i][95:64], stream[i][31:0]));
                    reg_check(stream[i][109:96]);
                    gap_base_edge = core_edge;
                end
                2: begin
                    source_word.push_back(stream[i][127:64]);
                    source_gap.push_back(int'(stream[i][151:128]));
                    source_expect.push_back(stream[i][63:0]);
                    source_has_expect.push_back(1'b1);
                    shots++;
                    while (source_word.size() >= 8)
                        @(posedge core_clk);
                end
                3: begin
                    wait_idle(200000);
                    polls = 0;
                    do begin
                        reg_read(A_STATUS, data);
                        polls++;
                        if (polls > 50) begin
                            fail("STATUS.IDLE never rose");
                            break;
                        end
                    end while (!data[2]);
                end
                default: begin
                    fail($sformatf("stream word %0d has unknown kind 0x%02h", i, kind));
                    end_run();
                end
            endcase
        end
        wait_idle(200000);
        $display("stream replayed: %0d shots", shots);
        if (shots == 0)
            fail("stream holds no shot");
    endtask

    // ==================================================================
    // Main
    // ==================================================================

    initial begin
        int seed;
        core_rst_n      = 1'b1;
        hresetn         = 1'b1;
        error_count     = 0;
        core_edge       = 0;
        hclk_negedges   = 0;
        armed           = 1'b0;
        traffic_on      = 1'b0;
        last_core_fall  = 0.0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        rng = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'hBF58_476D_1CE4_E5B9;
        if (rng == 0)
            rng = 1;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";

        accepted_count  = 0;
        entered_count   = 0;
        taken_count     = 0;
        taken_lagged    = 0;
        taken_total     = 0;
        accepted_total  = 0;
        gap_base_edge   = 0;
        last_take_edge  = 0;
        underrun_count  = 0;
        drive_active    = 1'b0;
        drive_word      = '0;
        drive_expect    = '0;
        drive_has_expect = 1'b0;
        in_pct          = 100;
        out_mode        = 0;
        out_pct         = 100;
        sample_ok       = 1'b0;
        sample_in_xfer  = 1'b0;
        sample_in_word  = '0;
        sample_out_valid = 1'b0;
        sample_out_xfer = 1'b0;
        sample_out_data = '0;
        reset_negedges  = 0;
        shadow_run      = 1'b0;
        run_fresh       = 1'b0;
        accept_forbidden = 1'b1;
        model_active_map = 0;
        model_map_sel   = 0;
        sel_previous    = 0;
        sel_lo          = NEVER;
        sel_hi          = NEVER;
        host_seen       = 1'b0;
        host_seen_known = 1'b0;
        core_in_reset_model   = 1'b0;
        fabric_in_reset_model = 1'b0;
        core_reset_events   = 0;
        last_reset_change   = 0.0;
        last_core_release   = 0.0;
        core_release_edge   = 0;
        model_state         = empty_state();
        bus_count       = 0;
        bus_aborted     = 1'b0;
        bus_no_align    = 1'b0;
        bus_busy        = 1'b0;
        bus_started     = 1'b0;
        error_first_cycle = 1'b0;
        hready_hold_low = 1'b0;
        for (int i = 0; i < RING; i++) begin
            shot_word[i]       = '0;
            shot_expect[i]     = '0;
            shot_has_expect[i] = 1'b0;
            shot_accept[i]     = 0;
            shot_enter[i]      = 0;
            shot_taken[i]      = 0;
            shot_start[i]      = 1'b0;
            shot_under[i]      = 1'b0;
            shot_alone[i]      = 1'b0;
        end
        source_word.delete();
        source_gap.delete();
        source_expect.delete();
        source_has_expect.delete();
        gen_defaults();
        clear_tables();
        forget_grid();

        test_mode      = 1'b0;
        scan_en        = 1'b0;
        scan_in        = 8'h00;
        shot_in_valid  = 1'b0;
        shot_in_data   = {rnd32(), rnd32()};
        shot_out_ready = 1'b0;
        ahb_hburst     = 3'd0;
        ahb_hprot      = 4'd0;
        ahb_hwdata     = rnd32();
        bus_idle();

        // A few cycles out of reset before both resets are asserted, so that
        // every reset net inside falls from a known high level even when the
        // design starts from a random state. Nothing is judged before then.
        repeat (4) @(posedge hclk);
        @(negedge hclk);
        #0.5;
        hresetn = 1'b0;
        model_fabric_reset_assert();
        core_reset_set(1'b0);
        @(posedge core_clk);
        @(posedge hclk);
        armed = 1'b1;

        $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
        case (test_name)
            "workload":     test_workload();
            "latency":      test_latency();
            "backpressure": test_backpressure();
            "maps":         test_maps();
            "host":         test_host();
            "core_reset":   test_core_reset();
            "fabric_reset": test_fabric_reset();
            "both_resets":  test_both_resets();
            "settle":       test_settle();
            "pause":        test_pause();
            "vectors":      test_vectors();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        wait_idle(40000);
        $display("%0d shots accepted, %0d taken, %0d underrun in the last count", accepted_total, taken_total, underrun_count);
        end_run();
    end

endmodule
