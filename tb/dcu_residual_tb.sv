// ----------------------------------------------------------------------
// dcu_residual_tb.sv    Lockstep bench of the residual unit
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module dcu_residual_tb;

    localparam int DEFAULT_CYCLES = 40000;
    localparam int FAIL_LIMIT     = 10;
    localparam int NODES          = 2048;
    localparam int SHOT_SPACING   = 4;
    localparam int OUT_DELAY      = 9;
    localparam int DONE_DELAY     = 3;
    localparam int SWEEP_BEFORE   = 6;
    localparam int SWEEP_AFTER    = 10;
    localparam int RESET_OFFSETS  = 12;

    // The released top holds bank_req low for at least 14 core cycles
    // between two accesses (acknowledge and request each cross the bridge
    // twice), so the bench keeps 12.
    localparam int HOST_GAP = 12;

    // ==================================================================
    // Units
    // ==================================================================

    logic        clk;
    logic        rst_n;
    logic        in_valid;
    logic [19:0] in_x;
    logic [19:0] in_y;
    logic        in_field_start;
    logic        map_sel;
    logic        bank_req;
    logic        bank_we;
    logic [10:0] bank_addr;
    logic [31:0] bank_wdata;

    logic        ref_out_valid;
    logic [15:0] ref_out_rx;
    logic [15:0] ref_out_ry;
    logic        ref_active_map;
    logic        ref_bank_done;
    logic [31:0] ref_bank_rdata;
    logic        dut_out_valid;
    logic [15:0] dut_out_rx;
    logic [15:0] dut_out_ry;
    logic        dut_active_map;
    logic        dut_bank_done;
    logic [31:0] dut_bank_rdata;

    dcu_residual_ref u_ref (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .in_valid       (in_valid),
        .in_x           (in_x),
        .in_y           (in_y),
        .in_field_start (in_field_start),
        .map_sel        (map_sel),
        .bank_req       (bank_req),
        .bank_we        (bank_we),
        .bank_addr      (bank_addr),
        .bank_wdata     (bank_wdata),
        .out_valid      (ref_out_valid),
        .out_rx         (ref_out_rx),
        .out_ry         (ref_out_ry),
        .active_map     (ref_active_map),
        .bank_done      (ref_bank_done),
        .bank_rdata     (ref_bank_rdata)
    );

    dcu_residual u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .in_valid       (in_valid),
        .in_x           (in_x),
        .in_y           (in_y),
        .in_field_start (in_field_start),
        .map_sel        (map_sel),
        .bank_req       (bank_req),
        .bank_we        (bank_we),
        .bank_addr      (bank_addr),
        .bank_wdata     (bank_wdata),
        .out_valid      (dut_out_valid),
        .out_rx         (dut_out_rx),
        .out_ry         (dut_out_ry),
        .active_map     (dut_active_map),
        .bank_done      (dut_bank_done),
        .bank_rdata     (dut_bank_rdata)
    );

    // Macro pins of both units
    logic [3:0]       ref_enable;
    logic [3:0]       ref_write;
    logic [3:0][8:0]  ref_address;
    logic [3:0][31:0] ref_data;
    logic [3:0]       dut_enable;
    logic [3:0]       dut_write;
    logic [3:0][8:0]  dut_address;
    logic [3:0][31:0] dut_data;

    assign ref_enable  = {u_ref.u_bank3.u_macro.A_MEN,  u_ref.u_bank2.u_macro.A_MEN,
                          u_ref.u_bank1.u_macro.A_MEN,  u_ref.u_bank0.u_macro.A_MEN};
    assign ref_write   = {u_ref.u_bank3.u_macro.A_WEN,  u_ref.u_bank2.u_macro.A_WEN,
                          u_ref.u_bank1.u_macro.A_WEN,  u_ref.u_bank0.u_macro.A_WEN};
    assign ref_address = {u_ref.u_bank3.u_macro.A_ADDR, u_ref.u_bank2.u_macro.A_ADDR,
                          u_ref.u_bank1.u_macro.A_ADDR, u_ref.u_bank0.u_macro.A_ADDR};
    assign ref_data    = {u_ref.u_bank3.u_macro.A_DIN,  u_ref.u_bank2.u_macro.A_DIN,
                          u_ref.u_bank1.u_macro.A_DIN,  u_ref.u_bank0.u_macro.A_DIN};
    assign dut_enable  = {u_dut.u_bank3.u_macro.A_MEN,  u_dut.u_bank2.u_macro.A_MEN,
                          u_dut.u_bank1.u_macro.A_MEN,  u_dut.u_bank0.u_macro.A_MEN};
    assign dut_write   = {u_dut.u_bank3.u_macro.A_WEN,  u_dut.u_bank2.u_macro.A_WEN,
                          u_dut.u_bank1.u_macro.A_WEN,  u_dut.u_bank0.u_macro.A_WEN};
    assign dut_address = {u_dut.u_bank3.u_macro.A_ADDR, u_dut.u_bank2.u_macro.A_ADDR,
                          u_dut.u_bank1.u_macro.A_ADDR, u_dut.u_bank0.u_macro.A_ADDR};
    assign dut_data    = {u_dut.u_bank3.u_macro.A_DIN,  u_dut.u_bank2.u_macro.A_DIN,
                          u_dut.u_bank1.u_macro.A_DIN,  u_dut.u_bank0.u_macro.A_DIN};

    // ==================================================================
    // Clock and sampling point
    // ==================================================================

    real         period_ns;
    int unsigned seed;
    int          random_cycles;
    bit          reuse_expected;
    bit          rdata_at_done;
    int          edge_count;
    logic        sample_before;
    bit          started;

    // Inputs change at the falling edge and are sampled, with the
    // outputs, an eighth of a period before the rising edge. Cycle n is
    // the one that ends with rising edge n.
    initial begin
        period_ns      = 8.333;
        seed           = 1;
        random_cycles  = DEFAULT_CYCLES;
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", random_cycles));
        reuse_expected = $test$plusargs("reuse");
        rdata_at_done  = $test$plusargs("rdata_at_done");

        clk           = 1'b0;
        sample_before = 1'b0;
        edge_count    = 0;

        #(period_ns * 0.375);
        forever begin
            sample_before = 1'b1;
            #(period_ns * 0.125);
            sample_before = 1'b0;
            clk = 1'b1;
            edge_count++;
            #(period_ns * 0.5);
            clk = 1'b0;
            #(period_ns * 0.375);
        end
    end

    // ==================================================================
    // Reporting
    // ==================================================================

    int failures;
    int plan_errors;
    int coverage_misses;
    int rdata_idle_differences;
    int port_differences [string];

    task automatic fail(string message);
        failures++;
        if (failures <= FAIL_LIMIT)
            $display("[%0.3f ns] FAIL cycle %0d: %s", $realtime, edge_count + 1, message);
    endtask

    // ==================================================================
    // Random numbers
    // ==================================================================

    longint unsigned random_state;

    function automatic int unsigned random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[31:0] ^ random_state[63:32];
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % unsigned'(high - low + 1));
    endfunction

    function automatic bit chance(int per_mille);
        return random_range(0, 999) < per_mille;
    endfunction

    // ==================================================================
    // Grid arithmetic of the Interface Specification, section 3.2
    // ==================================================================

    // Position on the axis from the field's lower corner
    function automatic logic [19:0] offset_of(logic [19:0] code);
        return {~code[19], code[18:0]};
    endfunction

    function automatic logic [19:0] code_of(int offset);
        logic [19:0] unsigned_offset;

        unsigned_offset = 20'(offset);
        return {~unsigned_offset[19], unsigned_offset[18:0]};
    endfunction

    function automatic logic [4:0] cell_of(logic [19:0] code);
        logic [19:0] offset;

        offset = offset_of(code);
        return (offset[19:15] == 5'd31) ? 5'd30 : offset[19:15];
    endfunction

    function automatic logic [14:0] fraction_of(logic [19:0] code);
        logic [19:0] offset;

        offset = offset_of(code);
        return (offset[19:15] == 5'd31) ? 15'h7FFF : offset[14:0];
    endfunction

    function automatic logic [10:0] node_address(logic map, logic [4:0] i, logic [4:0] j);
        return {map, j, i};
    endfunction

    function automatic int lerp(int low, int high, logic [14:0] fraction);
        longint product;

        product = longint'(high - low) * longint'({17'd0, fraction});
        return low + int'(product >>> 15);
    endfunction

    function automatic int half(logic [31:0] word, bit upper);
        return upper ? int'($signed(word[31:16])) : int'($signed(word[15:0]));
    endfunction

    // ==================================================================
    // Unit model
    // ==================================================================

    logic [31:0] grid [0:NODES-1];
    bit          grid_loaded;
    logic        model_map;
    int          busy_until;

    // Expected outputs in issue order
    int          expect_cycle [$];
    logic [15:0] expect_rx    [$];
    logic [15:0] expect_ry    [$];

    // Host access in flight
    bit          host_expected;
    int          host_done_cycle;
    bit          host_was_write;
    logic [31:0] host_word;

    // Bank reads of the last shot, checked in the cycle after its issue
    int          read_check_cycle;
    bit          read_check_reuse;
    string       read_check_reason;

    // Shots in order, for the directed cases
    bit          previous_valid;
    logic [4:0]  previous_i;
    logic [4:0]  previous_j;
    logic        previous_map;
    int          previous_cycle;
    bit          older_valid;
    logic [4:0]  older_i;
    logic [4:0]  older_j;
    logic        older_map;

    // Host accesses issued since the last shot
    int          host_issue_cycles [$];
    bit          host_issue_writes [$];
    logic        host_issue_maps   [$];

    // Last shot before a reset
    bit          reset_seen;
    bit          before_reset_valid;
    logic [4:0]  before_reset_i;
    logic [4:0]  before_reset_j;
    logic        before_reset_map;
    int          before_reset_cycle;
    int          reset_start_cycle;

    // ==================================================================
    // Coverage of the directed cases, seen at the ports
    // ==================================================================

    int shots;
    int host_reads;
    int host_writes;
    int resets;
    int same_cell_shots;
    int reuse_chances;
    int dut_reused;
    int delayed_issues;
    int map_switch_same_cell;
    int map_kept_same_cell;
    int map_sel_ignored_same_cell;
    int far_jumps;
    int far_returns;
    int reset_same_cell;
    int first_shot_after_reset;
    int host_between [2][2];
    int host_after   [2][1:SWEEP_AFTER];
    int host_before  [2][1:SWEEP_AFTER];
    int host_around  [2][-SWEEP_AFTER:SWEEP_AFTER];
    int reset_after  [1:RESET_OFFSETS];
    int edge_below   [2];
    int edge_at      [2];
    int edge_above   [2];
    int edge_crossed [2];
    int last_raw     [2];
    int last_shared  [2];
    int axis_ends    [2];

    // ==================================================================
    // Plans of the directed cases
    // ==================================================================

    typedef struct packed {
        logic [19:0] x;
        logic [19:0] y;
        logic        field_start;
    } shot_plan_t;

    typedef struct packed {
        logic        write;
        logic [10:0] address;
        logic [31:0] data;
    } host_plan_t;

    shot_plan_t shot_plan    [int];
    host_plan_t host_plan    [int];
    int         reset_plan   [int];
    logic       map_sel_plan [int];

    // Driver state
    bit          random_traffic;
    int          reset_left;
    int          last_shot_cycle;
    int          shot_gap;
    bit          host_active;
    bit          host_done_seen;
    int          host_rise_cycle;
    int          host_fall_cycle;
    logic [19:0] walk_x;
    logic [19:0] walk_y;
    logic [31:0] used_words [logic [31:0]];

    function automatic logic [31:0] fresh_word();
        logic [31:0] word;

        do
            word = random32();
        while (used_words.exists(word));
        used_words[word] = 1'b1;
        return word;
    endfunction

    task automatic plan_error(int cycle, string message);
        plan_errors++;
        fail($sformatf("bench plan at cycle %0d: %s", cycle, message));
    endtask

    // ------------------------------------------------------------------
    // Inputs of one cycle
    // ------------------------------------------------------------------

    task automatic start_reset(int length);
        rst_n          = 1'b0;
        reset_left     = length - 1;
        in_valid       = 1'b0;
        bank_req       = 1'b0;
        map_sel        = 1'b0;
        host_active    = 1'b0;
        host_done_seen = 1'b0;
    endtask

    task automatic idle_shot();
        in_valid       = 1'b0;
        in_x           = random32();
        in_y           = random32();
        in_field_start = random32();
    endtask

    task automatic start_host(int cycle, host_plan_t access);
        bank_req        = 1'b1;
        bank_we         = access.write;
        bank_addr       = access.address;
        bank_wdata      = access.data;
        host_active     = 1'b1;
        host_rise_cycle = cycle;
    endtask

    function automatic host_plan_t random_access();
        host_plan_t access;
        logic       map;
        logic [4:0] i;
        logic [4:0] j;

        access.write = chance(500);
        map          = random32();
        if (chance(600)) begin
            i = cell_of(walk_x) + 5'(random_range(0, 1));
            j = cell_of(walk_y) + 5'(random_range(0, 1));
        end else begin
            i = random32();
            j = random32();
        end
        access.address = node_address(map, i, j);
        access.data    = access.write ? fresh_word() : random32();
        return access;
    endfunction

    task automatic random_walk();
        int step_x;
        int step_y;

        if (chance(30)) begin
            walk_x = random32();
            walk_y = random32();
        end else if (chance(10)) begin
            walk_x = code_of(random_range(30 * 32768 - 2000, 1048575));
        end else if (chance(10)) begin
            walk_y = code_of(random_range(30 * 32768 - 2000, 1048575));
        end else begin
            step_x = random_range(-3000, 3000);
            step_y = random_range(-3000, 3000);
            walk_x = code_of(int'(offset_of(walk_x)) + step_x);
            walk_y = code_of(int'(offset_of(walk_y)) + step_y);
        end
    endtask

    task automatic drive_cycle(int cycle);
        bit         shot_planned;
        bit         host_planned;
        bit         reset_planned;
        bit         map_sel_planned;
        shot_plan_t shot;
        host_plan_t access;
        int         reset_length;
        logic       map_sel_value;

        shot_planned    = shot_plan.exists(cycle);
        host_planned    = host_plan.exists(cycle);
        reset_planned   = reset_plan.exists(cycle);
        map_sel_planned = map_sel_plan.exists(cycle);
        if (shot_planned)    shot          = shot_plan[cycle];
        if (host_planned)    access        = host_plan[cycle];
        if (reset_planned)   reset_length  = reset_plan[cycle];
        if (map_sel_planned) map_sel_value = map_sel_plan[cycle];
        shot_plan.delete(cycle);
        host_plan.delete(cycle);
        reset_plan.delete(cycle);
        map_sel_plan.delete(cycle);

        // Reset
        if (!rst_n) begin
            if (reset_left > 0) begin
                reset_left--;
                if (shot_planned || host_planned || map_sel_planned)
                    plan_error(cycle, "input planned during a reset");
                return;
            end
            rst_n = 1'b1;
        end
        if (reset_planned || (random_traffic && random_range(0, 3999) == 0)) begin
            start_reset(reset_planned ? reset_length : random_range(1, 4));
            host_fall_cycle = cycle;
            last_shot_cycle = -SHOT_SPACING;
            idle_shot();
            if (shot_planned || host_planned || map_sel_planned)
                plan_error(cycle, "input planned during a reset");
            return;
        end

        // CTRL writes of MAP_SEL
        if (map_sel_planned)
            map_sel = map_sel_value;
        else if (random_traffic && chance(3))
            map_sel = !map_sel;

        // Host port, with bank_req dropped at the edge after bank_done
        if (host_active && host_done_seen) begin
            bank_req        = 1'b0;
            host_active     = 1'b0;
            host_done_seen  = 1'b0;
            host_fall_cycle = cycle;
        end
        if (host_planned) begin
            if (host_active || cycle - host_fall_cycle <= HOST_GAP)
                plan_error(cycle, "host access while the port is busy");
            else
                start_host(cycle, access);
        end else if (random_traffic && grid_loaded && !host_active
                     && cycle - host_fall_cycle > HOST_GAP && chance(60)) begin
            start_host(cycle, random_access());
        end

        // Shots, four cycles apart at least
        if (shot_planned) begin
            if (cycle - last_shot_cycle < SHOT_SPACING)
                plan_error(cycle, "shots closer than four cycles");
            in_valid        = 1'b1;
            in_x            = shot.x;
            in_y            = shot.y;
            in_field_start  = shot.field_start;
            last_shot_cycle = cycle;
        end else if (random_traffic && cycle - last_shot_cycle >= shot_gap) begin
            random_walk();
            in_valid        = 1'b1;
            in_x            = walk_x;
            in_y            = walk_y;
            in_field_start  = chance(30);
            last_shot_cycle = cycle;
            shot_gap        = chance(750) ? SHOT_SPACING : random_range(SHOT_SPACING + 1, 20);
        end else begin
            idle_shot();
        end
    endtask

    always @(negedge clk)
        if (started)
            drive_cycle(edge_count + 1);

    // ==================================================================
    // Checks
    // ==================================================================

    always @(posedge sample_before) begin
        if (started) begin
            compare_ports();
            check_model(edge_count + 1);
            check_banks(edge_count + 1);
            update_model(edge_count + 1);
            if (rst_n && bank_req && ref_bank_done === 1'b1)
                host_done_seen = 1'b1;
        end
    end

    // Every port, every cycle. Outside its done cycle bank_rdata carries
    // the shot reads' capture words, which the top never samples, so a
    // difference there is counted apart and is a failure unless only the
    // done cycles are to be compared.
    task automatic compare_ports();
        if (dut_out_valid !== ref_out_valid)
            differ("out_valid", $sformatf("%b, reference %b", dut_out_valid, ref_out_valid));
        if (dut_out_rx !== ref_out_rx)
            differ("out_rx", $sformatf("%h, reference %h", dut_out_rx, ref_out_rx));
        if (dut_out_ry !== ref_out_ry)
            differ("out_ry", $sformatf("%h, reference %h", dut_out_ry, ref_out_ry));
        if (dut_active_map !== ref_active_map)
            differ("active_map", $sformatf("%b, reference %b", dut_active_map, ref_active_map));
        if (dut_bank_done !== ref_bank_done)
            differ("bank_done", $sformatf("%b, reference %b", dut_bank_done, ref_bank_done));
        if (dut_bank_rdata !== ref_bank_rdata) begin
            if (ref_bank_done === 1'b1)
                differ("bank_rdata at bank_done", $sformatf("%h, reference %h", dut_bank_rdata, ref_bank_rdata));
            else if (!rdata_at_done)
                differ("bank_rdata outside bank_done", $sformatf("%h, reference %h", dut_bank_rdata, ref_bank_rdata));
            else
                rdata_idle_differences++;
        end
    endtask

    task automatic differ(string port, string values);
        if (!port_differences.exists(port))
            port_differences[port] = 0;
        port_differences[port]++;
        fail($sformatf("%s %s", port, values));
    endtask

    // The reference against the specification's arithmetic and timing
    task automatic check_model(int cycle);
        bit out_expected;

        // A reset acts at once
        if (!rst_n) begin
            if (ref_out_valid !== 1'b0 || ref_active_map !== 1'b0 || ref_bank_done !== 1'b0)
                fail($sformatf("reference in reset: out_valid %b, active_map %b, bank_done %b",
                               ref_out_valid, ref_active_map, ref_bank_done));
            return;
        end

        if (expect_cycle.size() > 0 && expect_cycle[0] < cycle) begin
            fail($sformatf("reference gave no result for the shot due at cycle %0d", expect_cycle[0]));
            void'(expect_cycle.pop_front());
            void'(expect_rx.pop_front());
            void'(expect_ry.pop_front());
        end
        out_expected = expect_cycle.size() > 0 && expect_cycle[0] == cycle;
        if (ref_out_valid !== out_expected) begin
            fail($sformatf("reference out_valid %b, expected %b", ref_out_valid, out_expected));
        end else if (out_expected) begin
            if (ref_out_rx !== expect_rx[0] || ref_out_ry !== expect_ry[0])
                fail($sformatf("reference residual %h %h, expected %h %h",
                               ref_out_rx, ref_out_ry, expect_rx[0], expect_ry[0]));
        end
        if (out_expected) begin
            void'(expect_cycle.pop_front());
            void'(expect_rx.pop_front());
            void'(expect_ry.pop_front());
        end

        if (ref_active_map !== model_map)
            fail($sformatf("reference active_map %b, expected %b", ref_active_map, model_map));

        if (host_expected && host_done_cycle == cycle) begin
            host_expected = 1'b0;
            if (ref_bank_done !== 1'b1)
                fail("reference bank_done missing");
            else if (!host_was_write && ref_bank_rdata !== host_word)
                fail($sformatf("reference bank_rdata %h, node holds %h", ref_bank_rdata, host_word));
        end else if (ref_bank_done !== 1'b0) begin
            fail($sformatf("reference bank_done %b with no access due", ref_bank_done));
        end

        if (host_active && cycle - host_rise_cycle > DONE_DELAY + 2)
            fail($sformatf("host access raised at cycle %0d not done", host_rise_cycle));
    endtask

    // The unit under test accesses its banks as the reference does, less
    // the reads of a reused cell.
    task automatic check_banks(int cycle);
        logic [3:0] expected;

        for (int bank = 0; bank < 4; bank++) begin
            if (dut_enable[bank] === 1'b1) begin
                if (ref_enable[bank] !== 1'b1)
                    fail($sformatf("bank %0d enabled with no access of the reference", bank));
                else if (dut_write[bank] !== ref_write[bank] || dut_address[bank] !== ref_address[bank]
                         || (ref_write[bank] && dut_data[bank] !== ref_data[bank]))
                    fail($sformatf("bank %0d access %b %h %h, reference %b %h %h", bank,
                                   dut_write[bank], dut_address[bank], dut_data[bank],
                                   ref_write[bank], ref_address[bank], ref_data[bank]));
            end else if (dut_enable[bank] !== 1'b0 && rst_n) begin
                fail($sformatf("bank %0d enable %b", bank, dut_enable[bank]));
            end
        end

        if (read_check_cycle != cycle)
            return;
        if (ref_enable !== 4'hF || ref_write !== 4'h0)
            fail($sformatf("reference shot read: enables %b, writes %b", ref_enable, ref_write));
        expected = (reuse_expected && read_check_reuse) ? 4'h0 : 4'hF;
        if (dut_enable !== expected)
            fail($sformatf("shot read enables %b, expected %b (%s)", dut_enable, expected, read_check_reason));
        if (read_check_reuse && dut_enable === 4'h0)
            dut_reused++;
    endtask

    // ------------------------------------------------------------------
    // Model update with the inputs of this cycle
    // ------------------------------------------------------------------

    task automatic update_model(int cycle);
        if (!rst_n) begin
            if (!reset_seen) begin
                reset_seen         = 1'b1;
                resets++;
                reset_start_cycle  = cycle;
                before_reset_valid = previous_valid;
                before_reset_i     = previous_i;
                before_reset_j     = previous_j;
                before_reset_map   = previous_map;
                before_reset_cycle = previous_cycle;
            end
            model_map      = 1'b0;
            busy_until     = 0;
            host_expected  = 1'b0;
            previous_valid = 1'b0;
            older_valid    = 1'b0;
            expect_cycle.delete();
            expect_rx.delete();
            expect_ry.delete();
            host_issue_cycles.delete();
            host_issue_writes.delete();
            host_issue_maps.delete();
            return;
        end

        if (in_valid)
            model_shot(cycle);
        else if (bank_req && cycle > busy_until)
            model_host(cycle);
    endtask

    task automatic model_host(int cycle);
        busy_until      = cycle + DONE_DELAY;
        host_expected   = 1'b1;
        host_done_cycle = cycle + DONE_DELAY;
        host_was_write  = bank_we;
        host_word       = grid[bank_addr];
        if (bank_we) begin
            grid[bank_addr] = bank_wdata;
            host_writes++;
        end else begin
            host_reads++;
        end
        if (cycle != host_rise_cycle)
            delayed_issues++;

        host_issue_cycles.push_back(cycle);
        host_issue_writes.push_back(bank_we);
        host_issue_maps.push_back(bank_addr[10]);

        // Offset from the last shot
        if (previous_valid && cycle - previous_cycle <= SWEEP_AFTER)
            host_around[bank_we][cycle - previous_cycle]++;
    endtask

    task automatic model_shot(int cycle);
        logic        map;
        logic [4:0]  i;
        logic [4:0]  j;
        logic [14:0] fx;
        logic [14:0] fy;
        logic [31:0] n00;
        logic [31:0] n10;
        logic [31:0] n01;
        logic [31:0] n11;
        int          rx;
        int          ry;
        bit          same_cell;

        map = in_field_start ? map_sel : model_map;
        i   = cell_of(in_x);
        j   = cell_of(in_y);
        fx  = fraction_of(in_x);
        fy  = fraction_of(in_y);
        n00 = grid[node_address(map, i, j)];
        n10 = grid[node_address(map, i + 5'd1, j)];
        n01 = grid[node_address(map, i, j + 5'd1)];
        n11 = grid[node_address(map, i + 5'd1, j + 5'd1)];
        rx  = lerp(lerp(half(n00, 0), half(n10, 0), fx), lerp(half(n01, 0), half(n11, 0), fx), fy);
        ry  = lerp(lerp(half(n00, 1), half(n10, 1), fx), lerp(half(n01, 1), half(n11, 1), fx), fy);
        if (!grid_loaded)
            plan_error(cycle, "shot before the maps are loaded");

        expect_cycle.push_back(cycle + OUT_DELAY);
        expect_rx.push_back(16'(rx));
        expect_ry.push_back(16'(ry));
        model_map = map;
        shots++;

        same_cell = previous_valid && i == previous_i && j == previous_j;
        read_check_cycle = cycle + 1;
        read_check_reuse = same_cell && map == previous_map && host_issue_cycles.size() == 0;
        if (!previous_valid)
            read_check_reason = "first shot after a reset";
        else if (!same_cell)
            read_check_reason = "other cell";
        else if (map != previous_map)
            read_check_reason = "other map";
        else if (host_issue_cycles.size() > 0)
            read_check_reason = "host access since the last shot";
        else
            read_check_reason = "cell and map of the last shot";
        if (read_check_reuse)
            reuse_chances++;

        // Cases between two shots of one cell
        if (same_cell) begin
            same_cell_shots++;
            if (in_field_start && map != previous_map)
                map_switch_same_cell++;
            if (in_field_start && map == previous_map)
                map_kept_same_cell++;
            if (!in_field_start && map_sel != map)
                map_sel_ignored_same_cell++;
            if (map == previous_map) begin
                for (int k = 0; k < host_issue_cycles.size(); k++) begin
                    int from_shot;
                    int to_shot;

                    from_shot = host_issue_cycles[k] - previous_cycle;
                    to_shot   = cycle - host_issue_cycles[k];
                    host_between[host_issue_writes[k]][host_issue_maps[k] != map]++;
                    if (from_shot <= SWEEP_AFTER)
                        host_after[host_issue_writes[k]][from_shot]++;
                    if (to_shot <= SWEEP_AFTER)
                        host_before[host_issue_writes[k]][to_shot]++;
                end
            end
        end
        for (int k = 0; k < host_issue_cycles.size(); k++)
            if (cycle - host_issue_cycles[k] <= SWEEP_AFTER)
                host_around[host_issue_writes[k]][host_issue_cycles[k] - cycle]++;

        if (previous_valid && (i > previous_i + 5'd1 || previous_i > i + 5'd1
                               || j > previous_j + 5'd1 || previous_j > j + 5'd1)) begin
            far_jumps++;
        end
        if (older_valid && !same_cell && i == older_i && j == older_j && map == older_map
                && (previous_i != i || previous_j != j))
            far_returns++;

        // First shot after a reset, in the cell of the last shot before it
        if (reset_seen) begin
            reset_seen = 1'b0;
            first_shot_after_reset++;
            if (before_reset_valid && i == before_reset_i && j == before_reset_j && map == before_reset_map) begin
                reset_same_cell++;
                if (reset_start_cycle - before_reset_cycle <= RESET_OFFSETS)
                    reset_after[reset_start_cycle - before_reset_cycle]++;
            end
        end

        // Cell edges and the last cell of each axis
        cover_axis(0, in_x, previous_valid ? previous_i : 5'd0);
        cover_axis(1, in_y, previous_valid ? previous_j : 5'd0);

        older_valid    = previous_valid;
        older_i        = previous_i;
        older_j        = previous_j;
        older_map      = previous_map;
        previous_valid = 1'b1;
        previous_i     = i;
        previous_j     = j;
        previous_map   = map;
        previous_cycle = cycle;
        host_issue_cycles.delete();
        host_issue_writes.delete();
        host_issue_maps.delete();
    endtask

    logic [19:0] previous_offset [2];

    task automatic cover_axis(int axis, logic [19:0] code, logic [4:0] previous_cell);
        logic [19:0] offset;

        offset = offset_of(code);
        if (offset[14:0] == 15'h7FFF && offset[19:15] != 5'd31)
            edge_below[axis]++;
        if (offset[14:0] == 15'd0 && offset[19:15] != 5'd0)
            edge_at[axis]++;
        if (offset[14:0] == 15'd1 && offset[19:15] != 5'd0)
            edge_above[axis]++;
        if (previous_valid && (offset == previous_offset[axis] + 20'd1 || offset + 20'd1 == previous_offset[axis])
                && offset[19:15] != previous_offset[axis][19:15] && offset[19:15] != 5'd31
                && previous_offset[axis][19:15] != 5'd31)
            edge_crossed[axis]++;
        if (offset[19:15] == 5'd31)
            last_raw[axis]++;
        if (previous_valid && cell_of(code) == 5'd30 && previous_cell == 5'd30
                && (offset[19:15] == 5'd31) != (previous_offset[axis][19:15] == 5'd31))
            last_shared[axis]++;
        if (offset == 20'd0 || offset == 20'hFFFFF)
            axis_ends[axis]++;
        previous_offset[axis] = offset;
    endtask

    // ==================================================================
    // Directed cases
    // ==================================================================

    int base_cycle;

    // Waits until the pipeline is empty and the host port may start
    task automatic quiet(int cycles_after);
        while (host_active || shot_plan.size() > 0 || host_plan.size() > 0 || reset_plan.size() > 0
               || !rst_n || expect_cycle.size() > 0)
            @(posedge clk);
        repeat (HOST_GAP + 2) @(posedge clk);
        base_cycle = edge_count + 1 + cycles_after;
    endtask

    task automatic plan_shot(int cycle, logic [19:0] x, logic [19:0] y, logic field_start);
        shot_plan[cycle] = '{x: x, y: y, field_start: field_start};
    endtask

    task automatic plan_host(int cycle, logic write, logic [10:0] address, logic [31:0] data);
        host_plan[cycle] = '{write: write, address: address, data: data};
    endtask

    function automatic logic [19:0] point(logic [4:0] index);
        return code_of(int'(index) * 32768 + random_range(0, 32767));
    endfunction

    // Host load of both maps
    task automatic load_maps();
        for (int node = 0; node < NODES; node++) begin
            quiet(0);
            plan_host(base_cycle, 1'b1, 11'(node), fresh_word());
        end
        quiet(0);
        grid_loaded = 1'b1;
        for (int node = 0; node < NODES; node++)
            if ($isunknown(grid[node]))
                plan_error(0, $sformatf("node %0d not loaded", node));
    endtask

    // Runs of one cell across map switches
    task automatic map_switch_runs();
        logic [4:0] i;
        logic [4:0] j;
        logic       map;
        int         cycle;

        for (int run = 0; run < 12; run++) begin
            quiet(4);
            i     = random_range(0, 30);
            j     = random_range(0, 30);
            map   = random32();
            cycle = base_cycle;
            map_sel_plan[cycle - 2] = map;
            for (int step = 0; step < 8; step++) begin
                case (step)
                    2: map_sel_plan[cycle - 1] = !map;
                    6: map_sel_plan[cycle - 3] = map;
                    default: ;
                endcase
                // Field starts at steps 0, 3 (switch), 5 (no switch), 6 (switch back)
                plan_shot(cycle, point(i), point(j), step == 0 || step == 3 || step == 5 || step == 6);
                cycle += (run < 6) ? SHOT_SPACING : random_range(SHOT_SPACING, 9);
            end
        end
    endtask

    // Shots in cell (12, 7) of map 0 with a read of node (3, 5) of map 1,
    // which lies in bank 3, between them
    task automatic review_case();
        for (int offset = 1; offset <= 3; offset++) begin
            quiet(2);
            map_sel_plan[base_cycle - 1] = 1'b0;
            plan_shot(base_cycle, point(5'd12), point(5'd7), 1'b1);
            plan_host(base_cycle + offset, 1'b0, node_address(1'b1, 5'd3, 5'd5), 32'd0);
            plan_shot(base_cycle + 8, point(5'd12), point(5'd7), 1'b0);
        end
    endtask

    // A host read or write of either map around and between two shots of
    // one cell, at every offset from the first shot
    task automatic host_sweep();
        logic [4:0]  i;
        logic [4:0]  j;
        logic        map;
        logic [4:0]  node_i;
        logic [4:0]  node_j;
        logic [10:0] address;
        int          gap;

        for (int write = 0; write < 2; write++)
        for (int other = 0; other < 2; other++)
        for (int offset = -SWEEP_BEFORE; offset <= SWEEP_AFTER; offset++)
        for (int bank = 0; bank < 4; bank++) begin
            quiet(SWEEP_BEFORE + 2);
            i   = random_range(0, 30);
            j   = random_range(0, 30);
            map = random32();
            gap = (bank % 2 == 0) ? SHOT_SPACING : random_range(SHOT_SPACING + 1, SWEEP_AFTER + 2);

            // The corner of the cell in this bank
            node_i = (i[0] == bank[0]) ? i : i + 5'd1;
            node_j = (j[0] == bank[1]) ? j : j + 5'd1;
            if (other)
                address = node_address(!map, node_i, node_j);
            else if (write || random_range(0, 3) == 0)
                address = node_address(map, node_i, node_j);
            else
                address = node_address(map, node_i ^ 5'd2, node_j);

            map_sel_plan[base_cycle - 1] = map;
            plan_shot(base_cycle, point(i), point(j), 1'b1);
            plan_shot(base_cycle + gap, point(i), point(j), 1'b0);
            plan_shot(base_cycle + gap + SHOT_SPACING, point(i), point(j), 1'b0);
            plan_host(base_cycle + offset, 1'(write), address, write ? fresh_word() : 32'd0);
        end
    endtask

    // A core reset at each offset after a shot, then a shot in its cell
    task automatic reset_sweep();
        logic [4:0] i;
        logic [4:0] j;
        logic       map;
        int         length;
        int         release_cycle;

        for (int offset = 1; offset <= RESET_OFFSETS; offset++)
        for (int variant = 0; variant < 3; variant++) begin
            quiet(2);
            i      = random_range(0, 30);
            j      = random_range(0, 30);
            map    = (variant == 2) ? 1'b0 : random32();
            length = (variant == 0) ? 1 : random_range(2, 4);
            map_sel_plan[base_cycle - 1] = map;
            plan_shot(base_cycle, point(i), point(j), 1'b1);
            reset_plan[base_cycle + offset] = length;
            release_cycle = base_cycle + offset + length;

            // The top writes CTRL again after a reset, which sets MAP_SEL.
            // Variant 2 stays on map 0 with no field start.
            if (variant != 2)
                map_sel_plan[release_cycle] = map;
            plan_shot(release_cycle + random_range(1, 6), point(i), point(j), variant != 2);
            plan_shot(release_cycle + 10, point(i), point(j), 1'b0);
        end
    endtask

    // Far jumps and returns to the cell left
    task automatic far_jump_runs();
        logic [4:0] home_i;
        logic [4:0] home_j;
        logic [4:0] far_i;
        logic [4:0] far_j;
        int         cycle;

        for (int run = 0; run < 16; run++) begin
            quiet(2);
            home_i = random_range(0, 30);
            home_j = random_range(0, 30);
            far_i  = 5'((int'(home_i) + random_range(2, 28)) % 31);
            far_j  = 5'((int'(home_j) + random_range(2, 28)) % 31);
            if (run % 4 == 3)
                far_j = home_j;
            cycle = base_cycle;
            map_sel_plan[cycle - 1] = random32();
            plan_shot(cycle,      point(home_i), point(home_j), 1'b1);
            plan_shot(cycle + 4,  point(far_i),  point(far_j),  1'b0);
            plan_shot(cycle + 8,  point(home_i), point(home_j), 1'b0);
            plan_shot(cycle + 12, point(home_i), point(home_j), 1'b0);
            plan_shot(cycle + 16, point(far_i),  point(home_j), 1'b0);
            plan_shot(cycle + 20, point(far_i),  point(far_j),  1'b0);
            plan_shot(cycle + 24, point(far_i),  point(far_j),  1'b0);
            plan_shot(cycle + 28, point(home_i), point(far_j),  1'b0);
        end
    endtask

    // Coordinates at and beside each cell boundary, and the last cell
    task automatic edge_runs();
        int          offsets [8];
        logic [19:0] other;
        int          cycle;

        for (int axis = 0; axis < 3; axis++)
        for (int boundary = 1; boundary <= 31; boundary++) begin
            quiet(2);
            offsets = '{boundary * 32768 - 1, boundary * 32768, boundary * 32768 + 1, boundary * 32768,
                        boundary * 32768 - 1, boundary * 32768 - 1, boundary * 32768 + 1, boundary * 32768 - 2};
            other = point(random_range(0, 30));
            cycle = base_cycle;
            map_sel_plan[cycle - 1] = random32();
            for (int k = 0; k < 8; k++) begin
                case (axis)
                    0: plan_shot(cycle, code_of(offsets[k]), other, k == 0);
                    1: plan_shot(cycle, other, code_of(offsets[k]), k == 0);
                    default: plan_shot(cycle, code_of(offsets[k]), code_of(offsets[(k + 3) % 8]), k == 0);
                endcase
                cycle += SHOT_SPACING;
            end
        end

        // Last cell: the last 1/32 of the axis shares cell 30
        for (int axis = 0; axis < 3; axis++)
        for (int run = 0; run < 4; run++) begin
            quiet(2);
            offsets = '{30 * 32768 + random_range(0, 32767), 31 * 32768 + random_range(0, 32767), 31 * 32768,
                        1048575, 31 * 32768 - 1, 30 * 32768 - 1, 0, 30 * 32768};
            other = point(random_range(0, 30));
            cycle = base_cycle;
            map_sel_plan[cycle - 1] = random32();
            for (int k = 0; k < 8; k++) begin
                case (axis)
                    0: plan_shot(cycle, code_of(offsets[k]), other, k == 0);
                    1: plan_shot(cycle, other, code_of(offsets[k]), k == 0);
                    default: plan_shot(cycle, code_of(offsets[k]), code_of(offsets[(k + run) % 8]), k == 0);
                endcase
                cycle += (run == 0) ? SHOT_SPACING : random_range(SHOT_SPACING, 8);
            end
        end
    endtask

    // ==================================================================
    // Run
    // ==================================================================

    initial begin
        failures        = 0;
        plan_errors     = 0;
        coverage_misses = 0;
        rdata_idle_differences = 0;
        started         = 1'b0;
        grid_loaded     = 1'b0;
        random_traffic  = 1'b0;
        model_map       = 1'b0;
        busy_until      = 0;
        host_expected   = 1'b0;
        read_check_cycle = -1;
        previous_valid  = 1'b0;
        older_valid     = 1'b0;
        reset_seen      = 1'b0;
        rst_n           = 1'b1;
        in_valid        = 1'b0;
        in_x            = '0;
        in_y            = '0;
        in_field_start  = 1'b0;
        map_sel         = 1'b0;
        bank_req        = 1'b0;
        bank_we         = 1'b0;
        bank_addr       = '0;
        bank_wdata      = '0;
        host_active     = 1'b0;
        host_done_seen  = 1'b0;
        host_fall_cycle = 0;
        last_shot_cycle = 0;
        shot_gap        = SHOT_SPACING;
        walk_x          = '0;
        walk_y          = '0;

        #1;
        random_state = {32'h2545_f491, seed} ^ 64'h9e37_79b9_7f4a_7c15;
        $display("residual bench: seed %0d, %0d cycles of random traffic, period %0.3f ns, reuse %s, bank_rdata compared %s",
                 seed, random_cycles, period_ns, reuse_expected ? "expected" : "not expected",
                 rdata_at_done ? "at bank_done" : "every cycle");

        // The reset falls from a defined level, so that every flop sees it
        @(negedge clk);
        rst_n      = 1'b0;
        reset_left = 3;
        started    = 1'b1;

        load_maps();
        map_switch_runs();
        review_case();
        host_sweep();
        reset_sweep();
        far_jump_runs();
        edge_runs();

        quiet(0);
        random_traffic = 1'b1;
        repeat (random_cycles) @(posedge clk);
        random_traffic = 1'b0;
        quiet(0);

        report();
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("residual bench: %0d failures", failures);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(period_ns * (random_cycles + 400000));
        $display("BENCH FAIL");
        $error("residual bench: watchdog at %0.0f ns", $realtime);
        $finish;
    end

    // ==================================================================
    // Summary
    // ==================================================================

    task automatic need(int count, int least, string what);
        if (count < least) begin
            coverage_misses++;
            failures++;
            $display("FAIL coverage: %s: %0d, at least %0d needed", what, count, least);
        end
    endtask

    task automatic report();
        string kind [2];

        kind = '{"read", "write"};
        $display("%0d cycles, %0d shots, %0d host reads, %0d host writes, %0d resets, %0d issues delayed by a shot",
                 edge_count, shots, host_reads, host_writes, resets, delayed_issues);
        $display("same cell: %0d shots, %0d with no host access since, %0d read no bank in the unit under test",
                 same_cell_shots, reuse_chances, dut_reused);
        $display("same cell: %0d map switches, %0d field starts on the same map, %0d with MAP_SEL changed and no field start",
                 map_switch_same_cell, map_kept_same_cell, map_sel_ignored_same_cell);
        $display("%0d far jumps, %0d returns, %0d first shots after a reset, %0d in the cell of the shot before it",
                 far_jumps, far_returns, first_shot_after_reset, reset_same_cell);
        $display("cell edges x: %0d below, %0d at, %0d above, %0d crossed; y: %0d, %0d, %0d, %0d",
                 edge_below[0], edge_at[0], edge_above[0], edge_crossed[0],
                 edge_below[1], edge_at[1], edge_above[1], edge_crossed[1]);
        $display("last cell x: %0d in the last 1/32, %0d shared with cell 30, %0d axis ends; y: %0d, %0d, %0d",
                 last_raw[0], last_shared[0], axis_ends[0], last_raw[1], last_shared[1], axis_ends[1]);
        for (int write = 0; write < 2; write++)
            $display("host %s between shots of one cell: %0d of its map, %0d of the other",
                     kind[write], host_between[write][0], host_between[write][1]);

        need(map_switch_same_cell, 12, "map switches within one cell");
        need(map_kept_same_cell, 12, "field starts on the same map within one cell");
        need(map_sel_ignored_same_cell, 12, "MAP_SEL changes without a field start within one cell");
        need(reuse_chances, 100, "shots in the cell and map of the shot before");
        need(far_jumps, 32, "far jumps");
        need(far_returns, 16, "returns to a cell after a far jump");
        need(delayed_issues, 4, "host accesses delayed by a shot");
        for (int write = 0; write < 2; write++) begin
            for (int other = 0; other < 2; other++)
                need(host_between[write][other], 16,
                     $sformatf("host %ss of %s map between shots of one cell", kind[write], other ? "the other" : "its"));
            for (int offset = 1; offset <= SWEEP_AFTER; offset++) begin
                need(host_after[write][offset], 1,
                     $sformatf("host %ss %0d cycles after a shot, before one in its cell", kind[write], offset));
                need(host_before[write][offset], 1,
                     $sformatf("host %ss %0d cycles before a shot in the cell of the one before", kind[write], offset));
            end
            for (int offset = -SWEEP_AFTER; offset <= SWEEP_AFTER; offset++)
                if (offset != 0)
                    need(host_around[write][offset], 1,
                         $sformatf("host %ss %0d cycles from a shot", kind[write], offset));
        end
        for (int offset = 1; offset <= RESET_OFFSETS; offset++)
            need(reset_after[offset], 1, $sformatf("resets %0d cycles after a shot, then a shot in its cell", offset));
        for (int axis = 0; axis < 2; axis++) begin
            need(edge_below[axis], 31, $sformatf("axis %0d one code below a cell boundary", axis));
            need(edge_at[axis], 31, $sformatf("axis %0d on a cell boundary", axis));
            need(edge_above[axis], 31, $sformatf("axis %0d one code above a cell boundary", axis));
            need(edge_crossed[axis], 31, $sformatf("axis %0d boundaries crossed by one code", axis));
            need(last_raw[axis], 8, $sformatf("axis %0d in its last 1/32", axis));
            need(last_shared[axis], 4, $sformatf("axis %0d between cell 30 and the last 1/32", axis));
            need(axis_ends[axis], 2, $sformatf("axis %0d at its ends", axis));
        end
        if (reuse_expected)
            need(dut_reused, reuse_chances, "shots that read no bank where they may");

        foreach (port_differences[port])
            $display("%s differs in %0d cycles", port, port_differences[port]);
        if (rdata_at_done)
            $display("bank_rdata outside bank_done differs in %0d cycles, not compared", rdata_idle_differences);
    endtask

endmodule
