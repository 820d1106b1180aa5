// ----------------------------------------------------------------------
// dcu_host_bridge.sv    Four-phase host access bridge, hclk to core_clk
// ----------------------------------------------------------------------

module dcu_host_bridge (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        core_reset_pin_n,
    input  logic        scan_en,

    input  logic        bridge_start,
    input  logic        bridge_cancel,
    input  logic        bridge_write,
    input  logic [11:0] bridge_addr,
    input  logic [31:0] bridge_wdata,
    output logic        bridge_idle,
    output logic        bridge_done,
    output logic [31:0] bridge_rdata,
    output logic        core_in_reset,

    output logic        host_start,
    output logic        host_write,
    output logic [11:0] host_addr,
    output logic [31:0] host_wdata,
    input  logic        host_done,
    input  logic [31:0] host_rdata
);

    logic        request;
    logic        acknowledge;
    logic        acknowledge_fabric;
    logic        request_core;
    logic        armed;
    logic        busy;
    logic        hold_clk;
    logic        read_clk;
    logic [31:0] read_data;
    logic        core_reset_fabric_n;
    logic        core_running;

    // ==================================================================
    // Fabric side
    // ==================================================================

    // held request
    // No reset, so that a fabric reset never changes what the core may still read.
    dcu_clock_gate u_hold_gate (
        .clk         (hclk),
        .enable      (bridge_start),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        host_write <= bridge_write;
        host_addr  <= bridge_addr;
        host_wdata <= bridge_wdata;
    end

    // request and acknowledge
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            request <= 1'b0;
        end else if (bridge_start) begin
            request <= 1'b1;
        end else if (acknowledge_fabric | bridge_cancel) begin
            request <= 1'b0;
        end
    end

    // The acknowledge resets high, so that after a fabric reset no request
    // starts before the synchronizer has sampled the real acknowledge.
    dcu_sync #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk      (hclk),
        .rst_n    (hresetn),
        .async_in (acknowledge),
        .sync_out (acknowledge_fabric)
    );

    assign bridge_idle  = !request & !acknowledge_fabric;
    assign bridge_done  = request & acknowledge_fabric;
    assign bridge_rdata = read_data;

    // core reset seen on hclk
    // The pin only resets the first pair, and the second pair samples it as data,
    // so the release takes four hclk edges and reaches the core side after it has
    // seen the request low. The second pair has no reset, so that it follows the
    // core reset through a fabric reset, and the test bypass stays off because
    // the output is not used as a reset.
    dcu_reset_sync u_core_reset_fabric (
        .clk         (hclk),
        .async_rst_n (core_reset_pin_n),
        .test_mode   (1'b0),
        .sync_rst_n  (core_reset_fabric_n)
    );

    dcu_sync #(
        .RESET_VALUE (1'b0)
    ) u_core_reset_sync (
        .clk      (hclk),
        .rst_n    (1'b1),
        .async_in (core_reset_fabric_n),
        .sync_out (core_running)
    );

    assign core_in_reset = !core_running;

    // ==================================================================
    // Core side
    // ==================================================================

    // A request still high from before a core reset reads as high here until
    // it has been seen low, so it is never performed.
    dcu_sync #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (request),
        .sync_out (request_core)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            armed       <= 1'b0;
            busy        <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (!request_core) begin
                armed <= 1'b1;
            end
            if (host_start) begin
                busy <= 1'b1;
            end else if (host_done) begin
                busy <= 1'b0;
            end
            if (host_done) begin
                acknowledge <= 1'b1;
            end else if (!request_core) begin
                acknowledge <= 1'b0;
            end
        end
    end

    assign host_start = request_core & armed & !busy & !acknowledge;

    // read data, no reset
    dcu_clock_gate u_read_gate (
        .clk         (core_clk),
        .enable      (host_done),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= host_rdata;
    end

endmodule
