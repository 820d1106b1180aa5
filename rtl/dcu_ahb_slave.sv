// ----------------------------------------------------------------------
// dcu_ahb_slave.sv    AHB-Lite slave, address decode and HOST
// ----------------------------------------------------------------------

module dcu_ahb_slave #(
    parameter int LAG_SECTIONS = 2
) (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        scan_en,

    input  logic        ahb_hsel,
    input  logic [13:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    output logic        bridge_start,
    output logic        bridge_cancel,
    output logic        bridge_write,
    output logic [11:0] bridge_addr,
    output logic [31:0] bridge_wdata,
    input  logic        bridge_idle,
    input  logic        bridge_done,
    input  logic [31:0] bridge_rdata,
    input  logic        core_in_reset
);

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_ERROR,
        STATE_START,
        STATE_WAIT
    } state_t;

    state_t      state;
    state_t      state_next;
    logic        ready_next;
    logic        response_next;

    logic        transfer;
    logic [11:0] word;
    logic        shape_ok;
    logic [2:0]  section_limit;
    logic        grid_hit;
    logic        control_hit;
    logic        status_hit;
    logic        host_hit;
    logic        coef_hit;
    logic        settle_hit;
    logic        gain_hit;
    logic        decay_hit;
    logic        core_hit;
    logic        map_ok;
    logic        reject;
    logic        core_begin;
    logic        host_read;
    logic        host_write;

    logic        host_write_pending;
    logic        reset_seen;
    logic        reset_seen_next;
    logic [31:0] host_value;

    logic        address_clk;
    logic        read_load;
    logic [31:0] read_value;
    logic        read_clk;

    logic        unused_inputs;

    assign unused_inputs = ^{ahb_hburst, ahb_hprot, ahb_htrans[0]};

    // address phase decode
    assign transfer      = ahb_hsel & ahb_hready & ahb_htrans[1] & (state == STATE_IDLE);
    assign word          = ahb_haddr[13:2];
    assign shape_ok      = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
    assign section_limit = 3'(LAG_SECTIONS);

    assign grid_hit    = !word[11];
    assign control_hit = (word == 12'h800) | (word == 12'h802);
    assign status_hit  = (word == 12'h801);
    assign host_hit    = (word == 12'h804);
    assign coef_hit    = (word[11:5] == 7'h42) & (word[3:0] <= 4'd9);
    assign settle_hit  = (word[11:5] == 7'h44);
    assign gain_hit    = (word[11:3] == 9'h118) & ({1'b0, word[1:0]} < section_limit);
    assign decay_hit   = (word[11:8] == 4'h9) & ({1'b0, word[6:5]} < section_limit);

    assign core_hit = grid_hit | control_hit | status_hit | coef_hit | settle_hit | gain_hit | decay_hit;
    assign map_ok   = shape_ok & (core_hit | host_hit) & !(ahb_hwrite & status_hit);

    assign reject     = transfer & (!map_ok | (core_hit & core_in_reset));
    assign core_begin = transfer & map_ok & core_hit & !core_in_reset;
    assign host_read  = transfer & map_ok & host_hit & !ahb_hwrite;
    assign host_write = transfer & map_ok & host_hit & ahb_hwrite;

    // response sequence
    always_comb begin
        state_next    = state;
        ready_next    = ahb_hreadyout;
        response_next = ahb_hresp;
        bridge_start  = 1'b0;
        bridge_cancel = 1'b0;
        case (state)
            STATE_IDLE: begin
                ready_next    = 1'b1;
                response_next = 1'b0;
                if (reject) begin
                    state_next    = STATE_ERROR;
                    ready_next    = 1'b0;
                    response_next = 1'b1;
                end else if (core_begin) begin
                    state_next = STATE_START;
                    ready_next = 1'b0;
                end
            end
            STATE_ERROR: begin
                state_next    = STATE_IDLE;
                ready_next    = 1'b1;
                response_next = 1'b1;
            end
            STATE_START: begin
                if (core_in_reset) begin
                    state_next    = STATE_ERROR;
                    response_next = 1'b1;
                end else if (bridge_idle) begin
                    state_next   = STATE_WAIT;
                    bridge_start = 1'b1;
                end
            end
            STATE_WAIT: begin
                if (bridge_done) begin
                    state_next = STATE_IDLE;
                    ready_next = 1'b1;
                end else if (core_in_reset) begin
                    state_next    = STATE_ERROR;
                    response_next = 1'b1;
                    bridge_cancel = 1'b1;
                end
            end
            default: begin
                state_next = STATE_IDLE;
            end
        endcase
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state         <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end else begin
            state         <= state_next;
            ahb_hreadyout <= ready_next;
            ahb_hresp     <= response_next;
        end
    end

    // captured core transfer
    dcu_clock_gate u_address_gate (
        .clk         (hclk),
        .enable      (core_begin),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge hresetn) begin
        if (!hresetn) begin
            bridge_addr  <= '0;
            bridge_write <= 1'b0;
        end else begin
            bridge_addr  <= word;
            bridge_write <= ahb_hwrite;
        end
    end

    // The master holds HWDATA through the wait states, so the bridge takes it when the request starts.
    assign bridge_wdata = ahb_hwdata;

    // HOST register
    assign reset_seen_next = core_in_reset | (reset_seen & !(host_write_pending & ahb_hwdata[0]));
    assign host_value      = {30'd0, core_in_reset, reset_seen_next};

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            reset_seen         <= 1'b0;
            host_write_pending <= 1'b0;
        end else begin
            reset_seen         <= reset_seen_next;
            host_write_pending <= host_write;
        end
    end

    // read data
    assign read_load  = host_read | ((state == STATE_WAIT) & bridge_done & !bridge_write);
    assign read_value = (state == STATE_WAIT) ? bridge_rdata : host_value;

    dcu_clock_gate u_read_gate (
        .clk         (hclk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge hresetn) begin
        if (!hresetn) begin
            ahb_hrdata <= '0;
        end else begin
            ahb_hrdata <= read_value;
        end
    end

endmodule
