// ----------------------------------------------------------------------
// dcu_lag_section.sv    First-order lag section of one axis
// ----------------------------------------------------------------------

module dcu_lag_section #(
    parameter int AXIS    = 0,
    parameter int SECTION = 0
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               cfg_we,
    input  logic [11:0]        cfg_addr,
    input  logic [31:0]        cfg_wdata,
    output logic [31:0]        cfg_rdata,

    input  logic               jump_valid,
    input  logic signed [20:0] jump,

    input  logic               entry_valid,
    input  logic               field_start,
    input  logic               underrun,
    input  logic [4:0]         decay_index,

    input  logic               multiply_valid,
    input  logic               update_valid,

    output logic signed [15:0] state_next,
    output logic [15:0]        bound_next
);

    localparam int          INDEX         = 4 * AXIS + SECTION;
    localparam logic [11:0] GAIN_ADDRESS  = 12'h8C0 + 12'(INDEX);
    localparam logic [6:0]  DECAY_BLOCK   = 7'h48 + 7'(INDEX);

    // ------------------------------------------------------------------
    // Gain and decay table
    // ------------------------------------------------------------------

    logic               gain_write;
    logic               gain_clk;
    logic signed [15:0] gain;
    logic               decay_block_hit;
    logic [15:0]        decay_table [32];

    assign gain_write      = cfg_we && (cfg_addr == GAIN_ADDRESS);
    assign decay_block_hit = (cfg_addr[11:5] == DECAY_BLOCK);

    dcu_clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (gain_write),
        .test_enable (scan_en),
        .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain <= '0;
        end else begin
            gain <= cfg_wdata[15:0];
        end
    end

    for (genvar entry = 0; entry < 32; entry++) begin : decay_entry
        logic        write;
        logic        factor_clk;
        logic [15:0] factor;

        assign write = cfg_we && decay_block_hit && (cfg_addr[4:0] == 5'(entry));

        dcu_clock_gate u_gate (
            .clk         (clk),
            .enable      (write),
            .test_enable (scan_en),
            .gated_clk   (factor_clk)
        );

        always_ff @(posedge factor_clk or negedge rst_n) begin
            if (!rst_n) begin
                factor <= '0;
            end else begin
                factor <= cfg_wdata[15:0];
            end
        end

        assign decay_table[entry] = factor;
    end

    // The upper write bits have no register here.
    logic unused_wdata;

    assign unused_wdata = ^cfg_wdata[31:16];

    // Register read
    always_comb begin
        cfg_rdata = '0;
        if (cfg_addr == GAIN_ADDRESS) begin
            cfg_rdata = {{16{gain[15]}}, gain};
        end
        if (decay_block_hit) begin
            cfg_rdata = {16'd0, decay_table[cfg_addr[4:0]]};
        end
    end

    // ------------------------------------------------------------------
    // Gained jump, before the loop
    // ------------------------------------------------------------------

    logic               jump_clk;
    logic signed [35:0] gain_product;
    logic signed [20:0] gain_scaled;

    assign gain_product = jump * gain;

    dcu_clock_gate u_jump_gate (
        .clk         (clk),
        .enable      (jump_valid),
        .test_enable (scan_en),
        .gated_clk   (jump_clk)
    );

    always_ff @(posedge jump_clk) begin
        gain_scaled <= 21'(gain_product >>> 15);
    end

    // ------------------------------------------------------------------
    // Loop cycle 1: decay read, bound input, gain saturation
    // ------------------------------------------------------------------

    logic               entry_clk;
    logic signed [15:0] state;
    logic [15:0]        bound;
    logic [15:0]        state_magnitude;
    logic [16:0]        bound_raised;
    logic [15:0]        bound_selected;
    logic signed [15:0] gained_jump;
    logic [15:0]        decay_factor;
    logic [15:0]        bound_input;

    assign state_magnitude = state[15] ? 16'(-state) : state;
    assign bound_raised    = {1'b0, bound} + {1'b0, state_magnitude};

    always_comb begin
        bound_selected = bound;
        if (field_start) begin
            bound_selected = '0;
        end else if (underrun) begin
            bound_selected = bound_raised[16] ? 16'hFFFF : bound_raised[15:0];
        end
    end

    dcu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_valid),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        gained_jump  <= saturate_gain(gain_scaled);
        decay_factor <= decay_table[decay_index];
        bound_input  <= bound_selected;
    end

    // ------------------------------------------------------------------
    // Loop cycle 2: decay multiplies
    // ------------------------------------------------------------------

    logic               multiply_clk;
    logic signed [31:0] state_product;
    logic [31:0]        bound_product;
    logic signed [16:0] state_decayed;
    logic [16:0]        bound_decayed;

    assign state_product = state * $signed({1'b0, decay_factor});
    assign bound_product = bound_input * decay_factor;

    dcu_clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (multiply_valid),
        .test_enable (scan_en),
        .gated_clk   (multiply_clk)
    );

    always_ff @(posedge multiply_clk) begin
        state_decayed <= 17'(state_product >>> 15);
        bound_decayed <= 17'(bound_product >> 15);
    end

    // ------------------------------------------------------------------
    // Loop cycle 3: state and bound update
    // ------------------------------------------------------------------

    logic               state_clk;
    logic               state_load;
    logic               bound_clk;
    logic signed [17:0] state_sum;

    assign state_sum  = 18'(state_decayed) + 18'(gained_jump);
    assign state_next = saturate_state(state_sum);
    assign bound_next = bound_decayed[16] ? 16'hFFFF : bound_decayed[15:0];

    // A field start clears the state in loop cycle 1, so the multiply sees 0.
    assign state_load = (entry_valid && field_start) || update_valid;

    dcu_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (state_load),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    dcu_clock_gate u_bound_gate (
        .clk         (clk),
        .enable      (update_valid),
        .test_enable (scan_en),
        .gated_clk   (bound_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= '0;
        end else if (update_valid) begin
            state <= state_next;
        end else begin
            state <= '0;
        end
    end

    always_ff @(posedge bound_clk or negedge rst_n) begin
        if (!rst_n) begin
            bound <= '0;
        end else begin
            bound <= bound_next;
        end
    end

    // ------------------------------------------------------------------
    // Saturation
    // ------------------------------------------------------------------

    function automatic logic signed [15:0] saturate_gain(input logic signed [20:0] value);
        logic signed [15:0] result;
        result = value[15:0];
        if (value[20:15] != {6{value[20]}}) begin
            result = value[20] ? 16'sh8000 : 16'sh7FFF;
        end
        return result;
    endfunction

    function automatic logic signed [15:0] saturate_state(input logic signed [17:0] value);
        logic signed [15:0] result;
        result = value[15:0];
        if (value[17:15] != {3{value[17]}}) begin
            result = value[17] ? 16'sh8000 : 16'sh7FFF;
        end
        return result;
    endfunction

endmodule
