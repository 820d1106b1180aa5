// ----------------------------------------------------------------------
// dcu_settle.sv    Settle table and settle time compare
// ----------------------------------------------------------------------

module dcu_settle (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               cfg_we,
    input  logic [11:0]        cfg_addr,
    input  logic [31:0]        cfg_wdata,
    output logic [31:0]        cfg_rdata,

    input  logic               jump_valid,
    input  logic signed [20:0] jump_x,
    input  logic signed [20:0] jump_y,

    input  logic               update_valid,
    input  logic signed [15:0] lag_x,
    input  logic signed [15:0] lag_y,
    input  logic [17:0]        bound_total_x,
    input  logic [17:0]        bound_total_y,

    output logic [11:0]        settle
);

    localparam logic [6:0] SETTLE_BLOCK = 7'h44;

    // ------------------------------------------------------------------
    // Settle table
    // ------------------------------------------------------------------

    logic        block_hit;
    logic [19:0] threshold [32];
    logic [11:0] settle_time [32];

    assign block_hit = (cfg_addr[11:5] == SETTLE_BLOCK);

    for (genvar entry = 0; entry < 32; entry++) begin : table_entry
        logic        write;
        logic        entry_clk;
        logic [19:0] height;
        logic [11:0] duration;

        assign write = cfg_we && block_hit && (cfg_addr[4:0] == 5'(entry));

        dcu_clock_gate u_gate (
            .clk         (clk),
            .enable      (write),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                height   <= '0;
                duration <= '0;
            end else begin
                height   <= cfg_wdata[19:0];
                duration <= cfg_wdata[31:20];
            end
        end

        assign threshold[entry]   = height;
        assign settle_time[entry] = duration;
    end

    // Register read
    always_comb begin
        cfg_rdata = '0;
        if (block_hit) begin
            cfg_rdata = {settle_time[cfg_addr[4:0]], threshold[cfg_addr[4:0]]};
        end
    end

    // ------------------------------------------------------------------
    // Jump length
    // ------------------------------------------------------------------

    logic        jump_clk;
    logic [20:0] length_x;
    logic [20:0] length_y;
    logic [19:0] jump_length;

    assign length_x = jump_x[20] ? 21'(-jump_x) : jump_x;
    assign length_y = jump_y[20] ? 21'(-jump_y) : jump_y;

    dcu_clock_gate u_jump_gate (
        .clk         (clk),
        .enable      (jump_valid),
        .test_enable (scan_en),
        .gated_clk   (jump_clk)
    );

    // A jump between two 20-bit positions is at most 2^20 - 1 long.
    always_ff @(posedge jump_clk) begin
        jump_length <= (length_x > length_y) ? length_x[19:0] : length_y[19:0];
    end

    // ------------------------------------------------------------------
    // Loop cycle 3: lag magnitude plus the low jump length
    // ------------------------------------------------------------------

    // The settle metric, jump length plus lag magnitude, is split at bit 16.
    // Loop cycle 3 adds the low 16 bits of the jump length to each axis
    // magnitude, and loop cycle 4 compares the high bits beside the 16-bit
    // compare, so no add of the full metric is left in the last cycle.
    logic [15:0] length_low;
    logic [16:0] metric_low [2];
    logic        magnitude_over [2];
    logic        metric_clk;
    logic [16:0] metric_sum_x;
    logic [16:0] metric_sum_y;
    logic        metric_over_x;
    logic        metric_over_y;

    assign length_low = jump_length[15:0];

    always_comb begin
        logic signed [15:0] lag [2];
        logic [17:0]        bound_total [2];
        logic [15:0]        lag_inverted;

        lag[0]         = lag_x;
        lag[1]         = lag_y;
        bound_total[0] = bound_total_x;
        bound_total[1] = bound_total_y;

        // |lag| is taken as its complement plus the sign bit.
        for (int axis = 0; axis < 2; axis++) begin
            lag_inverted         = lag[axis][15] ? ~lag[axis] : lag[axis];
            magnitude_over[axis] = (19'(lag_inverted) + 19'(bound_total[axis]) + 19'(lag[axis][15])) > 19'd65535;
            metric_low[axis]     = 17'(lag_inverted) + 17'(bound_total[axis]) + 17'(length_low) + 17'(lag[axis][15]);
        end
    end

    dcu_clock_gate u_metric_gate (
        .clk         (clk),
        .enable      (update_valid),
        .test_enable (scan_en),
        .gated_clk   (metric_clk)
    );

    always_ff @(posedge metric_clk) begin
        metric_sum_x  <= metric_low[0];
        metric_sum_y  <= metric_low[1];
        metric_over_x <= magnitude_over[0];
        metric_over_y <= magnitude_over[1];
    end

    // ------------------------------------------------------------------
    // Loop cycle 4: compare and lowest match
    // ------------------------------------------------------------------

    logic [16:0] metric_capped;
    logic [16:0] metric_x;
    logic [16:0] metric_y;
    logic [16:0] metric;
    logic [3:0]  length_high;
    logic [4:0]  length_carried;
    logic        level_hit  [6][32];
    logic [11:0] level_time [6][32];

    // A magnitude past 65,535 counts as 65,535.
    assign metric_capped  = 17'(length_low) + 17'h0FFFF;
    assign metric_x       = metric_over_x ? metric_capped : metric_sum_x;
    assign metric_y       = metric_over_y ? metric_capped : metric_sum_y;
    assign metric         = (metric_x > metric_y) ? metric_x : metric_y;
    assign length_high    = jump_length[19:16];
    assign length_carried = 5'(length_high) + 5'd1;

    // Lowest matching entry, by a tree of pairs
    always_comb begin
        for (int entry = 0; entry < 31; entry++) begin
            logic [4:0] threshold_high;
            logic       below;
            logic       equal;
            logic       below_carried;
            logic       equal_carried;
            logic       low_fits;

            threshold_high = 5'(threshold[entry][19:16]);
            below          = (5'(length_high) < threshold_high);
            equal          = (5'(length_high) == threshold_high);
            below_carried  = (length_carried < threshold_high);
            equal_carried  = (length_carried == threshold_high);
            low_fits       = (metric[15:0] <= threshold[entry][15:0]);

            if (metric[16]) begin
                level_hit[0][entry] = below_carried || (equal_carried && low_fits);
            end else begin
                level_hit[0][entry] = below || (equal && low_fits);
            end
            level_time[0][entry] = settle_time[entry];
        end
        level_hit[0][31]  = 1'b1;
        level_time[0][31] = settle_time[31];

        for (int level = 0; level < 5; level++) begin
            for (int node = 0; node < 32; node++) begin
                level_hit[level + 1][node]  = 1'b0;
                level_time[level + 1][node] = '0;
            end
            for (int node = 0; node < (16 >> level); node++) begin
                level_hit[level + 1][node]  = level_hit[level][2 * node] || level_hit[level][2 * node + 1];
                level_time[level + 1][node] = level_hit[level][2 * node] ? level_time[level][2 * node]
                                                                         : level_time[level][2 * node + 1];
            end
        end
    end

    assign settle = level_time[5][0];

endmodule
