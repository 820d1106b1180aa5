// ----------------------------------------------------------------------
// dcu_regfile.sv    Host access decode, config bus, CTRL and status
// ----------------------------------------------------------------------

module dcu_regfile (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        host_start,
    input  logic        host_write,
    input  logic [11:0] host_addr,
    input  logic [31:0] host_wdata,
    output logic        host_done,
    output logic [31:0] host_rdata,

    output logic        cfg_we,
    output logic [11:0] cfg_addr,
    output logic [31:0] cfg_wdata,
    input  logic [31:0] cfg_rdata,

    output logic        bank_req,
    output logic        bank_we,
    output logic [10:0] bank_addr,
    output logic [31:0] bank_wdata,
    input  logic        bank_done,
    input  logic [31:0] bank_rdata,

    output logic        ctrl_run,
    output logic        ctrl_map_sel,
    output logic [2:0]  ctrl_shift,
    input  logic        status_active_map,
    input  logic        status_idle,
    input  logic        underrun_pulse
);

    localparam logic [11:0] ADDR_CTRL     = 12'h800;
    localparam logic [11:0] ADDR_STATUS   = 12'h801;
    localparam logic [11:0] ADDR_UNDERRUN = 12'h802;

    logic        access_clk;
    logic        access_write;
    logic        host_grid;
    logic        config_cycle;

    logic        control_write;
    logic        control_clk;

    logic        underrun_write;
    logic        underrun_enable;
    logic        underrun_clk;
    logic [15:0] underrun_count;
    logic [15:0] underrun_next;

    logic        map_pending;
    logic [31:0] local_rdata;

    // access registers
    // The host address and data are held by the bridge while the request is
    // up, so they are taken here in the start cycle.
    dcu_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (host_start),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_addr     <= '0;
            cfg_wdata    <= '0;
            access_write <= 1'b0;
        end else begin
            cfg_addr     <= host_addr;
            cfg_wdata    <= host_wdata;
            access_write <= host_write;
        end
    end

    assign bank_addr  = cfg_addr[10:0];
    assign bank_wdata = cfg_wdata;
    assign bank_we    = access_write;

    // access sequence
    assign host_grid = !host_addr[11];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_we       <= 1'b0;
            config_cycle <= 1'b0;
            bank_req     <= 1'b0;
        end else begin
            cfg_we       <= host_start & host_write & !host_grid;
            config_cycle <= host_start & !host_grid;
            if (host_start & host_grid) begin
                bank_req <= 1'b1;
            end else if (bank_done) begin
                bank_req <= 1'b0;
            end
        end
    end

    assign host_done  = config_cycle | (bank_req & bank_done);
    assign host_rdata = bank_req ? bank_rdata : (cfg_rdata | local_rdata);

    // CTRL
    assign control_write = cfg_we & (cfg_addr == ADDR_CTRL);

    dcu_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_write),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_run     <= 1'b0;
            ctrl_map_sel <= 1'b0;
            ctrl_shift   <= 3'd0;
        end else begin
            ctrl_run     <= cfg_wdata[0];
            ctrl_map_sel <= cfg_wdata[1];
            ctrl_shift   <= cfg_wdata[6:4];
        end
    end

    // UNDERRUN
    // A write clears the count, and an underrun in the same cycle counts after the clear.
    assign underrun_write  = cfg_we & (cfg_addr == ADDR_UNDERRUN);
    assign underrun_enable = underrun_write | (underrun_pulse & (underrun_count != 16'hFFFF));
    assign underrun_next   = underrun_write ? {15'd0, underrun_pulse} : underrun_count + 16'd1;

    dcu_clock_gate u_underrun_gate (
        .clk         (clk),
        .enable      (underrun_enable),
        .test_enable (scan_en),
        .gated_clk   (underrun_clk)
    );

    always_ff @(posedge underrun_clk or negedge rst_n) begin
        if (!rst_n) begin
            underrun_count <= 16'd0;
        end else begin
            underrun_count <= underrun_next;
        end
    end

    // local read data
    assign map_pending = ctrl_map_sel ^ status_active_map;

    always_comb begin
        case (cfg_addr)
            ADDR_CTRL:     local_rdata = {25'd0, ctrl_shift, 2'd0, ctrl_map_sel, ctrl_run};
            ADDR_STATUS:   local_rdata = {29'd0, status_idle, map_pending, status_active_map};
            ADDR_UNDERRUN: local_rdata = {16'd0, underrun_count};
            default:       local_rdata = 32'd0;
        endcase
    end

endmodule
