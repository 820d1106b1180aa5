// ----------------------------------------------------------------------
// echinus_dcu.sv    Echinus deflection correction unit, top level
// ----------------------------------------------------------------------

module echinus_dcu #(
    parameter int LAG_SECTIONS = 2
) (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        shot_in_valid,
    output logic        shot_in_ready,
    input  logic [63:0] shot_in_data,

    output logic        shot_out_valid,
    input  logic        shot_out_ready,
    output logic [63:0] shot_out_data,

    input  logic        hclk,
    input  logic        hresetn,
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

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Shots held on the input side (input register, input queue and its
    // head) and shots issued but not yet taken at the output.
    localparam logic [9:0] INPUT_LIMIT  = 10'd512;
    localparam logic [9:0] OUTPUT_LIMIT = 10'd512;

    // ------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------

    logic rst_n;

    dcu_reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .async_rst_n (core_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (rst_n)
    );

    // ------------------------------------------------------------------
    // Register file and host port
    // ------------------------------------------------------------------

    logic        cfg_we;
    logic [11:0] cfg_addr;
    logic [31:0] cfg_wdata;
    logic [31:0] cfg_rdata;
    logic [31:0] distortion_cfg_rdata;
    logic [31:0] lag_cfg_rdata;

    logic        bank_req;
    logic        bank_we;
    logic [10:0] bank_addr;
    logic [31:0] bank_wdata;
    logic        bank_done;
    logic [31:0] bank_rdata;

    logic        ctrl_run;
    logic        ctrl_map_sel;
    logic [2:0]  ctrl_shift;
    logic        active_map;
    logic        status_idle;
    logic        underrun;

    logic        bridge_start;
    logic        bridge_cancel;
    logic        bridge_write;
    logic [11:0] bridge_addr;
    logic [31:0] bridge_wdata;
    logic        bridge_idle;
    logic        bridge_done;
    logic [31:0] bridge_rdata;
    logic        core_in_reset;

    logic        host_start;
    logic        host_write;
    logic [11:0] host_addr;
    logic [31:0] host_wdata;
    logic        host_done;
    logic [31:0] host_rdata;

    assign cfg_rdata = distortion_cfg_rdata | lag_cfg_rdata;

    dcu_ahb_slave #(
        .LAG_SECTIONS (LAG_SECTIONS)
    ) u_ahb_slave (
        .hclk          (hclk),
        .hresetn       (hresetn),
        .scan_en       (scan_en),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .bridge_start  (bridge_start),
        .bridge_cancel (bridge_cancel),
        .bridge_write  (bridge_write),
        .bridge_addr   (bridge_addr),
        .bridge_wdata  (bridge_wdata),
        .bridge_idle   (bridge_idle),
        .bridge_done   (bridge_done),
        .bridge_rdata  (bridge_rdata),
        .core_in_reset (core_in_reset)
    );

    dcu_host_bridge u_host_bridge (
        .hclk             (hclk),
        .hresetn          (hresetn),
        .core_clk         (core_clk),
        .core_rst_n       (rst_n),
        .core_reset_pin_n (core_rst_n),
        .scan_en          (scan_en),
        .bridge_start     (bridge_start),
        .bridge_cancel    (bridge_cancel),
        .bridge_write     (bridge_write),
        .bridge_addr      (bridge_addr),
        .bridge_wdata     (bridge_wdata),
        .bridge_idle      (bridge_idle),
        .bridge_done      (bridge_done),
        .bridge_rdata     (bridge_rdata),
        .core_in_reset    (core_in_reset),
        .host_start       (host_start),
        .host_write       (host_write),
        .host_addr        (host_addr),
        .host_wdata       (host_wdata),
        .host_done        (host_done),
        .host_rdata       (host_rdata)
    );

    dcu_regfile u_regfile (
        .clk               (core_clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .host_start        (host_start),
        .host_write        (host_write),
        .host_addr         (host_addr),
        .host_wdata        (host_wdata),
        .host_done         (host_done),
        .host_rdata        (host_rdata),
        .cfg_we            (cfg_we),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rdata         (cfg_rdata),
        .bank_req          (bank_req),
        .bank_we           (bank_we),
        .bank_addr         (bank_addr),
        .bank_wdata        (bank_wdata),
        .bank_done         (bank_done),
        .bank_rdata        (bank_rdata),
        .ctrl_run          (ctrl_run),
        .ctrl_map_sel      (ctrl_map_sel),
        .ctrl_shift        (ctrl_shift),
        .status_active_map (active_map),
        .status_idle       (status_idle),
        .underrun_pulse    (underrun)
    );

    // ------------------------------------------------------------------
    // Handshakes
    // ------------------------------------------------------------------

    logic accept;
    logic issue;
    logic taken;
    logic loop_entry;

    assign accept = shot_in_valid & shot_in_ready;
    assign taken  = shot_out_valid & shot_out_ready;

    // ------------------------------------------------------------------
    // Field start
    // ------------------------------------------------------------------

    // Set while RUN is 0 and cleared by the next accepted shot, which is
    // marked as a field start in the FIRST bit of the queued word.
    logic field_start_pending;

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            field_start_pending <= 1'b1;
        end else begin
            field_start_pending <= ~ctrl_run | (field_start_pending & ~accept);
        end
    end

    // ------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------

    logic        input_valid;
    logic [53:0] input_word;
    logic        input_clk;

    dcu_clock_gate u_gate_input (
        .clk         (core_clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= accept;
        end
    end

    always_ff @(posedge input_clk) begin
        input_word[51:0] <= shot_in_data[51:0];
        input_word[52]   <= shot_in_data[52] | field_start_pending;
        input_word[53]   <= shot_in_data[53];
    end

    // ------------------------------------------------------------------
    // Input queue
    // ------------------------------------------------------------------

    logic        queued_valid;
    logic [63:0] queued_word;
    logic        issue_ready;

    dcu_shot_queue u_in_queue (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push_valid (input_valid),
        .push_next  (accept),
        .push_data  ({10'd0, input_word}),
        .head_valid (queued_valid),
        .head_data  (queued_word),
        .head_ready (issue_ready)
    );

    // The reserved bits are stored as zero and never read back.
    logic [9:0] unused_queued_word;

    assign unused_queued_word = queued_word[63:54];

    // ------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------

    // A shot is issued when it is at the queue head, four edges after the
    // previous issue at the earliest, and while fewer than OUTPUT_LIMIT
    // issued shots are still to be taken at the output.
    logic [1:0] issue_gap;
    logic       issue_spaced;
    logic       issue_credit;
    logic       issue_gap_enable;
    logic       issue_gap_clk;
    logic [9:0] issued_count;

    assign issue_spaced = (issue_gap == 2'd3);
    assign issue_credit = (issued_count < OUTPUT_LIMIT);
    assign issue_ready  = issue_spaced & issue_credit;
    assign issue        = queued_valid & issue_ready;

    assign issue_gap_enable = issue | ~issue_spaced;

    dcu_clock_gate u_gate_issue_gap (
        .clk         (core_clk),
        .enable      (issue_gap_enable),
        .test_enable (scan_en),
        .gated_clk   (issue_gap_clk)
    );

    always_ff @(posedge issue_gap_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_gap <= 2'd3;
        end else if (issue) begin
            issue_gap <= 2'd0;
        end else begin
            issue_gap <= issue_gap + 2'd1;
        end
    end

    // ------------------------------------------------------------------
    // Input side count and ready
    // ------------------------------------------------------------------

    logic [9:0] input_count;
    logic [9:0] input_count_step;
    logic [9:0] input_count_next;
    logic       input_count_enable;
    logic       input_count_clk;

    assign input_count_enable = accept ^ issue;
    assign input_count_step   = accept ? input_count + 10'd1 : input_count - 10'd1;
    assign input_count_next   = input_count_enable ? input_count_step : input_count;

    dcu_clock_gate u_gate_input_count (
        .clk         (core_clk),
        .enable      (input_count_enable),
        .test_enable (scan_en),
        .gated_clk   (input_count_clk)
    );

    always_ff @(posedge input_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_count <= '0;
        end else begin
            input_count <= input_count_step;
        end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            shot_in_ready <= 1'b0;
        end else begin
            shot_in_ready <= ctrl_run & (input_count_next < INPUT_LIMIT);
        end
    end

    // ------------------------------------------------------------------
    // Issued count
    // ------------------------------------------------------------------

    logic       issued_count_enable;
    logic       issued_count_clk;

    assign issued_count_enable = issue ^ taken;

    dcu_clock_gate u_gate_issued_count (
        .clk         (core_clk),
        .enable      (issued_count_enable),
        .test_enable (scan_en),
        .gated_clk   (issued_count_clk)
    );

    always_ff @(posedge issued_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_count <= '0;
        end else if (issue) begin
            issued_count <= issued_count + 10'd1;
        end else begin
            issued_count <= issued_count - 10'd1;
        end
    end

    // ------------------------------------------------------------------
    // Output side count
    // ------------------------------------------------------------------

    // Shots that have entered the lag loop and are not yet taken. The
    // flag is registered with the count, so in a loop-entry cycle it
    // reflects every handshake up to the previous edge.
    logic [9:0] waiting_count;
    logic [9:0] waiting_count_step;
    logic       waiting_lt3;
    logic       waiting_enable;
    logic       waiting_clk;

    assign waiting_enable     = loop_entry ^ taken;
    assign waiting_count_step = loop_entry ? waiting_count + 10'd1 : waiting_count - 10'd1;

    dcu_clock_gate u_gate_waiting (
        .clk         (core_clk),
        .enable      (waiting_enable),
        .test_enable (scan_en),
        .gated_clk   (waiting_clk)
    );

    always_ff @(posedge waiting_clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_count <= '0;
            waiting_lt3   <= 1'b1;
        end else begin
            waiting_count <= waiting_count_step;
            waiting_lt3   <= (waiting_count_step < 10'd3);
        end
    end

    // ------------------------------------------------------------------
    // Distortion and residual
    // ------------------------------------------------------------------

    logic        distortion_valid;
    logic [19:0] distortion_dx;
    logic [19:0] distortion_dy;
    logic        residual_valid;
    logic [15:0] residual_rx;
    logic [15:0] residual_ry;

    dcu_distortion u_distortion (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (issue),
        .in_x      (queued_word[19:0]),
        .in_y      (queued_word[39:20]),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .out_valid (distortion_valid),
        .out_dx    (distortion_dx),
        .out_dy    (distortion_dy),
        .cfg_rdata (distortion_cfg_rdata)
    );

    dcu_residual u_residual (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .in_valid       (issue),
        .in_x           (queued_word[19:0]),
        .in_y           (queued_word[39:20]),
        .in_field_start (queued_word[52]),
        .map_sel        (ctrl_map_sel),
        .bank_req       (bank_req),
        .bank_we        (bank_we),
        .bank_addr      (bank_addr),
        .bank_wdata     (bank_wdata),
        .out_valid      (residual_valid),
        .out_rx         (residual_rx),
        .out_ry         (residual_ry),
        .active_map     (active_map),
        .bank_done      (bank_done),
        .bank_rdata     (bank_rdata)
    );

    // ------------------------------------------------------------------
    // Shot words in flight to the lag unit
    // ------------------------------------------------------------------

    // The word moves through three registers, at the issue and four and
    // eight edges after it, and reaches the lag unit with its corrections
    // nine edges after the issue. Issues are at least four edges apart, so
    // a register is never loaded before its word has moved on, and the lag
    // input needs no select.
    logic        lag_valid;
    logic [8:1]  issue_delay;
    logic        issue_delay_enable;
    logic        issue_delay_clk;
    logic [53:0] flight_first;
    logic [53:0] flight_second;
    logic [53:0] lag_word;
    logic        flight_first_clk;
    logic        flight_second_clk;
    logic        flight_third_clk;

    assign lag_valid          = distortion_valid & residual_valid;
    assign issue_delay_enable = issue | (|issue_delay);

    dcu_clock_gate u_gate_issue_delay (
        .clk         (core_clk),
        .enable      (issue_delay_enable),
        .test_enable (scan_en),
        .gated_clk   (issue_delay_clk)
    );

    always_ff @(posedge issue_delay_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_delay <= '0;
        end else begin
            issue_delay <= {issue_delay[7:1], issue};
        end
    end

    dcu_clock_gate u_gate_flight_first (
        .clk         (core_clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (flight_first_clk)
    );

    dcu_clock_gate u_gate_flight_second (
        .clk         (core_clk),
        .enable      (issue_delay[4]),
        .test_enable (scan_en),
        .gated_clk   (flight_second_clk)
    );

    dcu_clock_gate u_gate_flight_third (
        .clk         (core_clk),
        .enable      (issue_delay[8]),
        .test_enable (scan_en),
        .gated_clk   (flight_third_clk)
    );

    always_ff @(posedge flight_first_clk) begin
        flight_first <= queued_word[53:0];
    end

    always_ff @(posedge flight_second_clk) begin
        flight_second <= flight_first;
    end

    always_ff @(posedge flight_third_clk) begin
        lag_word <= flight_second;
    end

    // ------------------------------------------------------------------
    // Lag and settle
    // ------------------------------------------------------------------

    logic        lag_out_valid;
    logic [63:0] lag_out_word;

    dcu_lag #(
        .LAG_SECTIONS (LAG_SECTIONS)
    ) u_lag (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .in_valid       (lag_valid),
        .in_shot        ({10'd0, lag_word}),
        .in_field_start (lag_word[52]),
        .in_dx          (distortion_dx),
        .in_dy          (distortion_dy),
        .in_rx          (residual_rx),
        .in_ry          (residual_ry),
        .waiting_lt3    (waiting_lt3),
        .ctrl_shift     (ctrl_shift),
        .cfg_we         (cfg_we),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .loop_entry     (loop_entry),
        .out_valid      (lag_out_valid),
        .out_word       (lag_out_word),
        .underrun       (underrun),
        .cfg_rdata      (lag_cfg_rdata)
    );

    // ------------------------------------------------------------------
    // Result register
    // ------------------------------------------------------------------

    logic        result_valid;
    logic [31:0] result_low;
    logic [31:0] result_high;
    logic        result_low_clk;
    logic        result_high_clk;

    dcu_clock_gate u_gate_result_low (
        .clk         (core_clk),
        .enable      (lag_out_valid),
        .test_enable (scan_en),
        .gated_clk   (result_low_clk)
    );

    dcu_clock_gate u_gate_result_high (
        .clk         (core_clk),
        .enable      (lag_out_valid),
        .test_enable (scan_en),
        .gated_clk   (result_high_clk)
    );

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= lag_out_valid;
        end
    end

    always_ff @(posedge result_low_clk) begin
        result_low <= lag_out_word[31:0];
    end

    always_ff @(posedge result_high_clk) begin
        result_high <= lag_out_word[63:32];
    end

    // ------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------

    logic        output_queued_valid;
    logic [63:0] output_queued_word;

    // The head moves to the output register only while that is empty, so
    // shot_out_ready reaches no queue logic. The output then runs at one
    // shot in two cycles at most, twice the stream rate.
    dcu_shot_queue u_out_queue (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push_valid (result_valid),
        .push_next  (lag_out_valid),
        .push_data  ({result_high, result_low}),
        .head_valid (output_queued_valid),
        .head_data  (output_queued_word),
        .head_ready (~shot_out_valid)
    );

    // ------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------

    logic        output_load;
    logic [31:0] output_low;
    logic [31:0] output_high;
    logic        output_low_clk;
    logic        output_high_clk;

    assign output_load = output_queued_valid & ~shot_out_valid;

    dcu_clock_gate u_gate_output_low (
        .clk         (core_clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_low_clk)
    );

    dcu_clock_gate u_gate_output_high (
        .clk         (core_clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_high_clk)
    );

    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            shot_out_valid <= 1'b0;
        end else begin
            shot_out_valid <= output_load | (shot_out_valid & ~shot_out_ready);
        end
    end

    always_ff @(posedge output_low_clk) begin
        output_low <= output_queued_word[31:0];
    end

    always_ff @(posedge output_high_clk) begin
        output_high <= output_queued_word[63:32];
    end

    assign shot_out_data = {output_high, output_low};

    // ------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------

    assign status_idle = (input_count == 10'd0) & (issued_count == 10'd0);

    // ------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------

    logic [7:0] unused_scan_in;
    logic [9:0] unused_shot_in_data;

    assign unused_scan_in      = scan_in;
    assign unused_shot_in_data = shot_in_data[63:54];
    assign scan_out       = 8'd0;

endmodule
