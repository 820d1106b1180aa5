// ----------------------------------------------------------------------
// dcu_queue_tb.sv    Lockstep bench of the single-port and released queues
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// ======================================================================
// One queue configuration with its reference
// ======================================================================

module dcu_queue_lane #(
    parameter int BANKS = 1
) (
    input  logic        clk,
    input  logic        sample_before,
    input  logic        sample_after,
    input  logic        start,
    input  int unsigned seed,
    input  int          cycles,
    input  int          edge_count,
    input  bit          bypass,
    output logic        done,
    output int          failures
);

    localparam string NAME       = (BANKS == 2) ? "input queue" : "output queue";
    localparam bit    INPUT_SIDE = (BANKS == 2);
    localparam int    USER_LIMIT = 512;
    localparam int    HELD_MIN   = 20;
    localparam int    FAIL_LIMIT = 8;

    // Traffic phases
    localparam int PHASE_STREAM = 0;
    localparam int PHASE_RANDOM = 1;
    localparam int PHASE_FILL   = 2;
    localparam int PHASE_DRAIN  = 3;
    localparam int PHASE_BURST  = 4;
    localparam int PHASE_FAST   = 5;
    localparam int PHASE_STALLS = 6;

    // Directed cases are repeated with each delay of a marked gap
    localparam int DELAY_MAX = 5;

    // ==================================================================
    // Queues
    // ==================================================================

    logic        rst_n;
    logic        push_valid;
    logic        push_next;
    logic [63:0] push_data;
    logic        head_ready;
    logic        ref_head_valid;
    logic [63:0] ref_head_data;
    logic        queue_head_valid;
    logic [63:0] queue_head_data;

    dcu_shot_queue_ref u_ref (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .push_valid (push_valid),
        .push_next  (push_next),
        .push_data  (push_data),
        .head_valid (ref_head_valid),
        .head_data  (ref_head_data),
        .head_ready (head_ready)
    );

    dcu_shot_queue #(
        .BANKS (BANKS)
    ) u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .push_valid (push_valid),
        .push_next  (push_next),
        .push_data  (push_data),
        .head_valid (queue_head_valid),
        .head_data  (queue_head_data),
        .head_ready (head_ready)
    );

    // ==================================================================
    // Probes
    // ==================================================================

    logic [9:0]  ref_write_pointer;
    logic [9:0]  ref_read_pointer;
    logic [9:0]  queue_write_pointer;
    logic [9:0]  queue_read_pointer;
    logic        queue_read_now;
    logic        queue_held_valid;
    logic        queue_held_bank;
    logic [8:0]  queue_held_address;
    logic [63:0] queue_held_word;

    assign ref_write_pointer   = u_ref.write_pointer;
    assign ref_read_pointer    = u_ref.read_pointer;
    assign queue_write_pointer = u_queue.write_pointer;
    assign queue_read_pointer  = u_queue.read_pointer;
    assign queue_read_now      = u_queue.read_now;
    assign queue_held_valid    = u_queue.held_valid;
    assign queue_held_bank     = u_queue.held_bank;
    assign queue_held_address  = u_queue.held_address;
    assign queue_held_word     = u_queue.held_word;

    // Macro pins, bank 1 unused with one bank
    logic [1:0]       bank_clock;
    logic [1:0]       bank_enable;
    logic [1:0]       bank_write;
    logic [1:0]       bank_read;
    logic [1:0][8:0]  bank_address;
    logic [1:0][63:0] bank_data;

    if (BANKS == 2) begin : g_two_banks
        assign bank_clock   = {u_queue.g_banks.u_bank1.u_macro.A_CLK,  u_queue.g_banks.u_bank0.u_macro.A_CLK};
        assign bank_enable  = {u_queue.g_banks.u_bank1.u_macro.A_MEN,  u_queue.g_banks.u_bank0.u_macro.A_MEN};
        assign bank_write   = {u_queue.g_banks.u_bank1.u_macro.A_WEN,  u_queue.g_banks.u_bank0.u_macro.A_WEN};
        assign bank_read    = {u_queue.g_banks.u_bank1.u_macro.A_REN,  u_queue.g_banks.u_bank0.u_macro.A_REN};
        assign bank_address = {{1'b0, u_queue.g_banks.u_bank1.u_macro.A_ADDR},
                               {1'b0, u_queue.g_banks.u_bank0.u_macro.A_ADDR}};
        assign bank_data    = {u_queue.g_banks.u_bank1.u_macro.A_DIN,  u_queue.g_banks.u_bank0.u_macro.A_DIN};
    end else begin : g_one_bank
        assign bank_clock   = {1'b0,   u_queue.g_single.u_ram.u_macro.A_CLK};
        assign bank_enable  = {1'b0,   u_queue.g_single.u_ram.u_macro.A_MEN};
        assign bank_write   = {1'b0,   u_queue.g_single.u_ram.u_macro.A_WEN};
        assign bank_read    = {1'b0,   u_queue.g_single.u_ram.u_macro.A_REN};
        assign bank_address = {9'd0,   u_queue.g_single.u_ram.u_macro.A_ADDR};
        assign bank_data    = {64'd0,  u_queue.g_single.u_ram.u_macro.A_DIN};
    end

    function automatic logic bank_of(logic [8:0] address);
        return (BANKS == 2) ? address[0] : 1'b0;
    endfunction

    function automatic logic [8:0] row_of(logic [8:0] address);
        return (BANKS == 2) ? {1'b0, address[8:1]} : address;
    endfunction

    // ==================================================================
    // Reporting
    // ==================================================================

    int          compared_edges;
    int          idle_differences;
    int          held_writes;
    int          conflicts;
    int          traffic_resets;
    int          hold_resets;
    int          bursts_from_empty;
    int          pushes;
    int          pops;
    int          peak_shots;
    int          peak_queue_words;
    int          peak_ref_words;
    bit          started;

    // Directed cases as seen at the ports, counted in the directed phase
    int          directed_cases;
    int          directed_end;
    int          empty_pushes;
    int          stored_pushes;
    int          held_pushes;
    int          busy_pushes;
    int          pop_pushes;
    int          refill_pushes;
    int          reset_pushes;
    int          unread_resets;
    int          head_resets;
    int          held_head_pops;

    // Bypass rule of revision C1, modelled in both configurations
    int          bypass_cases;
    int          bypass_taken;
    int          refused_stored;
    int          refused_busy;
    int          refused_held;
    int          read_pushes;
    bit          model_busy;
    bit          model_unread;
    logic [9:0]  model_pointer;
    int          model_number;
    int          pushed_number;
    int          popped_number;

    task automatic fail(string message);
        failures++;
        if (failures <= FAIL_LIMIT)
            $display("[%0.3f ns] FAIL %s, edge %0d: %s", $realtime, NAME, edge_count, message);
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

    function automatic bit chance(int percent);
        return random_range(0, 99) < percent;
    endfunction

    // ==================================================================
    // Traffic state
    // ==================================================================

    int          phase;
    int          phase_left;
    int          push_percent;
    int          ready_percent;
    int          burst_left;
    bit          burst_started;
    int          outstanding;
    int          since_push;
    int          issue_gap;
    bit          issue_stalled;
    bit          output_valid;
    bit          output_ready;
    int          ready_run;
    int          reset_left;
    bit          reset_on_hold;
    int unsigned shot_number;
    logic [63:0] announced_word;

    // Directed script: one character a cycle
    //   pushes   p push_next, x core reset, . nothing
    //   readies  r ready, i the issue's head_ready, . not ready
    // A star in either stands for the delay of the current repeat.
    bit          directed;
    string       script_pushes;
    string       script_readies;
    int          script_position;
    int          script_case;
    int          script_delay;
    int          quiet_cycles;

    // Reference scoreboard
    logic [63:0] expected [0:1023];
    int          expected_head;
    int          expected_tail;

    // Per word: pushed into an empty queue, pushed behind while at the head
    bit          into_empty  [0:1023];
    bit          pushed_past [0:1023];
    int          head_stall;
    bit          last_head_valid;
    bit          last_pop_empty;
    int          since_reset;

    // ------------------------------------------------------------------
    // Phase choice
    // ------------------------------------------------------------------

    task automatic next_phase();
        int pick;

        pick = random_range(0, 99);
        if (INPUT_SIDE) begin
            if      (pick < 20) phase = PHASE_STREAM;
            else if (pick < 35) phase = PHASE_RANDOM;
            else if (pick < 45) phase = PHASE_FILL;
            else if (pick < 55) phase = PHASE_DRAIN;
            else if (pick < 85) phase = PHASE_BURST;
            else                phase = PHASE_FAST;
        end else begin
            if      (pick < 25) phase = PHASE_STREAM;
            else if (pick < 45) phase = PHASE_RANDOM;
            else if (pick < 55) phase = PHASE_FILL;
            else if (pick < 65) phase = PHASE_DRAIN;
            else                phase = PHASE_STALLS;
        end

        case (phase)
            PHASE_FILL:  phase_left = INPUT_SIDE ? 700 : 2300;
            PHASE_BURST: phase_left = 3000;
            default:     phase_left = random_range(100, 1500);
        endcase

        push_percent  = random_range(20, 80);
        ready_percent = random_range(30, 100);
        burst_left    = random_range(2, 48);
        burst_started = 1'b0;
        ready_run     = 0;

        // A quarter of the phases arm a reset for the next held write
        if (chance(25))
            reset_on_hold = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Inputs of one cycle
    // ------------------------------------------------------------------

    // Pops as the issue makes them: four edges apart, with stalls
    function automatic logic issue_ready();
        return (issue_gap == 3) && !issue_stalled;
    endfunction

    task automatic choose_inputs();
        bit want_push;
        bit may_push;

        since_push++;
        may_push = (outstanding < USER_LIMIT) && (INPUT_SIDE || since_push >= 4);

        if (INPUT_SIDE && phase != PHASE_FILL && phase != PHASE_FAST) begin
            if (issue_stalled)
                issue_stalled = !chance(10);
            else
                issue_stalled = chance(3);
        end

        // Output register of the top: stalls come in runs
        if (!INPUT_SIDE) begin
            if (ready_run > 0) begin
                ready_run--;
            end else if (phase == PHASE_STALLS) begin
                output_ready = !output_ready;
                ready_run    = random_range(1, 24);
            end else if (phase == PHASE_FILL) begin
                output_ready = 1'b0;
            end else if (phase == PHASE_STREAM || phase == PHASE_DRAIN) begin
                output_ready = 1'b1;
            end else begin
                output_ready = chance(ready_percent);
            end
        end

        case (phase)
            PHASE_STREAM: want_push = 1'b1;
            PHASE_RANDOM: want_push = chance(push_percent);
            PHASE_FILL:   want_push = 1'b1;
            PHASE_DRAIN:  want_push = 1'b0;
            PHASE_FAST:   want_push = chance(push_percent);
            PHASE_STALLS: want_push = 1'b1;
            PHASE_BURST: begin
                // Back-to-back input from an empty queue
                if (!burst_started && outstanding == 0 && !push_valid) begin
                    burst_started = 1'b1;
                    bursts_from_empty++;
                end
                want_push = burst_started && burst_left > 0;
                if (want_push)
                    burst_left--;
                if (burst_started && burst_left == 0 && outstanding == 0)
                    phase_left = 0;
            end
            default:      want_push = 1'b0;
        endcase

        push_next = want_push && may_push;
        if (push_next) begin
            shot_number++;
            announced_word = {random32(), shot_number};
            since_push     = 0;
        end

        // The fast phase pops faster than the issue does. The hold rule
        // relies only on reads two edges apart, which the queue keeps at
        // any pop rate.
        if (INPUT_SIDE) begin
            if (phase == PHASE_FILL)
                head_ready = 1'b0;
            else if (phase == PHASE_FAST)
                head_ready = chance(ready_percent);
            else
                head_ready = issue_ready();
        end else begin
            head_ready = !output_valid;
        end
    endtask

    // ------------------------------------------------------------------
    // Directed cases
    // ------------------------------------------------------------------

    // Cases of the bypass rule, each from an empty queue. On the output
    // side pushes stay four edges apart and the head is taken whenever
    // the output register is free, so readies there drive output_ready.
    function automatic bit script_of(int number, output string pushes, output string readies);
        pushes  = "";
        readies = "";
        if (INPUT_SIDE) begin
            case (number)
                // Push into an empty queue, popped at once
                0:  begin pushes = "p";              readies = "....rrrr"; end
                // Second push before, at and after the first word's capture
                1:  begin pushes = "p*p";            readies = "..........rrrrrrrr"; end
                // Pushes behind a bypassed word, then one while words are
                // stored and the bypass is free
                2:  begin pushes = "ppp...*p";       readies = "....r......*rrrrrrrr"; end
                // Back-to-back pushes from empty: a held write, then a push
                // while it is held
                3:  begin pushes = "pppppppp*pp";    readies = "rrrrrrrrrrrrrrrrrrrr"; end
                // Pop of the bypassed word and a push at the same edge
                4:  begin pushes = "p...*p";         readies = ".....*r....rrrr"; end
                // Push into the queue emptied by the bypassed word's pop
                5:  begin pushes = "p...*p";         readies = "....*r....rrrr"; end
                // Core reset with the bypassed word pushed, unread, being
                // read, at the head and held there; then a push into the
                // empty queue
                6:  begin pushes = "p*x..p";         readies = "...*rrrrrrrrr"; end
                // Push in the first cycle after a reset, also with the
                // bypass busy before it
                7:  begin pushes = "xp";             readies = "....rrrr"; end
                8:  begin pushes = "p...*xp";        readies = ".....*..rrrrrr"; end
                // Head held after a bypass, with pushes while it waits
                9:  begin pushes = "p....*p....p";   readies = "..............*rrrrrrrrrr"; end
                10: begin pushes = "p....p*p";       readies = "....r...*.r.r.r.rrrrrrrr"; end
                // Accepts at edges 0, 1, 4 and 9 under the issue's pops
                11: begin pushes = "pp..p....p";     readies = "iiiiiiiiiiiiiiiiiiiiiiiiiiii"; end
                12: begin pushes = "pp.*.p....p";    readies = "..i.iiiiiiii*iiiiiiiiiiiiiiii"; end
                default: return 1'b0;
            endcase
        end else begin
            case (number)
                // Push into an empty queue, output ready
                0:  begin pushes = "p";                   readies = "rrrrrrrr"; end
                // Output register full: A bypassed and held at the head,
                // B pushed while it waits
                1:  begin pushes = "p...p...*p";          readies = "..............*rrrrrrrrrr"; end
                2:  begin pushes = "p...p*...p...p";      readies = "...................*rrrrrrrrrrr"; end
                // Words stored behind the held head, one pop frees the
                // bypass, then a push while words are stored
                3:  begin pushes = "p...p...p...p....*p"; readies = "................r............rrrrrrrrrrrrrr"; end
                // Pop of the bypassed word and a push at the same edge
                4:  begin pushes = "p...p......*p";       readies = "...........*rrrrrrrr"; end
                // Push into the queue emptied by the bypassed word's pop
                5:  begin pushes = "p...p........*p";     readies = "...........*rrrrrrrr"; end
                // Core reset at each step of a bypassed word, then a push
                6:  begin pushes = "p...p*x...p";         readies = "...........*rrrrrrrr"; end
                // Push in the first cycle after a reset, also with the
                // bypass busy before it
                7:  begin pushes = "xp";                  readies = "rrrrrrrr"; end
                8:  begin pushes = "p...p...*xp";         readies = "...........*rrrrrrrr"; end
                // Stalls in runs behind a bypassed head
                9:  begin pushes = "p...p...p...p...p";   readies = "....*r.r..r...r....rrrrrrrr"; end
                // A bypassed while the head holds a word from the bank, read
                // at that word's pop with a push at the same edge
                10: begin pushes = "p...p...p...........p*...p";
                          readies = "................r.......*r.........rrrrrrrr"; end
                default: return 1'b0;
            endcase
        end
        return 1'b1;
    endfunction

    function automatic string expand(string text, int delay);
        string result;

        result = "";
        for (int k = 0; k < text.len(); k++) begin
            if (text[k] == "*")
                for (int d = 0; d < delay; d++)
                    result = {result, "."};
            else
                result = {result, string'(text[k])};
        end
        return result;
    endfunction

    function automatic bit has_delay(int number);
        string pushes;
        string readies;

        void'(script_of(number, pushes, readies));
        for (int k = 0; k < pushes.len(); k++)
            if (pushes[k] == "*")
                return 1'b1;
        for (int k = 0; k < readies.len(); k++)
            if (readies[k] == "*")
                return 1'b1;
        return 1'b0;
    endfunction

    // One cycle of the directed phase. Between cases the queue is drained
    // with the consumer ready and no push.
    task automatic directed_cycle();
        byte push_code;
        byte ready_code;
        int  length;

        if (script_position < 0) begin
            rst_n      = 1'b1;
            push_valid = push_next;
            push_data  = push_next ? announced_word : {random32(), random32()};
            push_next  = 1'b0;
            since_push++;
            output_ready = 1'b1;
            head_ready   = INPUT_SIDE ? 1'b1 : !output_valid;
            if (outstanding != 0 || push_valid || ref_head_valid !== 1'b0 || output_valid) begin
                quiet_cycles = 0;
                return;
            end
            quiet_cycles++;
            if (quiet_cycles < 4)
                return;

            // Next case, or the next delay of this one
            if (script_delay < DELAY_MAX && has_delay(script_case)) begin
                script_delay++;
            end else begin
                script_case++;
                script_delay = 0;
            end
            if (!script_of(script_case, script_pushes, script_readies)) begin
                directed     = 1'b0;
                directed_end = edge_count;
                return;
            end
            directed_cases++;
            script_pushes   = expand(script_pushes, script_delay);
            script_readies  = expand(script_readies, script_delay);
            script_position = 0;
        end

        length     = (script_pushes.len() > script_readies.len()) ? script_pushes.len() : script_readies.len();
        push_code  = (script_position < script_pushes.len()) ? script_pushes[script_position] : ".";
        ready_code = (script_position < script_readies.len()) ? script_readies[script_position] : ".";
        script_position++;
        if (script_position >= length)
            script_position = -1;

        since_push++;
        if (push_code == "x") begin
            rst_n      = 1'b0;
            push_next  = 1'b0;
            push_valid = 1'b0;
            head_ready = 1'b0;
            return;
        end
        rst_n = 1'b1;

        push_valid = push_next;
        push_data  = push_next ? announced_word : {random32(), random32()};
        push_next  = (push_code == "p");
        if (push_next) begin
            if (!INPUT_SIDE && since_push < 4)
                fail($sformatf("directed case %0d pushes %0d edges after the last push", script_case, since_push));
            shot_number++;
            announced_word = {random32(), shot_number};
            since_push     = 0;
        end

        if (INPUT_SIDE) begin
            if (ready_code == "r")
                head_ready = 1'b1;
            else if (ready_code == "i")
                head_ready = issue_ready();
            else
                head_ready = 1'b0;
        end else begin
            output_ready = (ready_code == "r");
            head_ready   = !output_valid;
        end
    endtask

    // ------------------------------------------------------------------
    // Driver
    // ------------------------------------------------------------------

    initial begin
        done              = 1'b0;
        failures          = 0;
        started           = 1'b0;
        compared_edges    = 0;
        idle_differences  = 0;
        held_writes       = 0;
        conflicts         = 0;
        traffic_resets    = 0;
        hold_resets       = 0;
        bursts_from_empty = 0;
        pushes            = 0;
        pops              = 0;
        peak_shots        = 0;
        peak_queue_words  = 0;
        peak_ref_words    = 0;
        expected_head     = 0;
        expected_tail     = 0;
        rst_n             = 1'b1;
        push_valid        = 1'b0;
        push_next         = 1'b0;
        push_data         = '0;
        head_ready        = 1'b0;
        output_ready      = 1'b1;
        output_valid      = 1'b0;
        issue_gap         = 3;
        issue_stalled     = 1'b0;
        since_push        = 4;
        outstanding       = 0;
        reset_on_hold     = 1'b0;
        shot_number       = 0;
        directed          = 1'b1;
        directed_cases    = 0;
        directed_end      = 0;
        script_position   = -1;
        script_case       = -1;
        script_delay      = 0;
        quiet_cycles      = 0;
        empty_pushes      = 0;
        stored_pushes     = 0;
        held_pushes       = 0;
        busy_pushes       = 0;
        pop_pushes        = 0;
        refill_pushes     = 0;
        reset_pushes      = 0;
        unread_resets     = 0;
        head_resets       = 0;
        held_head_pops    = 0;
        bypass_cases      = 0;
        bypass_taken      = 0;
        refused_stored    = 0;
        refused_busy      = 0;
        refused_held      = 0;
        read_pushes       = 0;
        model_busy        = 1'b0;
        model_unread      = 1'b0;
        model_pointer     = '0;
        model_number      = -1;
        head_stall        = 0;
        last_head_valid   = 1'b0;
        last_pop_empty    = 1'b0;
        since_reset       = 0;

        wait (start);
        random_state = {32'h9e37_79b9 ^ 32'(BANKS), seed} ^ 64'h5851_f42d_4c95_7f2d;
        next_phase();

        // The reset falls from a defined level, so that every flop sees it
        // even from a random start state.
        @(negedge clk);
        rst_n      = 1'b0;
        reset_left = 4;

        forever begin
            @(negedge clk);

            // Directed cases first, then random traffic for the given cycles
            if (directed) begin
                if (rst_n || reset_left <= 0) begin
                    directed_cycle();
                    if (directed)
                        continue;
                end else begin
                    reset_left--;
                    continue;
                end
            end
            if (edge_count >= directed_end + cycles) begin
                done = 1'b1;
                break;
            end

            // Reset in progress
            if (!rst_n) begin
                reset_left--;
                if (reset_left <= 0)
                    rst_n = 1'b1;
                continue;
            end

            // Core reset in the cycle of a held write, before it lands
            if (reset_on_hold && queue_held_valid === 1'b1) begin
                reset_on_hold = 1'b0;
                hold_resets++;
                start_reset();
                continue;
            end

            // Core reset in mid-traffic
            if (phase != PHASE_FILL && random_range(0, 3999) == 0) begin
                traffic_resets++;
                start_reset();
                continue;
            end

            phase_left--;
            if (phase_left <= 0)
                next_phase();

            // push_valid follows push_next by one edge, as in the top
            push_valid = push_next;
            push_data  = push_next ? announced_word : {random32(), random32()};
            choose_inputs();
        end
    end

    task automatic start_reset();
        rst_n      = 1'b0;
        push_next  = 1'b0;
        push_valid = 1'b0;
        head_ready = 1'b0;
        reset_left = random_range(1, 4);
    endtask

    // ==================================================================
    // Checks
    // ==================================================================

    // Values seen just before an edge
    logic        before_rst_n;
    logic        before_push_valid;
    logic        before_push_next;
    logic [63:0] before_push_data;
    logic        before_head_ready;
    logic        before_output_ready;
    logic        before_ref_head_valid;
    logic [63:0] before_ref_head_data;
    logic [9:0]  before_write_pointer;
    logic [9:0]  before_read_pointer;
    logic        before_read_now;
    logic        before_held_valid;
    logic        before_held_bank;
    logic [8:0]  before_held_address;
    logic [63:0] before_held_word;
    logic [1:0]       before_enable;
    logic [1:0]       before_write;
    logic [1:0]       before_read;
    logic [1:0][8:0]  before_address;
    logic [1:0][63:0] before_data;

    // ------------------------------------------------------------------
    // Before the edge: ports, occupancy and reset
    // ------------------------------------------------------------------

    always @(posedge sample_before) begin
        before_rst_n          = rst_n;
        before_push_valid     = push_valid;
        before_push_next      = push_next;
        before_push_data      = push_data;
        before_head_ready     = head_ready;
        before_output_ready   = output_ready;
        before_ref_head_valid = ref_head_valid;
        before_ref_head_data  = ref_head_data;
        before_write_pointer  = queue_write_pointer;
        before_read_pointer   = queue_read_pointer;
        before_read_now       = queue_read_now;
        before_held_valid     = queue_held_valid;
        before_held_bank      = queue_held_bank;
        before_held_address   = queue_held_address;
        before_held_word      = queue_held_word;
        before_enable         = bank_enable;
        before_write          = bank_write;
        before_read           = bank_read;
        before_address        = bank_address;
        before_data           = bank_data;

        if (!rst_n)
            started = 1'b1;

        if (started) begin
            compare_ports();
            check_occupancy();
            if (!rst_n && queue_held_valid !== 1'b0)
                fail($sformatf("held write survives core reset (held_valid %b)", queue_held_valid));
            if (rst_n && $isunknown({queue_read_now, queue_held_valid, queue_write_pointer, queue_read_pointer}))
                fail($sformatf("unknown state: read_now %b, held_valid %b, write_pointer %h, read_pointer %h",
                               queue_read_now, queue_held_valid, queue_write_pointer, queue_read_pointer));
        end
    end

    task automatic compare_ports();
        compared_edges++;
        if ($isunknown(ref_head_valid) || (ref_head_valid && $isunknown(ref_head_data)))
            fail($sformatf("reference head unknown: valid %b, data %h", ref_head_valid, ref_head_data));
        if (queue_head_valid !== ref_head_valid)
            fail($sformatf("head_valid %b, reference %b", queue_head_valid, ref_head_valid));
        else if (ref_head_valid === 1'b1 && queue_head_data !== ref_head_data)
            fail($sformatf("head_data %h, reference %h", queue_head_data, ref_head_data));
        else if (queue_head_data !== ref_head_data)
            idle_differences++;
    endtask

    task automatic check_occupancy();
        int queue_words;
        int ref_words;

        queue_words = int'(10'(queue_write_pointer - queue_read_pointer));
        ref_words   = int'(10'(ref_write_pointer - ref_read_pointer));
        if (queue_words > peak_queue_words)
            peak_queue_words = queue_words;
        if (ref_words > peak_ref_words)
            peak_ref_words = ref_words;
        if (outstanding > peak_shots)
            peak_shots = outstanding;

        if (rst_n && queue_words > USER_LIMIT)
            fail($sformatf("queue holds %0d words (write_pointer %h, read_pointer %h)",
                           queue_words, queue_write_pointer, queue_read_pointer));
        if (rst_n && ref_words > USER_LIMIT)
            fail($sformatf("reference holds %0d words", ref_words));
        if (outstanding > USER_LIMIT)
            fail($sformatf("bench keeps %0d shots in the queue", outstanding));
    endtask

    // ------------------------------------------------------------------
    // After the edge: bench state and the hold rule
    // ------------------------------------------------------------------

    always @(posedge sample_after) begin
        bypass_edge();
        if (started && before_rst_n && rst_n)
            check_hold_rule();
        count_cases();
        update_state();
        update_bypass();
    end

    // ------------------------------------------------------------------
    // Bypass rule
    // ------------------------------------------------------------------

    // A push is bypassed when no word is stored, no write is held and the
    // bypass register is free. The register stays busy until its word is
    // popped, and the read scheduled for that word takes no bank. The rule
    // is modelled in both configurations, and only the bypass
    // configuration must follow it at its macros.
    bit bypass_push;
    bit bypass_read;

    task automatic bypass_edge();
        bypass_push = before_rst_n && before_push_valid && before_write_pointer == before_read_pointer
                      && !before_held_valid && !model_busy;
        bypass_read = before_rst_n && before_read_now && model_unread;
        if (bypass_read && before_read_pointer !== model_pointer)
            fail($sformatf("read of address %h while the bypassed word of address %h is unread",
                           before_read_pointer, model_pointer));

        if (!before_rst_n || !before_push_valid || !directed)
            return;
        if (bypass_read)
            read_pushes++;
        if (bypass_push)
            bypass_cases++;
        else if (before_held_valid)
            refused_held++;
        else if (model_busy)
            refused_busy++;
        else
            refused_stored++;
    endtask

    task automatic update_bypass();
        if (!before_rst_n) begin
            model_busy   = 1'b0;
            model_unread = 1'b0;
            model_number = -1;
            return;
        end
        if (bypass_read)
            model_unread = 1'b0;
        if (model_busy && before_ref_head_valid && before_head_ready && popped_number == model_number)
            model_busy = 1'b0;
        if (bypass_push) begin
            model_busy    = 1'b1;
            model_unread  = 1'b1;
            model_pointer = before_write_pointer;
            model_number  = pushed_number;
        end
    endtask

    // ------------------------------------------------------------------
    // Directed cases seen at the ports
    // ------------------------------------------------------------------

    task automatic count_cases();
        int  words;
        bit  pop;
        bit  alone_bypassed;

        words         = (expected_tail - expected_head + 1024) % 1024;
        pop           = before_ref_head_valid && before_head_ready;
        pushed_number = expected_tail;
        popped_number = expected_head;

        // Only the directed phase counts, so that random traffic cannot
        // stand in for a case that a script missed
        if (!directed)
            return;

        if (!before_rst_n) begin
            // The first reset cycle, with the word that was alone in the queue
            if (since_reset > 0 && words == 1 && into_empty[expected_head]) begin
                if (last_head_valid)
                    head_resets++;
                else
                    unread_resets++;
            end
            since_reset     = 0;
            last_head_valid = 1'b0;
            last_pop_empty  = 1'b0;
            head_stall      = 0;
            return;
        end
        since_reset++;

        if (before_push_next && since_reset == 1)
            reset_pushes++;

        alone_bypassed = words == 1 && into_empty[expected_head];
        if (before_push_valid) begin
            into_empty[expected_tail]  = (words == 0);
            pushed_past[expected_tail] = 1'b0;
            if (words == 0)
                empty_pushes++;
            if (words == 0 && last_pop_empty)
                refill_pushes++;
            if (words >= 2)
                stored_pushes++;
            if (before_held_valid)
                held_pushes++;
            if (alone_bypassed && !pop)
                busy_pushes++;
            if (alone_bypassed && pop)
                pop_pushes++;
            if (words >= 1 && before_ref_head_valid)
                pushed_past[expected_head] = 1'b1;
        end

        // A word pushed into an empty queue, held at the head for two
        // cycles or more with a push behind it, then popped
        last_pop_empty = 1'b0;
        if (pop) begin
            if (into_empty[expected_head] && pushed_past[expected_head] && head_stall >= 2)
                held_head_pops++;
            last_pop_empty = into_empty[expected_head];
            head_stall     = 0;
        end else if (before_ref_head_valid) begin
            head_stall++;
        end

        // The head as it stands after this edge, before a reset that may
        // fall in the next cycle
        last_head_valid = (ref_head_valid === 1'b1);
    endtask

    task automatic update_state();
        bit pop;

        if (!before_rst_n) begin
            outstanding   = 0;
            expected_head = 0;
            expected_tail = 0;
            issue_gap     = 3;
            output_valid  = 1'b0;
            since_push    = 4;
            return;
        end

        pop = before_ref_head_valid && before_head_ready;
        outstanding += int'(before_push_next) - int'(pop);
        if (before_push_next)
            pushes++;

        if (before_push_valid) begin
            expected[expected_tail] = before_push_data;
            expected_tail = (expected_tail + 1) % 1024;
        end

        if (pop) begin
            pops++;
            if (expected_head == expected_tail)
                fail("reference pops from an empty scoreboard");
            else if (before_ref_head_data !== expected[expected_head])
                fail($sformatf("reference head_data %h, pushed %h",
                               before_ref_head_data, expected[expected_head]));
            expected_head = (expected_head + 1) % 1024;
        end

        if (pop)
            issue_gap = 0;
        else if (issue_gap < 3)
            issue_gap++;

        output_valid = pop || (output_valid && !before_output_ready);
    endtask

    task automatic check_hold_rule();
        logic       read_bank;
        logic       write_bank;
        logic       conflict;
        logic [1:0] landed;
        logic [1:0] access;
        logic [1:0] writes;
        logic [1:0] reads;
        bit         taken_push;
        bit         taken_read;

        // An access is a clock pulse with the enable set before it
        access = bank_clock & before_enable;
        writes = access & before_write;
        reads  = access & before_read & ~before_write;
        landed = 2'b00;

        read_bank  = bank_of(before_read_pointer[8:0]);
        write_bank = bank_of(before_write_pointer[8:0]);
        taken_push = bypass && bypass_push;
        taken_read = bypass && bypass_read;
        conflict   = before_push_valid && !taken_push && before_read_now && !taken_read && read_bank == write_bank;

        if (before_held_valid)
            held_writes++;
        if (conflict)
            conflicts++;
        if (taken_push)
            bypass_taken++;

        // A read takes its bank's port, unless it is the bypassed word's
        for (int bank = 0; bank < BANKS; bank++)
            if (reads[bank] && !(before_read_now && !taken_read && bank == read_bank))
                fail($sformatf("unexpected read of row %h of bank %0d (read_now %b, bypassed word unread %b)",
                               before_address[bank], bank, before_read_now, model_unread));
        if (before_read_now && !taken_read) begin
            if (!reads[read_bank] || before_address[read_bank] !== row_of(before_read_pointer[8:0]))
                fail($sformatf("read of address %h not on bank %0d: clock %b, A_MEN %b, A_WEN %b, A_REN %b, A_ADDR %h",
                               before_read_pointer[8:0], read_bank, bank_clock[read_bank],
                               before_enable[read_bank], before_write[read_bank],
                               before_read[read_bank], before_address[read_bank]));
        end

        // No read returns a word whose write is still held
        if (before_read_now && before_held_valid && before_read_pointer[8:0] == before_held_address)
            fail($sformatf("read of address %h while its write is held", before_held_address));

        // A held write lands at the next edge
        if (before_held_valid) begin
            landed[before_held_bank] = 1'b1;
            if (!writes[before_held_bank]
                    || before_address[before_held_bank] !== row_of(before_held_address)
                    || before_data[before_held_bank] !== before_held_word)
                fail($sformatf("held write %h to address %h did not land on bank %0d: clock %b, A_MEN %b, A_WEN %b, A_ADDR %h, A_DIN %h",
                               before_held_word, before_held_address, before_held_bank,
                               bank_clock[before_held_bank], before_enable[before_held_bank],
                               before_write[before_held_bank], before_address[before_held_bank],
                               before_data[before_held_bank]));
        end

        // A held write is never overwritten
        if (before_held_valid && queue_held_valid !== 1'b0) begin
            if (queue_held_word !== before_held_word || queue_held_address !== before_held_address
                    || queue_held_bank !== before_held_bank)
                fail($sformatf("held write %h to address %h overwritten by %h to address %h",
                               before_held_word, before_held_address, queue_held_word, queue_held_address));
            else
                fail($sformatf("held write %h to address %h still held after its landing edge",
                               before_held_word, before_held_address));
        end

        // A write is held exactly when it meets a read of its bank. A
        // bypassed push writes no bank.
        if (before_push_valid && !taken_push) begin
            if (conflict) begin
                if (queue_held_valid !== 1'b1 || queue_held_word !== before_push_data
                        || queue_held_address !== before_write_pointer[8:0] || queue_held_bank !== write_bank)
                    fail($sformatf("write %h to address %h met a read of bank %0d and was not held: held_valid %b, held_word %h, held_address %h, held_bank %b",
                                   before_push_data, before_write_pointer[8:0], write_bank,
                                   queue_held_valid, queue_held_word, queue_held_address, queue_held_bank));
            end else if (landed[write_bank]) begin
                fail($sformatf("write to address %h meets the held write on bank %0d",
                               before_write_pointer[8:0], write_bank));
            end else begin
                landed[write_bank] = 1'b1;
                if (!writes[write_bank]
                        || before_address[write_bank] !== row_of(before_write_pointer[8:0])
                        || before_data[write_bank] !== before_push_data)
                    fail($sformatf("write %h to address %h not on bank %0d at its edge: clock %b, A_MEN %b, A_WEN %b, A_ADDR %h, A_DIN %h",
                                   before_push_data, before_write_pointer[8:0], write_bank,
                                   bank_clock[write_bank], before_enable[write_bank],
                                   before_write[write_bank], before_address[write_bank],
                                   before_data[write_bank]));
            end
        end
        if (queue_held_valid === 1'b1 && !conflict)
            fail($sformatf("write to address %h held with no read of its bank", queue_held_address));

        // No other write reaches a macro
        for (int bank = 0; bank < BANKS; bank++)
            if (writes[bank] && !landed[bank])
                fail($sformatf("unexpected write %h to row %h of bank %0d",
                               before_data[bank], before_address[bank], bank));
    endtask

    // ==================================================================
    // Summary
    // ==================================================================

    task automatic report();
        $display("%s (BANKS = %0d): %0d edges compared, %0d pushes, %0d pops, %0d held writes (%0d conflicts), %0d resets in traffic, %0d in a held write",
                 NAME, BANKS, compared_edges, pushes, pops, held_writes, conflicts,
                 traffic_resets, hold_resets);
        $display("%s: peak %0d shots kept, %0d words in the queue, %0d in the reference, %0d bursts from empty, %0d idle head_data differences",
                 NAME, peak_shots, peak_queue_words, peak_ref_words, bursts_from_empty, idle_differences);
        $display("%s: %0d directed cases up to edge %0d; pushes: %0d into empty, %0d behind a stored word, %0d while a write is held, %0d behind a lone word from empty, %0d at its pop, %0d right after it, %0d first after a reset",
                 NAME, directed_cases, directed_end, empty_pushes, stored_pushes, held_pushes, busy_pushes,
                 pop_pushes, refill_pushes, reset_pushes);
        $display("%s: resets with a lone word from empty %0d unread, %0d at the head; %0d pops after two or more held cycles with a push behind",
                 NAME, unread_resets, head_resets, held_head_pops);
        $display("%s: bypass rule in the directed cases: %0d pushes to bypass, refused for %0d stored, %0d busy, %0d held, %0d at a bypassed word's read; %0d bypassed in all",
                 NAME, bypass_cases, refused_stored, refused_busy, refused_held, read_pushes, bypass_taken);

        // The traffic must reach the cases that the hold rule is about
        if (!done)
            return;
        if (held_writes < HELD_MIN)
            fail($sformatf("only %0d held writes, at least %0d needed", held_writes, HELD_MIN));
        if (hold_resets < 1)
            fail("no core reset in the cycle of a held write");
        if (traffic_resets < 1)
            fail("no core reset in mid-traffic");
        if (peak_shots != USER_LIMIT)
            fail($sformatf("queue filled to %0d shots, not %0d", peak_shots, USER_LIMIT));
        if (INPUT_SIDE && bursts_from_empty < 1)
            fail("no back-to-back input from an empty queue");

        // The directed cases must have met the bypass rule's cases
        need(empty_pushes, 20, "pushes into an empty queue");
        need(stored_pushes, 5, "pushes with a word stored behind the head");
        need(busy_pushes, 10, "pushes while the only word was pushed into the empty queue");
        need(pop_pushes, 2, "pushes at the pop of a word pushed into the empty queue");
        need(refill_pushes, 2, "pushes into the queue emptied by that pop");
        need(reset_pushes, 2, "pushes in the first cycle after a reset");
        need(unread_resets, 2, "resets before a word pushed into the empty queue reached the head");
        need(head_resets, 2, "resets with that word at the head");
        need(held_head_pops, 5, "pops after two cycles at the head of a word pushed into the empty queue, with a push behind it");
        need(bypass_cases, 20, "pushes to be bypassed");
        need(refused_stored, 5, "bypass refused with a word stored");
        need(refused_busy, 5, "bypass refused with the bypass register busy");
        need(read_pushes, 1, "pushes at the read of a bypassed word");
        if (INPUT_SIDE) begin
            need(held_pushes, 1, "pushes while a write is held");
            need(refused_held, 1, "bypass refused with a write held");
        end
        if (bypass)
            need(bypass_taken, bypass_cases, "bypassed pushes, directed and random");
    endtask

    task automatic need(int count, int least, string what);
        if (count < least)
            fail($sformatf("%s: %0d, at least %0d needed", what, count, least));
    endtask

endmodule

// ======================================================================
// Bench
// ======================================================================

module dcu_queue_tb;

    localparam int DEFAULT_CYCLES = 60000;
    localparam int FAIL_LIMIT     = 8;

    real         period_ns;
    int unsigned seed;
    int          cycles;
    int          edge_count;
    logic        clk;
    logic        sample_before;
    logic        sample_after;
    logic        start;
    logic        input_done;
    logic        output_done;
    int          input_failures;
    int          output_failures;
    bit          bypass;

    dcu_queue_lane #(
        .BANKS (2)
    ) u_input_lane (
        .clk           (clk),
        .sample_before (sample_before),
        .sample_after  (sample_after),
        .start         (start),
        .seed          (seed),
        .cycles        (cycles),
        .edge_count    (edge_count),
        .bypass        (bypass),
        .done          (input_done),
        .failures      (input_failures)
    );

    dcu_queue_lane #(
        .BANKS (1)
    ) u_output_lane (
        .clk           (clk),
        .sample_before (sample_before),
        .sample_after  (sample_after),
        .start         (start),
        .seed          (seed),
        .cycles        (cycles),
        .edge_count    (edge_count),
        .bypass        (bypass),
        .done          (output_done),
        .failures      (output_failures)
    );

    // ==================================================================
    // Clock and sampling points
    // ==================================================================

    // Inputs change at the falling edge. Both sides are sampled an eighth
    // of a period before and after each rising edge, so that the gated
    // macro clocks have settled.
    initial begin
        period_ns = 8.333;
        seed      = 1;
        cycles    = DEFAULT_CYCLES;
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        bypass = $test$plusargs("bypass");

        clk           = 1'b0;
        sample_before = 1'b0;
        sample_after  = 1'b0;
        edge_count    = 0;
        start         = 1'b1;

        #(period_ns * 0.375);
        forever begin
            sample_before = 1'b1;
            #(period_ns * 0.125);
            sample_before = 1'b0;
            clk = 1'b1;
            edge_count++;
            #(period_ns * 0.125);
            sample_after = 1'b1;
            #(period_ns * 0.375);
            sample_after = 1'b0;
            clk = 1'b0;
            #(period_ns * 0.375);
        end
    end

    // ==================================================================
    // Run control
    // ==================================================================

    initial begin
        wait (start);
        $display("queue bench: seed %0d, %0d cycles after the directed cases, period %0.3f ns, bypass %s",
                 seed, cycles, period_ns, bypass ? "expected" : "not expected");

        forever begin
            @(posedge sample_after);
            if (input_failures >= FAIL_LIMIT && output_failures >= FAIL_LIMIT)
                break;
            if (input_done && output_done)
                break;
        end

        u_input_lane.report();
        u_output_lane.report();

        if (input_failures + output_failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("queue bench: %0d input queue and %0d output queue failures",
                   input_failures, output_failures);
        end
        $finish;
    end

    // Watchdog
    initial begin
        wait (start);
        #(period_ns * (cycles + 20000));
        $display("BENCH FAIL");
        $error("queue bench: watchdog at %0.0f ns", $realtime);
        $finish;
    end

endmodule
