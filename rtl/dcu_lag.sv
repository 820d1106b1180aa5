// ----------------------------------------------------------------------
// dcu_lag.sv    Output position, lag prediction and settle time
// ----------------------------------------------------------------------

module dcu_lag #(
    parameter int LAG_SECTIONS = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        in_valid,
    input  logic [63:0] in_shot,
    input  logic        in_field_start,
    input  logic [19:0] in_dx,
    input  logic [19:0] in_dy,
    input  logic [15:0] in_rx,
    input  logic [15:0] in_ry,
    input  logic        waiting_lt3,
    input  logic [2:0]  ctrl_shift,

    input  logic        cfg_we,
    input  logic [11:0] cfg_addr,
    input  logic [31:0] cfg_wdata,

    output logic        loop_entry,
    output logic        out_valid,
    output logic [63:0] out_word,
    output logic        underrun,
    output logic [31:0] cfg_rdata
);

    // ------------------------------------------------------------------
    // Valid pipeline and entry gap
    // ------------------------------------------------------------------

    logic [6:1] stage_valid;
    logic [2:0] entry_gap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[5:1], in_valid};
        end
    end

    // Cycles since the previous loop entry, saturating at 7. It starts
    // saturated because the first shot after reset has no previous entry.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_gap <= 3'd7;
        end else if (stage_valid[2]) begin
            entry_gap <= 3'd1;
        end else if (entry_gap != 3'd7) begin
            entry_gap <= entry_gap + 3'd1;
        end
    end

    assign loop_entry = stage_valid[2];
    assign out_valid  = stage_valid[6];

    // ------------------------------------------------------------------
    // Correction sum and jump, cycle c
    // ------------------------------------------------------------------

    logic signed [19:0] shot_x;
    logic signed [19:0] shot_y;
    logic signed [21:0] sum_x;
    logic signed [21:0] sum_y;
    logic signed [19:0] position_x;
    logic signed [19:0] position_y;
    logic signed [19:0] last_x;
    logic signed [19:0] last_y;
    logic signed [20:0] previous_x;
    logic signed [20:0] previous_y;
    logic signed [20:0] jump_x;
    logic signed [20:0] jump_y;

    // FIRST is covered by the field-start input, the top bits are reserved.
    logic unused_shot;

    assign unused_shot = ^{in_shot[63:54], in_shot[52]};

    assign shot_x = in_shot[19:0];
    assign shot_y = in_shot[39:20];
    assign sum_x  = 22'(shot_x) + 22'($signed(in_dx)) + 22'($signed(in_rx));
    assign sum_y  = 22'(shot_y) + 22'($signed(in_dy)) + 22'($signed(in_ry));

    always_comb begin
        position_x = saturate_position(sum_x);
        position_y = saturate_position(sum_y);
        if (in_shot[53]) begin
            position_x = shot_x;
            position_y = shot_y;
        end
    end

    // The position register still holds the previous shot here.
    assign previous_x = in_field_start ? 21'sd0 : 21'(last_x);
    assign previous_y = in_field_start ? 21'sd0 : 21'(last_y);

    // Every jump candidate is formed beside the correction sum and picked
    // by its saturation, which keeps a second carry chain off the path.
    always_comb begin
        jump_x = 21'(shot_x) + 21'($signed(in_dx)) + 21'($signed(in_rx)) - previous_x;
        if (sum_x > 22'sh07FFFF) begin
            jump_x = 21'sh07FFFF - previous_x;
        end else if (sum_x < -22'sh080000) begin
            jump_x = -21'sh080000 - previous_x;
        end
        if (in_shot[53]) begin
            jump_x = 21'(shot_x) - previous_x;
        end
    end

    always_comb begin
        jump_y = 21'(shot_y) + 21'($signed(in_dy)) + 21'($signed(in_ry)) - previous_y;
        if (sum_y > 22'sh07FFFF) begin
            jump_y = 21'sh07FFFF - previous_y;
        end else if (sum_y < -22'sh080000) begin
            jump_y = -21'sh080000 - previous_y;
        end
        if (in_shot[53]) begin
            jump_y = 21'(shot_y) - previous_y;
        end
    end

    logic               position_clk;
    logic               jump_clk;
    logic signed [20:0] jump_register_x;
    logic signed [20:0] jump_register_y;
    logic [11:0]        jump_dwell;
    logic               jump_field_start;

    dcu_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    dcu_clock_gate u_jump_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (jump_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_x <= '0;
            last_y <= '0;
        end else begin
            last_x <= position_x;
            last_y <= position_y;
        end
    end

    always_ff @(posedge jump_clk) begin
        jump_register_x  <= jump_x;
        jump_register_y  <= jump_y;
        jump_dwell       <= in_shot[51:40];
        jump_field_start <= in_field_start;
    end

    // ------------------------------------------------------------------
    // Loop cycle 1: underrun and decay index
    // ------------------------------------------------------------------

    logic        underrun_shot;
    logic [12:0] elapsed;
    logic [12:0] elapsed_scaled;
    logic [4:0]  decay_index;

    assign underrun_shot = stage_valid[2] && !jump_field_start && (entry_gap > 3'd4) && waiting_lt3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underrun <= 1'b0;
        end else begin
            underrun <= underrun_shot;
        end
    end

    // The output word still holds the previous shot's dwell and settle.
    assign elapsed        = {1'b0, out_word[51:40]} + {1'b0, out_word[63:52]};
    assign elapsed_scaled = elapsed >> ctrl_shift;
    assign decay_index    = (elapsed_scaled[12:5] != 8'd0) ? 5'd31 : elapsed_scaled[4:0];

    // ------------------------------------------------------------------
    // Sections
    // ------------------------------------------------------------------

    logic signed [15:0] state_next [2][LAG_SECTIONS];
    logic [15:0]        bound_next [2][LAG_SECTIONS];
    logic [31:0]        section_rdata [2][LAG_SECTIONS];

    for (genvar s = 0; s < LAG_SECTIONS; s++) begin : lag_section
        dcu_lag_section #(
            .AXIS    (0),
            .SECTION (s)
        ) u_section_x (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .cfg_we         (cfg_we),
            .cfg_addr       (cfg_addr),
            .cfg_wdata      (cfg_wdata),
            .cfg_rdata      (section_rdata[0][s]),
            .jump_valid     (stage_valid[1]),
            .jump           (jump_register_x),
            .entry_valid    (stage_valid[2]),
            .field_start    (jump_field_start),
            .underrun       (underrun_shot),
            .decay_index    (decay_index),
            .multiply_valid (stage_valid[3]),
            .update_valid   (stage_valid[4]),
            .state_next     (state_next[0][s]),
            .bound_next     (bound_next[0][s])
        );

        dcu_lag_section #(
            .AXIS    (1),
            .SECTION (s)
        ) u_section_y (
            .clk            (clk),
            .rst_n          (rst_n),
            .scan_en        (scan_en),
            .cfg_we         (cfg_we),
            .cfg_addr       (cfg_addr),
            .cfg_wdata      (cfg_wdata),
            .cfg_rdata      (section_rdata[1][s]),
            .jump_valid     (stage_valid[1]),
            .jump           (jump_register_y),
            .entry_valid    (stage_valid[2]),
            .field_start    (jump_field_start),
            .underrun       (underrun_shot),
            .decay_index    (decay_index),
            .multiply_valid (stage_valid[3]),
            .update_valid   (stage_valid[4]),
            .state_next     (state_next[1][s]),
            .bound_next     (bound_next[1][s])
        );
    end

    // ------------------------------------------------------------------
    // Loop cycle 3: axis lag and bound
    // ------------------------------------------------------------------

    logic signed [17:0] state_total [2];
    logic [17:0]        bound_total [2];
    logic signed [15:0] lag [2];

    always_comb begin
        for (int axis = 0; axis < 2; axis++) begin
            state_total[axis] = '0;
            bound_total[axis] = '0;
            for (int s = 0; s < LAG_SECTIONS; s++) begin
                state_total[axis] = state_total[axis] + 18'(state_next[axis][s]);
                bound_total[axis] = bound_total[axis] + 18'(bound_next[axis][s]);
            end
            lag[axis] = saturate_lag(state_total[axis]);
        end
    end

    // ------------------------------------------------------------------
    // Settle time and output word
    // ------------------------------------------------------------------

    logic [11:0] settle;
    logic [31:0] settle_rdata;
    logic        output_clk;

    dcu_settle u_settle (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .cfg_we        (cfg_we),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (settle_rdata),
        .jump_valid    (stage_valid[1]),
        .jump_x        (jump_register_x),
        .jump_y        (jump_register_y),
        .update_valid  (stage_valid[4]),
        .lag_x         (lag[0]),
        .lag_y         (lag[1]),
        .bound_total_x (bound_total[0]),
        .bound_total_y (bound_total[1]),
        .settle        (settle)
    );

    // Position and dwell are loaded in loop cycle 1 and the settle time in
    // loop cycle 4, so the word is whole only while out_valid is high. The
    // next shot's loop cycle 1 still reads this dwell and settle for its
    // decay index, which is why both parts are reset.
    logic        shot_clk;
    logic [51:0] output_shot;
    logic [11:0] output_settle;

    dcu_clock_gate u_shot_gate (
        .clk         (clk),
        .enable      (stage_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (shot_clk)
    );

    always_ff @(posedge shot_clk or negedge rst_n) begin
        if (!rst_n) begin
            output_shot <= '0;
        end else begin
            output_shot <= {jump_dwell, last_y, last_x};
        end
    end

    dcu_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (stage_valid[5]),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            output_settle <= '0;
        end else begin
            output_settle <= settle;
        end
    end

    assign out_word = {output_settle, output_shot};

    // ------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------

    always_comb begin
        cfg_rdata = settle_rdata;
        for (int s = 0; s < LAG_SECTIONS; s++) begin
            cfg_rdata = cfg_rdata | section_rdata[0][s] | section_rdata[1][s];
        end
    end

    // ------------------------------------------------------------------
    // Saturation
    // ------------------------------------------------------------------

    function automatic logic signed [19:0] saturate_position(input logic signed [21:0] value);
        logic signed [19:0] result;
        result = value[19:0];
        if (value[21:19] != {3{value[21]}}) begin
            result = value[21] ? 20'sh80000 : 20'sh7FFFF;
        end
        return result;
    endfunction

    function automatic logic signed [15:0] saturate_lag(input logic signed [17:0] value);
        logic signed [15:0] result;
        result = value[15:0];
        if (value[17:15] != {3{value[17]}}) begin
            result = value[17] ? 16'sh8000 : 16'sh7FFF;
        end
        return result;
    endfunction

endmodule
