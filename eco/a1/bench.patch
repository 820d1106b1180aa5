--- a/tb/dcu_ref_pkg.sv
+++ b/tb/dcu_ref_pkg.sv
@@ -26,6 +26,9 @@
     bit                 grid_known [2048];
     int                 shift;
 
+    // Settle metric of the last shot through shot_step
+    longint             last_metric;
+
     // Lag state carried from shot to shot, section q = 4 * axis + s
     typedef struct packed {
         logic signed [19:0]      prev_x;
@@ -263,7 +266,13 @@
 
         metric = ((abs_l(jump[0]) > abs_l(jump[1])) ? abs_l(jump[0]) : abs_l(jump[1]))
                + ((mag[0] > mag[1]) ? mag[0] : mag[1]);
-        settle = settle_of(metric);
+        last_metric = metric;
+
+        // Calibration shots take entry 31 whatever their metric
+        if (word[53])
+            settle = settle_w[31];
+        else
+            settle = settle_of(metric);
 
         st.prev_x  = out_x[19:0];
         st.prev_y  = out_y[19:0];
--- a/tb/dcu_tb.f
+++ b/tb/dcu_tb.f
@@ -1,23 +1,23 @@
 -DFUNCTIONAL
-rtl/dcu_clock_gate.sv
-rtl/dcu_sync.sv
-rtl/dcu_reset_sync.sv
-rtl/dcu_sram_2p_512x32.sv
-rtl/dcu_sram_1p_512x32.sv
-rtl/dcu_shot_queue.sv
-rtl/dcu_distortion.sv
-rtl/dcu_residual.sv
-rtl/dcu_lag_section.sv
-rtl/dcu_settle.sv
-rtl/dcu_lag.sv
-rtl/dcu_ahb_slave.sv
-rtl/dcu_host_bridge.sv
-rtl/dcu_regfile.sv
-rtl/echinus_dcu.sv
+build/a1/rtl/dcu_clock_gate.sv
+build/a1/rtl/dcu_sync.sv
+build/a1/rtl/dcu_reset_sync.sv
+build/a1/rtl/dcu_sram_2p_512x32.sv
+build/a1/rtl/dcu_sram_1p_512x32.sv
+build/a1/rtl/dcu_shot_queue.sv
+build/a1/rtl/dcu_distortion.sv
+build/a1/rtl/dcu_residual.sv
+build/a1/rtl/dcu_lag_section.sv
+build/a1/rtl/dcu_settle.sv
+build/a1/rtl/dcu_lag.sv
+build/a1/rtl/dcu_ahb_slave.sv
+build/a1/rtl/dcu_host_bridge.sv
+build/a1/rtl/dcu_regfile.sv
+build/a1/rtl/echinus_dcu.sv
 $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
 $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
 $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
 $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
 tb/models/sg13g2_slgcp_1.v
-tb/dcu_ref_pkg.sv
-tb/dcu_tb.sv
+build/a1/tb/dcu_ref_pkg.sv
+build/a1/tb/dcu_tb.sv
--- a/tb/dcu_tb.sv
+++ b/tb/dcu_tb.sv
@@ -36,6 +36,15 @@
     // Shots may pass the interpolator up to this many edges before entry
     localparam int     INTERP_WINDOW   = 64;
 
+    // Cases that the calibration run must reach
+    localparam int     CAL_MIN_SHOTS     = 400;
+    localparam int     CAL_MIN_MOVED     = 300;
+    localparam int     CAL_MIN_PAIRS     = 80;
+    localparam int     CAL_MIN_AFTER_GAP = 40;
+    localparam int     CAL_MIN_STARTS    = 20;
+    localparam int     CAL_MIN_UNDERRUNS = 30;
+    localparam int     CAL_MIN_FOLLOWERS = 15;
+
     localparam logic [13:0] A_CTRL     = 14'h2000;
     localparam logic [13:0] A_STATUS   = 14'h2004;
     localparam logic [13:0] A_UNDERRUN = 14'h2008;
@@ -308,6 +317,16 @@
     longint core_release_edge;
     lag_state_t model_state;
 
+    // Calibration cases seen by the scoreboard
+    int     cal_shots;
+    int     cal_moved;
+    int     cal_pairs;
+    int     cal_after_gap;
+    int     cal_starts;
+    int     cal_underruns;
+    int     cal_followers;
+    longint scored_metric;
+
     // Traffic generator settings
     int     gen_range;
     int     gen_step;
@@ -475,7 +494,12 @@
         logic [63:0] expected;
         logic [63:0] exp_old;
         logic [63:0] exp_new;
+        logic [63:0] exp_a0;
         lag_state_t  trial;
+        lag_state_t  state_before;
+        longint      metric;
+        longint      spacing;
+        bit          after_cal;
         idx = ring(n);
         fs  = shot_start[idx];
         map = model_active_map;
@@ -504,10 +528,39 @@
                 map = model_map_sel;
         end
 
+        state_before = model_state;
         expected = shot_step(model_state, shot_word[idx], fs, shot_under[idx], map, known);
+        metric   = last_metric;
         if (switch_now)
             model_active_map = model_map_sel;
 
+        // Calibration cases, and what the entry of the metric would have given
+        after_cal = n > 0 && !fs && shot_word[ring(n - 1)][53];
+        spacing   = (n > 0) ? shot_enter[idx] - shot_enter[ring(n - 1)] : NEVER;
+        if (shot_word[idx][53]) begin
+            cal_shots++;
+            if (settle_of(metric) != settle_w[31])
+                cal_moved++;
+            if (fs)
+                cal_starts++;
+            if (shot_under[idx])
+                cal_underruns++;
+            if (after_cal && spacing == LOOP_INTERVAL)
+                cal_pairs++;
+            if (n > 0 && spacing > LOOP_INTERVAL)
+                cal_after_gap++;
+            if ((known || shot_has_expect[idx]) && seen[63:52] !== settle_w[31])
+                fail($sformatf("calibration shot %0d: settle %0d, entry 31 holds %0d",
+                               n, seen[63:52], settle_w[31]));
+        end else if (after_cal) begin
+            trial = state_before;
+            trial.elapsed = 13'(shot_word[ring(n - 1)][51:40]) + 13'(settle_of(scored_metric));
+            exp_a0 = shot_step(trial, shot_word[idx], fs, shot_under[idx], map, known_old);
+            if (exp_a0[63:52] != expected[63:52])
+                cal_followers++;
+        end
+        scored_metric = metric;
+
         if (shot_has_expect[idx]) begin
             if (seen !== shot_expect[idx])
                 fail($sformatf("stream shot %0d taken at edge %0d: expected %s, seen %s (input %s)",
@@ -2445,13 +2498,13 @@
         check_idle_status();
     endtask
 
-    // A calibration shot whose settle time the model must give as
-    // 'expected', so that the case still sits on the threshold it aims at.
+    // A shot whose settle time the model must give as 'expected', so that
+    // the case still sits on the threshold it aims at.
     task automatic limit_shot(int x, int y, bit start, int expected, inout lag_state_t trial);
         logic [63:0] w;
         logic [63:0] predicted;
         bit          known;
-        w = make_shot(x, y, 0, start, 1'b1);
+        w = make_shot(x, y, 0, start, 1'b0);
         predicted = shot_step(trial, w, start, 1'b0, model_active_map, known);
         if (predicted[63:52] != 12'(expected))
             fail($sformatf("limit shot x=%0d y=%0d: model gives settle %0d, the case needs %0d",
@@ -2463,14 +2516,34 @@
     // sum to -65536 or +65534, which saturate to -32768 and +32767, so |L|
     // is 32768 or 32767. The thresholds sit one below and at each metric,
     // and a limit taken from the wrong side moves the match by one entry.
+    // Calibration shots take entry 31 whatever their metric, so the cases
+    // use other shots. The coefficients and the map nodes under the shots
+    // are cleared, which keeps every position as it was sent.
     task automatic lag_limits();
         lag_state_t trial;
         int         far;
         int         near;
+        bit         used [int];
+        int         position;
+        int         index;
+        longint     frac;
         far  = 500000;
         near = 20000;
         reg_write(A_CTRL, ctrl_word(1'b0, 0, 2));
         wait_idle(100);
+        for (int k = 0; k < 10; k++) begin
+            reg_write(A_COEF_X + 14'(4 * k), 32'h0);
+            reg_write(A_COEF_Y + 14'(4 * k), 32'h0);
+        end
+        for (int p = -4; p <= 4; p++) begin
+            position = (p == -4) ? -far : (p == 4) ? far : p * near;
+            cell_of(position, index, frac);
+            used[index]     = 1'b1;
+            used[index + 1] = 1'b1;
+        end
+        foreach (used[j])
+            foreach (used[i])
+                reg_write(14'(4 * (32 * j + i)), 32'h0);
         for (int q = 0; q < 8; q++)
             if ((q & 3) < LAG_SECTIONS) begin
                 reg_write(A_GAIN + 14'(4 * q), 32'd32767);
@@ -2570,6 +2643,210 @@
     endtask
 
     // ==================================================================
+    // Test: calibration shots
+    // ==================================================================
+
+    // Unsorted thresholds, most of them in the range of the usual metric so
+    // that a small change of lag moves the match, and an entry 31 whose time
+    // no other entry has, so that a calibration shot settled from its metric
+    // shows.
+    task automatic write_settle_calibration(int time_max);
+        int times [32];
+        int threshold;
+        bit clash;
+        for (int e = 0; e < 31; e++)
+            times[e] = rnd_range(0, time_max);
+        do begin
+            times[31] = rnd_range(0, time_max);
+            clash = 1'b0;
+            for (int e = 0; e < 31; e++)
+                if (times[e] == times[31])
+                    clash = 1'b1;
+        end while (clash);
+        for (int e = 0; e < 32; e++) begin
+            threshold = rnd_pct(80) ? rnd_range(0, 60000) : int'(rnd32() & 32'hFFFFF);
+            reg_write(A_SETTLE + 14'(4 * e), {12'(times[e]), 20'(threshold)});
+        end
+    endtask
+
+    function automatic logic [63:0] pattern_shot(bit first, bit cal);
+        logic [63:0] w;
+        w = next_shot();
+        w[52] = first;
+        w[53] = cal;
+        return w;
+    endfunction
+
+    // Calibration shots at the loop rate from a field start, after a pause
+    // inside the field (an underrun shot), at a field start after a pause,
+    // and after a pause that finds three shots waiting at the output.
+    task automatic calibration_pattern();
+        push_shot(pattern_shot(1'b1, 1'b1), 0);
+        for (int n = 0; n < 8; n++)
+            push_shot(pattern_shot(1'b0, n % 3 != 2), 4);
+        wait_idle(400);
+
+        wait_core(rnd_range(5, 200));
+        push_shot(pattern_shot(1'b0, 1'b1), 0);
+        push_shot(pattern_shot(1'b0, 1'b0), 4);
+        push_shot(pattern_shot(1'b0, 1'b1), 4);
+        push_shot(pattern_shot(1'b0, 1'b0), rnd_range(5, 9));
+        wait_idle(400);
+
+        wait_core(rnd_range(5, 200));
+        push_shot(pattern_shot(1'b1, 1'b1), 0);
+        push_shot(pattern_shot(1'b0, 1'b0), 4);
+        wait_idle(400);
+
+        out_mode = 2;
+        for (int n = 0; n < 3; n++)
+            push_shot(pattern_shot(1'b0, n == 1), 4);
+        wait (source_word.size() == 0 && !drive_active);
+        wait_core(D_IN + 60);
+        push_shot(pattern_shot(1'b0, 1'b1), 0);
+        push_shot(pattern_shot(1'b0, 1'b0), 4);
+        wait (source_word.size() == 0 && !drive_active);
+        wait_core(D_IN + 20);
+        out_mode = 0;
+        wait_idle(400);
+    endtask
+
+    task automatic set_gains(int value);
+        for (int q = 0; q < 8; q++)
+            if ((q & 3) < LAG_SECTIONS)
+                reg_write(A_GAIN + 14'(4 * q), 32'(value));
+    endtask
+
+    task automatic test_calibration();
+        int x;
+        int y;
+        bring_up();
+        write_coefs(3000);
+        write_settle_calibration(200);
+        write_lag(30000, 0, 65535);
+        load_map_random(0, 8000);
+        reg_write(A_CTRL, ctrl_word(1'b1, 0, 4));
+        gen_defaults();
+        gen_dwell_max = 300;
+        gen_cal_pct   = 40;
+        gen_far_pct   = 10;
+        gen_field_min = 4;
+        gen_field_max = 30;
+
+        // Mixed shots at the loop rate
+        in_pct   = 100;
+        out_mode = 0;
+        produce(500);
+        wait_idle(8000);
+
+        // Random pauses and output stalls
+        for (int b = 0; b < 3; b++) begin
+            out_mode = 1;
+            out_pct  = rnd_range(30, 100);
+            in_pct   = rnd_range(10, 60);
+            gen_gap  = rnd_range(0, 12);
+            produce(150);
+            wait_idle(20000);
+        end
+        gen_gap  = 0;
+        in_pct   = 100;
+        out_mode = 0;
+
+        // Fixed patterns, with new tables and SHIFT halfway
+        for (int r = 0; r < 4; r++) begin
+            if (r == 2) begin
+                write_settle_calibration(60);
+                write_lag(30000, 0, 65535);
+                reg_write(A_CTRL, ctrl_word(1'b1, 0, 2));
+            end
+            calibration_pattern();
+        end
+
+        // Sorted thresholds, and a decay that clears the lag from index 8 on.
+        // Entry 31 alone gives an elapsed time that reaches index 8, so the
+        // settle of the shot after a calibration shot shows which time it took.
+        reg_write(A_CTRL, ctrl_word(1'b1, 0, 4));
+        for (int e = 0; e < 31; e++)
+            reg_write(A_SETTLE + 14'(4 * e), {12'(3 * e), 20'(2000 * e)});
+        reg_write(A_SETTLE + 14'(4 * 31), {12'd200, 20'hFFFFF});
+        for (int q = 0; q < 8; q++)
+            if ((q & 3) < LAG_SECTIONS) begin
+                reg_write(A_GAIN + 14'(4 * q), 32'(rnd_range(20000, 32767)));
+                for (int k = 0; k < 32; k++)
+                    reg_write(A_DECAY + 14'(128 * q + 4 * k), (k < 8) ? 32'(rnd_range(30000, 32768)) : 32'h0);
+            end
+        gen_dwell_max = 20;
+        gen_far_pct   = 0;
+        gen_step      = 12000;
+        push_shot(pattern_shot(1'b1, 1'b0), 0);
+        for (int n = 0; n < 40; n++)
+            push_shot(pattern_shot(1'b0, n % 2 == 0), 4);
+        wait_idle(800);
+        gen_dwell_max = 300;
+        gen_far_pct   = 10;
+        gen_step      = 3000;
+
+        // All thresholds zero with no lag: a shot that stays put has metric 0
+        for (int e = 0; e < 32; e++)
+            reg_write(A_SETTLE + 14'(4 * e), {12'(5 + 11 * e), 20'd0});
+        set_gains(0);
+        x = rnd_range(-400000, 400000);
+        y = rnd_range(-400000, 400000);
+        push_shot(make_shot(x, y, rnd_range(0, 300), 1'b1, 1'b1), 0);
+        for (int n = 0; n < 9; n++)
+            push_shot(make_shot(x, y, rnd_range(0, 300), 1'b0, n % 3 != 1), 4);
+        wait_idle(400);
+
+        // All thresholds at the top, and entry 31 at both ends of its range
+        for (int e = 0; e < 32; e++)
+            reg_write(A_SETTLE + 14'(4 * e), {12'(7 + 13 * e), 20'hFFFFF});
+        write_lag(30000, 0, 65535);
+        produce(60);
+        wait_idle(1000);
+        reg_write(A_SETTLE + 14'(4 * 31), {12'd0, 20'hFFFFF});
+        produce(60);
+        wait_idle(1000);
+        reg_write(A_CTRL, ctrl_word(1'b1, 0, 7));
+        reg_write(A_SETTLE + 14'(4 * 31), {12'd4095, 20'h12345});
+        gen_dwell_max = 4095;
+        produce(60);
+        wait_idle(1000);
+
+        // A RUN restart is a field start for a calibration shot too
+        reg_write(A_CTRL, ctrl_word(1'b0, 0, 3));
+        wait_idle(100);
+        write_settle_calibration(100);
+        reg_write(A_CTRL, ctrl_word(1'b1, 0, 3));
+        gen_dwell_max = 300;
+        push_shot(pattern_shot(1'b0, 1'b1), 0);
+        push_shot(pattern_shot(1'b0, 1'b0), 4);
+        push_shot(pattern_shot(1'b0, 1'b1), 4);
+        wait_idle(400);
+
+        // Lag at its limits and full-field jumps
+        set_gains(32767);
+        for (int q = 0; q < 8; q++)
+            if ((q & 3) < LAG_SECTIONS)
+                for (int k = 0; k < 32; k++)
+                    reg_write(A_DECAY + 14'(128 * q + 4 * k), 32'd32768);
+        for (int e = 0; e < 31; e++)
+            reg_write(A_SETTLE + 14'(4 * e), {12'(300 + e), 20'(e * 34000)});
+        push_shot(make_shot(-(1 << 19), -(1 << 19), 5, 1'b1, 1'b1), 0);
+        for (int n = 0; n < 12; n++)
+            push_shot(make_shot((n % 2) ? (1 << 19) - 1 : -(1 << 19), (n % 4 < 2) ? (1 << 19) - 1 : -(1 << 19),
+                                rnd_range(0, 50), 1'b0, n % 3 != 0), 4);
+        wait_idle(400);
+        check_idle_status();
+
+        $display("calibration shots %0d (%0d off their metric's entry), %0d back to back, %0d after a gap, %0d field starts, %0d underrun, %0d followers with a settle that T decides",
+                 cal_shots, cal_moved, cal_pairs, cal_after_gap, cal_starts, cal_underruns, cal_followers);
+        if (cal_shots < CAL_MIN_SHOTS || cal_moved < CAL_MIN_MOVED || cal_pairs < CAL_MIN_PAIRS ||
+            cal_after_gap < CAL_MIN_AFTER_GAP || cal_starts < CAL_MIN_STARTS ||
+            cal_underruns < CAL_MIN_UNDERRUNS || cal_followers < CAL_MIN_FOLLOWERS)
+            fail("calibration run fell short of the cases it must reach");
+    endtask
+
+    // ==================================================================
     // Test: model stream
     // ==================================================================
 
@@ -2584,7 +2861,7 @@
         bit          resp;
         int          polls;
         if (!$value$plusargs("vectors=%s", path))
-            path = "tests/cases/model_stream.hex";
+            path = "build/a1/tests/cases/model_stream.hex";
         fd = $fopen(path, "r");
         if (fd == 0) begin
             fail($sformatf("stream file %s not found", path));
@@ -2718,6 +2995,14 @@
         last_core_release   = 0.0;
         core_release_edge   = 0;
         model_state         = empty_state();
+        cal_shots           = 0;
+        cal_moved           = 0;
+        cal_pairs           = 0;
+        cal_after_gap       = 0;
+        cal_starts          = 0;
+        cal_underruns       = 0;
+        cal_followers       = 0;
+        scored_metric       = 0;
         bus_count       = 0;
         bus_aborted     = 1'b0;
         bus_no_align    = 1'b0;
@@ -2781,6 +3066,7 @@
             "settle":       test_settle();
             "pause":        test_pause();
             "vectors":      test_vectors();
+            "calibration":  test_calibration();
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
         wait_idle(40000);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -93,16 +93,68 @@
                  maps at every ``SHIFT``, long same-sign rasters with decay at,
                  near and above one, zero dwell and settle, a RUN restart, and
                  axis lag sums beyond both 16-bit limits with thresholds one
-                 below and at the metric of each limit.
+                 below and at the metric of each limit. The limit cases are
+                 shots with CAL = 0 on zero coefficients and cleared map
+                 nodes, so that their positions stay as sent.
    pause         Spacings of three to six edges and pauses inside one field,
                  waiting counts of zero to five at loop entry, field starts
                  after a pause, random pauses, and the ``UNDERRUN`` register.
-   vectors       Replays ``tests/cases/model_stream.hex`` from the project's
-                 model and compares every output word and read with the
-                 stream and with the bench's own model. A missing file fails.
+   vectors       Replays ``build/a1/tests/cases/model_stream.hex``, the stream
+                 of the patched model, and compares every output word and
+                 read with the stream and with the bench's own model. A
+                 missing file fails.
+   calibration   Calibration shots (40% of the traffic) through unsorted
+                 tables whose decay factors change with every index: at the
+                 loop rate, in random pauses and output stalls, in fixed
+                 runs from field starts, after pauses inside a field (underrun
+                 shots) and with three shots waiting. Then tables with every
+                 threshold at 0 or at the top, ``W[31]`` at 0 and 4095, a RUN
+                 restart, a decay that clears the lag from index 8 on, and
+                 full-field jumps with the lag at its limits. Fails when the
+                 counts of section 2.1 fall short.
    ============= ================================================================
 
-2.1 Reset release bench
+2.1 Revision A1
+---------------
+
+This copy of the bench checks revision A1, in which a calibration shot
+takes ``W[31]`` as its settle time (Interface Specification, section
+3.5.1). The reference model gives calibration shots ``W[31]``, and in
+every run the scoreboard also compares the SETTLE field of each
+calibration shot with ``W[31]`` of the bench's table. The shot after a
+calibration shot is checked against the model, whose elapsed time is
+DWELL plus ``W[31]``.
+
+The scoreboard counts the calibration cases that it scores, and the
+``calibration`` run fails below the minimums in the table below. A
+follower is a shot with CAL = 0 that continues the field of a calibration
+shot and whose settle time would differ if the calibration shot had taken
+the entry of its own metric.
+
+.. table:: Calibration cases counted
+
+   ============================================ =======
+   Case                                         Minimum
+   ============================================ =======
+   Calibration shots                            400
+   Metric matches an entry with another time    300
+   Back to back with a calibration shot before  80
+   Entered more than four edges after the last  40
+   Field start                                  20
+   Underrun shot                                30
+   Follower                                     15
+   ============================================ =======
+
+Runs that send calibration shots at random compare them with the patched
+model, so their expectations follow revision A1 without change. The
+``settle`` run's lag limit cases were sent as calibration shots, which
+now take entry 31, and they are sent with CAL = 0 instead (section 2).
+
+In the copy, ``dcu_tb.f`` lists the patched RTL and bench, so the bench
+of revision A1 is built with ``-f build/a1/tb/dcu_tb.f`` from the
+repository root.
+
+2.2 Reset release bench
 -----------------------
 
 ``dcu_reset_release_tb`` (``dcu_reset_release_tb.sv``) is a second bench
@@ -156,7 +208,7 @@
    build/tb/vl/dcu_tb +test=workload +period_ns=8.333
 
 The four-state simulator takes the same file list (see tools/). All
-eleven runs take about 15 s together in Verilator on the RTL.
+twelve runs take about 15 s together in Verilator on the RTL.
 
 The bench and the RTL are built with two lag sections per axis. Another
 count from 2 to 4 is built by defining ``DCU_LAG_SECTIONS`` (for example
