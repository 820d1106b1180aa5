// ----------------------------------------------------------------------
// dcu_shot_queue.sv    512 x 64 shot FIFO with gated clocks
// ----------------------------------------------------------------------

module dcu_shot_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        push_valid,
    input  logic        push_next,
    input  logic [63:0] push_data,

    output logic        head_valid,
    output logic [63:0] head_data,
    input  logic        head_ready
);

    // ------------------------------------------------------------------
    // Read scheduling
    // ------------------------------------------------------------------

    logic [9:0] write_pointer;
    logic [9:0] read_pointer;
    logic       read_pending;
    logic       stored;
    logic       pop;
    logic       read_now;
    logic       ram_gate_enable;
    logic       state_enable;

    // The pointers carry a wrap bit, so equal pointers mean an empty array.
    // Both users keep at most 512 shots in the queue and the registers
    // around it, so a push never meets a full array and a read never hits
    // the word being written.
    assign stored = (write_pointer != read_pointer);
    assign pop    = head_valid & head_ready;

    // A word is read only when the head register is free at the capture
    // edge, so the read data can go straight into it.
    assign read_now = stored & ~read_pending & (~head_valid | head_ready);

    assign state_enable = push_valid | read_now | read_pending | pop;

    // The macro gate is clocked early for SRAM hold, so its enable must
    // come straight from a register. That register is set one cycle ahead
    // of every macro access, for a push by push_next and for a read by a
    // word stored or pushed in the cycle before.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_gate_enable <= 1'b0;
        end else begin
            ram_gate_enable <= push_next | push_valid | stored;
        end
    end

    // ------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------

    logic ram_clk;
    logic write_clk;
    logic read_clk;
    logic state_clk;
    logic capture_low_clk;
    logic capture_high_clk;

    dcu_clock_gate u_gate_ram (
        .clk         (clk),
        .enable      (ram_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    dcu_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (push_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    dcu_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (read_now),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    dcu_clock_gate u_gate_state (
        .clk         (clk),
        .enable      (state_enable),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    dcu_clock_gate u_gate_capture_low (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_low_clk)
    );

    dcu_clock_gate u_gate_capture_high (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_high_clk)
    );

    // ------------------------------------------------------------------
    // Pointers and state
    // ------------------------------------------------------------------

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else begin
            write_pointer <= write_pointer + 10'd1;
        end
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
        end else begin
            read_pointer <= read_pointer + 10'd1;
        end
    end

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            head_valid   <= 1'b0;
        end else begin
            read_pending <= read_now;
            head_valid   <= read_pending | (head_valid & ~head_ready);
        end
    end

    // ------------------------------------------------------------------
    // Arrays
    // ------------------------------------------------------------------

    logic [63:0] read_data;

    dcu_sram_2p_512x32 u_ram_lo (
        .wr_clk  (ram_clk),
        .wr_en   (push_valid),
        .wr_addr (write_pointer[8:0]),
        .wr_data (push_data[31:0]),
        .rd_clk  (ram_clk),
        .rd_en   (read_now),
        .rd_addr (read_pointer[8:0]),
        .rd_data (read_data[31:0])
    );

    dcu_sram_2p_512x32 u_ram_hi (
        .wr_clk  (ram_clk),
        .wr_en   (push_valid),
        .wr_addr (write_pointer[8:0]),
        .wr_data (push_data[63:32]),
        .rd_clk  (ram_clk),
        .rd_en   (read_now),
        .rd_addr (read_pointer[8:0]),
        .rd_data (read_data[63:32])
    );

    // ------------------------------------------------------------------
    // Head register
    // ------------------------------------------------------------------

    // Read data arrives about 6.7 ns after the read edge at the slow
    // corner, so it is captured with no logic in front of the flops.
    logic [31:0] head_low;
    logic [31:0] head_high;

    always_ff @(posedge capture_low_clk) begin
        head_low <= read_data[31:0];
    end

    always_ff @(posedge capture_high_clk) begin
        head_high <= read_data[63:32];
    end

    assign head_data = {head_high, head_low};

endmodule
