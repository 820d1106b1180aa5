// ----------------------------------------------------------------------
// dcu_residual.sv    Residual grid banks and bilinear interpolation
// ----------------------------------------------------------------------

module dcu_residual (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [19:0] in_x,
    input  logic [19:0] in_y,
    input  logic        in_field_start,
    input  logic        map_sel,
    input  logic        bank_req,
    input  logic        bank_we,
    input  logic [10:0] bank_addr,
    input  logic [31:0] bank_wdata,
    output logic        out_valid,
    output logic [15:0] out_rx,
    output logic [15:0] out_ry,
    output logic        active_map,
    output logic        bank_done,
    output logic [31:0] bank_rdata
);

    // ------------------------------------------------------------------
    // Shot phase
    // ------------------------------------------------------------------

    // phase[k] is high in the k-th cycle after in_valid
    logic [9:1] phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else begin
            phase <= {phase[8:1], in_valid};
        end
    end

    assign out_valid = phase[9];

    // ------------------------------------------------------------------
    // Cell index and fraction
    // ------------------------------------------------------------------

    logic [19:0] grid_x;
    logic [19:0] grid_y;
    logic        last_column;
    logic        last_row;
    logic [4:0]  cell_i;
    logic [4:0]  cell_j;
    logic [14:0] fraction_x;
    logic [14:0] fraction_y;
    logic [3:0]  column_odd;
    logic [3:0]  column_even;
    logic [3:0]  row_odd;
    logic [3:0]  row_even;
    logic        shot_map;

    assign grid_x = {~in_x[19], in_x[18:0]};
    assign grid_y = {~in_y[19], in_y[18:0]};

    // The last 1/32 of an axis stays in the last cell.
    assign last_column = &grid_x[19:15];
    assign last_row    = &grid_y[19:15];
    assign cell_i      = last_column ? 5'd30 : grid_x[19:15];
    assign cell_j      = last_row    ? 5'd30 : grid_y[19:15];
    assign fraction_x      = last_column ? 15'h7FFF : grid_x[14:0];
    assign fraction_y      = last_row    ? 15'h7FFF : grid_y[14:0];

    // Odd nodes of a cell share the cell's half index, even ones may be one up.
    assign column_odd  = cell_i[4:1];
    assign row_odd     = cell_j[4:1];
    assign column_even = cell_i[4:1] + 4'(cell_i[0]);
    assign row_even    = cell_j[4:1] + 4'(cell_j[0]);

    // Active map, taken at a field start. A lone flop keeps its value
    // through a multiplexer, since a clock gate would outweigh it.
    assign shot_map = in_field_start ? map_sel : active_map;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_map <= 1'b0;
        end else if (in_valid) begin
            active_map <= shot_map;
        end
    end

    // ------------------------------------------------------------------
    // Host access
    // ------------------------------------------------------------------

    // A host access is issued in a cycle without a shot, and bank_done
    // follows three cycles later, when the capture flops hold the word.
    logic [3:1] host_stage;
    logic       host_busy;
    logic       host_issue;
    logic [1:0] host_bank;
    logic [8:0] host_address;

    assign host_busy    = |host_stage;
    assign host_issue   = bank_req && !host_busy && !in_valid;
    assign host_bank    = {bank_addr[5], bank_addr[0]};
    assign host_address = {bank_addr[10], bank_addr[9:6], bank_addr[4:1]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_stage <= '0;
        end else begin
            host_stage <= {host_stage[2:1], host_issue};
        end
    end

    assign bank_done = host_stage[3];

    // ------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------

    // Bank b holds nodes with j[0] = b[1] and i[0] = b[0].
    logic [8:0]  bank_address    [4];
    logic [31:0] bank_write_data [4];
    logic [31:0] bank_read_data  [4];
    logic [31:0] capture         [4];
    logic [3:0]  bank_enable;
    logic [3:0]  bank_write;
    logic [3:0]  capture_recent;

    for (genvar b = 0; b < 4; b++) begin : g_bank
        logic [8:0]  shot_address;
        logic        host_select;
        logic        load_address;
        logic        load_data;
        logic        clk_address;
        logic        clk_data;
        logic        clk_capture;
        logic [8:0]  address;
        logic [31:0] write_data;
        logic        enable;
        logic        write;
        logic        pending;
        logic        recent;
        logic [31:0] captured;

        assign shot_address = {shot_map, (b >= 2) ? row_odd : row_even, (b % 2 == 1) ? column_odd : column_even};
        assign host_select  = host_issue && (host_bank == 2'(b));
        assign load_address = in_valid || host_select;
        assign load_data    = host_select && bank_we;

        dcu_clock_gate u_gate_address (
            .clk         (clk),
            .enable      (load_address),
            .test_enable (scan_en),
            .gated_clk   (clk_address)
        );

        dcu_clock_gate u_gate_data (
            .clk         (clk),
            .enable      (load_data),
            .test_enable (scan_en),
            .gated_clk   (clk_data)
        );

        // Macro inputs have no reset, so that a reset never moves them
        // right after a clock edge.
        always_ff @(posedge clk_address) begin
            if (in_valid) begin
                address <= shot_address;
            end else begin
                address <= host_address;
            end
        end

        always_ff @(posedge clk_data) begin
            write_data <= bank_wdata;
        end

        always_ff @(posedge clk) begin
            enable <= load_address;
            write  <= load_data;
        end

        assign bank_address[b]    = address;
        assign bank_write_data[b] = write_data;
        assign bank_enable[b]     = enable;
        assign bank_write[b]      = write;

        // Read data capture
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pending <= 1'b0;
                recent  <= 1'b0;
            end else begin
                pending <= enable && !write;
                recent  <= pending;
            end
        end

        dcu_clock_gate u_gate_capture (
            .clk         (clk),
            .enable      (pending),
            .test_enable (scan_en),
            .gated_clk   (clk_capture)
        );

        always_ff @(posedge clk_capture) begin
            captured <= bank_read_data[b];
        end

        assign capture_recent[b] = recent;
        assign capture[b]        = captured;
    end

    dcu_sram_1p_512x32 u_bank0 (
        .clk     (clk),
        .enable  (bank_enable[0]),
        .write   (bank_write[0]),
        .addr    (bank_address[0]),
        .wr_data (bank_write_data[0]),
        .rd_data (bank_read_data[0])
    );

    dcu_sram_1p_512x32 u_bank1 (
        .clk     (clk),
        .enable  (bank_enable[1]),
        .write   (bank_write[1]),
        .addr    (bank_address[1]),
        .wr_data (bank_write_data[1]),
        .rd_data (bank_read_data[1])
    );

    dcu_sram_1p_512x32 u_bank2 (
        .clk     (clk),
        .enable  (bank_enable[2]),
        .write   (bank_write[2]),
        .addr    (bank_address[2]),
        .wr_data (bank_write_data[2]),
        .rd_data (bank_read_data[2])
    );

    dcu_sram_1p_512x32 u_bank3 (
        .clk     (clk),
        .enable  (bank_enable[3]),
        .write   (bank_write[3]),
        .addr    (bank_address[3]),
        .wr_data (bank_write_data[3]),
        .rd_data (bank_read_data[3])
    );

    // Host read data
    always_comb begin
        bank_rdata = '0;
        for (int b = 0; b < 4; b++) begin
            if (capture_recent[b]) begin
                bank_rdata = bank_rdata | capture[b];
            end
        end
    end

    // ------------------------------------------------------------------
    // Interpolation
    // ------------------------------------------------------------------

    // Cell position, cycle 0
    logic        clk_position;
    logic [14:0] shot_fraction_x;
    logic [14:0] shot_fraction_y;
    logic        parity_i;
    logic        parity_j;

    dcu_clock_gate u_gate_position (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_position)
    );

    always_ff @(posedge clk_position) begin
        shot_fraction_x <= fraction_x;
        shot_fraction_y <= fraction_y;
        parity_i        <= cell_i[0];
        parity_j        <= cell_j[0];
    end

    // Corner nodes, cycle 3. A host read may overwrite the capture flops
    // from the next cycle on, so every corner is taken here.
    logic [31:0] node_00;
    logic [31:0] node_10;
    logic [31:0] node_01;
    logic [31:0] node_11;

    assign node_00 = capture[{parity_j, parity_i}];
    assign node_10 = capture[{parity_j, !parity_i}];
    assign node_01 = capture[{!parity_j, parity_i}];
    assign node_11 = capture[{!parity_j, !parity_i}];

    logic signed [15:0] base_0_x;
    logic signed [15:0] base_0_y;
    logic signed [15:0] base_1_x;
    logic signed [15:0] base_1_y;
    logic signed [16:0] delta_1_x;
    logic signed [16:0] delta_1_y;
    logic        [14:0] kept_fraction_y;
    logic               clk_corner_x;
    logic               clk_corner_y;

    dcu_clock_gate u_gate_corner_x (
        .clk         (clk),
        .enable      (phase[3]),
        .test_enable (scan_en),
        .gated_clk   (clk_corner_x)
    );

    dcu_clock_gate u_gate_corner_y (
        .clk         (clk),
        .enable      (phase[3]),
        .test_enable (scan_en),
        .gated_clk   (clk_corner_y)
    );

    always_ff @(posedge clk_corner_x) begin
        base_0_x        <= node_00[15:0];
        base_1_x        <= node_01[15:0];
        delta_1_x       <= 17'($signed(node_11[15:0])) - 17'($signed(node_01[15:0]));
        kept_fraction_y <= shot_fraction_y;
    end

    always_ff @(posedge clk_corner_y) begin
        base_0_y  <= node_00[31:16];
        base_1_y  <= node_01[31:16];
        delta_1_y <= 17'($signed(node_11[31:16])) - 17'($signed(node_01[31:16]));
    end

    // Multiplier operands, loaded in cycles 3, 4 and 6
    //   cycle  delta                 fraction
    //   3      x(i+1,j) - x(i,j)     fx
    //   4      x(i+1,j+1) - x(i,j+1)
    //   6      row 1 - row 0         fy
    logic signed [16:0] delta_x;
    logic signed [16:0] delta_y;
    logic        [14:0] fraction;
    logic signed [15:0] row_0_x;
    logic signed [15:0] row_0_y;
    logic signed [15:0] product_high_x;
    logic signed [15:0] product_high_y;
    logic signed [15:0] row_1_x;
    logic signed [15:0] row_1_y;
    logic               load_delta;
    logic               load_fraction;
    logic               clk_delta;
    logic               clk_fraction;

    assign row_1_x = base_1_x + product_high_x;
    assign row_1_y = base_1_y + product_high_y;

    assign load_delta    = phase[3] | phase[4] | phase[6];
    assign load_fraction = phase[3] | phase[6];

    dcu_clock_gate u_gate_delta (
        .clk         (clk),
        .enable      (load_delta),
        .test_enable (scan_en),
        .gated_clk   (clk_delta)
    );

    dcu_clock_gate u_gate_fraction (
        .clk         (clk),
        .enable      (load_fraction),
        .test_enable (scan_en),
        .gated_clk   (clk_fraction)
    );

    always_ff @(posedge clk_delta) begin
        if (phase[3]) begin
            delta_x <= 17'($signed(node_10[15:0])) - 17'($signed(node_00[15:0]));
            delta_y <= 17'($signed(node_10[31:16])) - 17'($signed(node_00[31:16]));
        end else if (phase[4]) begin
            delta_x <= delta_1_x;
            delta_y <= delta_1_y;
        end else begin
            delta_x <= 17'(row_1_x) - 17'(row_0_x);
            delta_y <= 17'(row_1_y) - 17'(row_0_y);
        end
    end

    always_ff @(posedge clk_fraction) begin
        if (phase[3]) begin
            fraction <= shot_fraction_x;
        end else begin
            fraction <= kept_fraction_y;
        end
    end

    // Products, loaded in cycles 4, 5 and 7
    // Only bits 30:15 are kept, because each lerp result fits 16 bits.
    logic signed [32:0] product_x;
    logic signed [32:0] product_y;
    logic        [33:0] unused_product;
    logic               load_product;
    logic               clk_product;

    assign product_x = delta_x * $signed({1'b0, fraction});
    assign product_y = delta_y * $signed({1'b0, fraction});

    assign unused_product = {product_x[32:31], product_x[14:0], product_y[32:31], product_y[14:0]};

    assign load_product = phase[4] | phase[5] | phase[7];

    dcu_clock_gate u_gate_product (
        .clk         (clk),
        .enable      (load_product),
        .test_enable (scan_en),
        .gated_clk   (clk_product)
    );

    always_ff @(posedge clk_product) begin
        product_high_x <= product_x[30:15];
        product_high_y <= product_y[30:15];
    end

    // Row 0, cycle 5
    logic clk_row;

    dcu_clock_gate u_gate_row (
        .clk         (clk),
        .enable      (phase[5]),
        .test_enable (scan_en),
        .gated_clk   (clk_row)
    );

    always_ff @(posedge clk_row) begin
        row_0_x <= base_0_x + product_high_x;
        row_0_y <= base_0_y + product_high_y;
    end

    // Result, cycle 8
    logic clk_out;

    dcu_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (phase[8]),
        .test_enable (scan_en),
        .gated_clk   (clk_out)
    );

    always_ff @(posedge clk_out) begin
        out_rx <= row_0_x + product_high_x;
        out_ry <= row_0_y + product_high_y;
    end

endmodule
