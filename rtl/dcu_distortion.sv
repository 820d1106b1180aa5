// ----------------------------------------------------------------------
// dcu_distortion.sv    Bivariate cubic distortion correction per axis
// ----------------------------------------------------------------------

module dcu_distortion (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [19:0] in_x,
    input  logic [19:0] in_y,
    input  logic        cfg_we,
    input  logic [11:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        out_valid,
    output logic [19:0] out_dx,
    output logic [19:0] out_dy,
    output logic [31:0] cfg_rdata
);

    localparam logic [11:0] COEF_X_BASE = 12'h840;
    localparam logic [11:0] COEF_Y_BASE = 12'h850;

    // ------------------------------------------------------------------
    // Coefficient registers
    // ------------------------------------------------------------------

    logic signed [15:0] coef_x [10];
    logic signed [15:0] coef_y [10];

    for (genvar k = 0; k < 10; k++) begin : g_coef
        logic               write_x;
        logic               write_y;
        logic               clk_x;
        logic               clk_y;
        logic signed [15:0] value_x;
        logic signed [15:0] value_y;

        assign write_x = cfg_we && (cfg_addr == COEF_X_BASE + 12'(k));
        assign write_y = cfg_we && (cfg_addr == COEF_Y_BASE + 12'(k));

        dcu_clock_gate u_gate_x (
            .clk         (clk),
            .enable      (write_x),
            .test_enable (scan_en),
            .gated_clk   (clk_x)
        );

        dcu_clock_gate u_gate_y (
            .clk         (clk),
            .enable      (write_y),
            .test_enable (scan_en),
            .gated_clk   (clk_y)
        );

        always_ff @(posedge clk_x or negedge rst_n) begin
            if (!rst_n) begin
                value_x <= '0;
            end else begin
                value_x <= cfg_wdata[15:0];
            end
        end

        always_ff @(posedge clk_y or negedge rst_n) begin
            if (!rst_n) begin
                value_y <= '0;
            end else begin
                value_y <= cfg_wdata[15:0];
            end
        end

        assign coef_x[k] = value_x;
        assign coef_y[k] = value_y;
    end

    // Read back
    logic [15:0] unused_wdata;

    assign unused_wdata = cfg_wdata[31:16];

    always_comb begin
        cfg_rdata = '0;
        for (int k = 0; k < 10; k++) begin
            if (cfg_addr == COEF_X_BASE + 12'(k)) begin
                cfg_rdata = {{16{coef_x[k][15]}}, coef_x[k]};
            end
            if (cfg_addr == COEF_Y_BASE + 12'(k)) begin
                cfg_rdata = {{16{coef_y[k][15]}}, coef_y[k]};
            end
        end
    end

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
    // Monomials
    // ------------------------------------------------------------------

    // Multiplier A forms a*a, a*b, m3*a, m3*b in cycles 1 to 4, and
    // multiplier B forms b*b, m5*b, m4*b in cycles 1, 3 and 4.

    function automatic logic signed [17:0] saturate_monomial(input logic [18:0] high);
        if (high[18:17] == 2'b01) begin
            return 18'sh1FFFF;
        end
        return high[17:0];
    endfunction

    logic signed [17:0] coord_a;
    logic signed [17:0] coord_b;
    logic signed [17:0] monomial_a_left;
    logic signed [17:0] monomial_a_right;
    logic signed [17:0] monomial_b_left;
    logic        [18:0] monomial_a_high;
    logic        [18:0] monomial_b_high;
    logic signed [17:0] square_b_keep;
    logic signed [17:0] cross_keep;
    logic signed [17:0] term_monomial_shared;
    logic signed [35:0] monomial_a_product;
    logic signed [35:0] monomial_b_product;
    logic        [33:0] unused_monomial_low;
    logic signed [17:0] saturated_a;
    logic signed [17:0] saturated_b;

    assign saturated_a = saturate_monomial(monomial_a_high);
    assign saturated_b = saturate_monomial(monomial_b_high);

    // Coordinates, cycle 0
    logic       clk_coord;
    logic [3:0] unused_coord_low;

    assign unused_coord_low = {in_x[1:0], in_y[1:0]};

    dcu_clock_gate u_gate_coord (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (clk_coord)
    );

    always_ff @(posedge clk_coord) begin
        coord_a <= in_x[19:2];
        coord_b <= in_y[19:2];
    end

    // Multiplier A operands
    logic load_a_left;
    logic load_a_right;
    logic clk_a_left;
    logic clk_a_right;

    assign load_a_left  = in_valid | phase[2];
    assign load_a_right = in_valid | phase[1] | phase[2] | phase[3];

    dcu_clock_gate u_gate_a_left (
        .clk         (clk),
        .enable      (load_a_left),
        .test_enable (scan_en),
        .gated_clk   (clk_a_left)
    );

    dcu_clock_gate u_gate_a_right (
        .clk         (clk),
        .enable      (load_a_right),
        .test_enable (scan_en),
        .gated_clk   (clk_a_right)
    );

    always_ff @(posedge clk_a_left) begin
        if (in_valid) begin
            monomial_a_left <= in_x[19:2];
        end else begin
            monomial_a_left <= saturated_a;
        end
    end

    always_ff @(posedge clk_a_right) begin
        if (in_valid) begin
            monomial_a_right <= in_x[19:2];
        end else if (phase[2]) begin
            monomial_a_right <= coord_a;
        end else begin
            monomial_a_right <= coord_b;
        end
    end

    // Multiplier B operand, the other one is coord_b
    logic load_b_left;
    logic clk_b_left;

    assign load_b_left = in_valid | phase[2] | phase[3];

    dcu_clock_gate u_gate_b_left (
        .clk         (clk),
        .enable      (load_b_left),
        .test_enable (scan_en),
        .gated_clk   (clk_b_left)
    );

    always_ff @(posedge clk_b_left) begin
        if (in_valid) begin
            monomial_b_left <= in_y[19:2];
        end else if (phase[2]) begin
            monomial_b_left <= saturated_b;
        end else begin
            monomial_b_left <= saturated_a;
        end
    end

    // Monomial products, bits below 17 are never used
    logic load_a_product;
    logic load_b_product;
    logic clk_a_product;
    logic clk_b_product;

    assign monomial_a_product = monomial_a_left * monomial_a_right;
    assign monomial_b_product = monomial_b_left * coord_b;

    assign unused_monomial_low = {monomial_a_product[16:0], monomial_b_product[16:0]};

    assign load_a_product = phase[1] | phase[2] | phase[3] | phase[4];
    assign load_b_product = phase[1] | phase[3] | phase[4];

    dcu_clock_gate u_gate_a_product (
        .clk         (clk),
        .enable      (load_a_product),
        .test_enable (scan_en),
        .gated_clk   (clk_a_product)
    );

    dcu_clock_gate u_gate_b_product (
        .clk         (clk),
        .enable      (load_b_product),
        .test_enable (scan_en),
        .gated_clk   (clk_b_product)
    );

    always_ff @(posedge clk_a_product) begin
        monomial_a_high <= monomial_a_product[35:17];
    end

    always_ff @(posedge clk_b_product) begin
        monomial_b_high <= monomial_b_product[35:17];
    end

    // Kept monomials m3, m4, m5
    logic clk_keep_b;
    logic clk_keep_a;

    dcu_clock_gate u_gate_keep_b (
        .clk         (clk),
        .enable      (phase[2]),
        .test_enable (scan_en),
        .gated_clk   (clk_keep_b)
    );

    dcu_clock_gate u_gate_keep_a (
        .clk         (clk),
        .enable      (phase[3]),
        .test_enable (scan_en),
        .gated_clk   (clk_keep_a)
    );

    always_ff @(posedge clk_keep_b) begin
        square_b_keep <= saturated_b;
    end

    always_ff @(posedge clk_keep_a) begin
        cross_keep       <= saturated_a;
        term_monomial_shared <= monomial_a_left;
    end

    // ------------------------------------------------------------------
    // Coefficient terms
    // ------------------------------------------------------------------

    // Operands load in cycles 3 to 6 and products follow one cycle later.
    //   cycle  lane 0 (x0, y0)  lane 1 (x1, y1)  shared
    //   3      c1 * m1          c2 * m2          cx3 * m3
    //   4      c6 * m6          c9 * m9          cy3 * m3
    //   5      c7 * m7          c8 * m8
    //   6      c4 * m4          c5 * m5

    logic signed [17:0] term_monomial_0;
    logic signed [17:0] term_monomial_1;
    logic signed [15:0] term_coef_x0;
    logic signed [15:0] term_coef_x1;
    logic signed [15:0] term_coef_y0;
    logic signed [15:0] term_coef_y1;
    logic signed [15:0] term_coef_shared;
    logic signed [33:0] term_x0;
    logic signed [33:0] term_x1;
    logic signed [33:0] term_y0;
    logic signed [33:0] term_y1;
    logic signed [33:0] term_shared;

    logic load_term;
    logic load_shared;
    logic clk_term_monomial;
    logic clk_term_coef_x;
    logic clk_term_coef_y;
    logic clk_term_shared;

    assign load_term   = phase[3] | phase[4] | phase[5] | phase[6];
    assign load_shared = phase[3] | phase[4];

    dcu_clock_gate u_gate_term_monomial (
        .clk         (clk),
        .enable      (load_term),
        .test_enable (scan_en),
        .gated_clk   (clk_term_monomial)
    );

    dcu_clock_gate u_gate_term_coef_x (
        .clk         (clk),
        .enable      (load_term),
        .test_enable (scan_en),
        .gated_clk   (clk_term_coef_x)
    );

    dcu_clock_gate u_gate_term_coef_y (
        .clk         (clk),
        .enable      (load_term),
        .test_enable (scan_en),
        .gated_clk   (clk_term_coef_y)
    );

    dcu_clock_gate u_gate_term_shared (
        .clk         (clk),
        .enable      (load_shared),
        .test_enable (scan_en),
        .gated_clk   (clk_term_shared)
    );

    always_ff @(posedge clk_term_monomial) begin
        if (phase[3]) begin
            term_monomial_0 <= coord_a;
            term_monomial_1 <= coord_b;
        end else if (phase[6]) begin
            term_monomial_0 <= cross_keep;
            term_monomial_1 <= square_b_keep;
        end else begin
            term_monomial_0 <= monomial_a_high[17:0];
            term_monomial_1 <= monomial_b_high[17:0];
        end
    end

    always_ff @(posedge clk_term_coef_x) begin
        if (phase[3]) begin
            term_coef_x0 <= coef_x[1];
            term_coef_x1 <= coef_x[2];
        end else if (phase[4]) begin
            term_coef_x0 <= coef_x[6];
            term_coef_x1 <= coef_x[9];
        end else if (phase[5]) begin
            term_coef_x0 <= coef_x[7];
            term_coef_x1 <= coef_x[8];
        end else begin
            term_coef_x0 <= coef_x[4];
            term_coef_x1 <= coef_x[5];
        end
    end

    always_ff @(posedge clk_term_coef_y) begin
        if (phase[3]) begin
            term_coef_y0 <= coef_y[1];
            term_coef_y1 <= coef_y[2];
        end else if (phase[4]) begin
            term_coef_y0 <= coef_y[6];
            term_coef_y1 <= coef_y[9];
        end else if (phase[5]) begin
            term_coef_y0 <= coef_y[7];
            term_coef_y1 <= coef_y[8];
        end else begin
            term_coef_y0 <= coef_y[4];
            term_coef_y1 <= coef_y[5];
        end
    end

    always_ff @(posedge clk_term_shared) begin
        if (phase[3]) begin
            term_coef_shared <= coef_x[3];
        end else begin
            term_coef_shared <= coef_y[3];
        end
    end

    // Term products
    logic signed [33:0] product_x0;
    logic signed [33:0] product_x1;
    logic signed [33:0] product_y0;
    logic signed [33:0] product_y1;
    logic signed [33:0] product_shared;

    assign product_x0     = term_coef_x0 * term_monomial_0;
    assign product_x1     = term_coef_x1 * term_monomial_1;
    assign product_y0     = term_coef_y0 * term_monomial_0;
    assign product_y1     = term_coef_y1 * term_monomial_1;
    assign product_shared = term_coef_shared * term_monomial_shared;

    logic load_product;
    logic load_product_shared;
    logic clk_product_x0;
    logic clk_product_x1;
    logic clk_product_y0;
    logic clk_product_y1;
    logic clk_product_shared;

    assign load_product        = phase[4] | phase[5] | phase[6] | phase[7];
    assign load_product_shared = phase[4] | phase[5];

    dcu_clock_gate u_gate_product_x0 (
        .clk         (clk),
        .enable      (load_product),
        .test_enable (scan_en),
        .gated_clk   (clk_product_x0)
    );

    dcu_clock_gate u_gate_product_x1 (
        .clk         (clk),
        .enable      (load_product),
        .test_enable (scan_en),
        .gated_clk   (clk_product_x1)
    );

    dcu_clock_gate u_gate_product_y0 (
        .clk         (clk),
        .enable      (load_product),
        .test_enable (scan_en),
        .gated_clk   (clk_product_y0)
    );

    dcu_clock_gate u_gate_product_y1 (
        .clk         (clk),
        .enable      (load_product),
        .test_enable (scan_en),
        .gated_clk   (clk_product_y1)
    );

    dcu_clock_gate u_gate_product_shared (
        .clk         (clk),
        .enable      (load_product_shared),
        .test_enable (scan_en),
        .gated_clk   (clk_product_shared)
    );

    always_ff @(posedge clk_product_x0) begin
        term_x0 <= product_x0;
    end

    always_ff @(posedge clk_product_x1) begin
        term_x1 <= product_x1;
    end

    always_ff @(posedge clk_product_y0) begin
        term_y0 <= product_y0;
    end

    always_ff @(posedge clk_product_y1) begin
        term_y1 <= product_y1;
    end

    always_ff @(posedge clk_product_shared) begin
        term_shared <= product_shared;
    end

    // ------------------------------------------------------------------
    // Sums
    // ------------------------------------------------------------------

    // The constant term enters as c0 * 2^17, which leaves the shift exact.
    logic signed [36:0] sum_x;
    logic signed [36:0] sum_y;
    logic signed [36:0] base_x;
    logic signed [36:0] base_y;
    logic signed [36:0] shared_x;
    logic signed [36:0] shared_y;
    logic signed [36:0] total_x;
    logic signed [36:0] total_y;

    always_comb begin
        if (phase[5]) begin
            base_x = 37'($signed({coef_x[0], 17'd0}));
            base_y = 37'($signed({coef_y[0], 17'd0}));
        end else begin
            base_x = sum_x;
            base_y = sum_y;
        end
    end

    assign shared_x = phase[5] ? 37'(term_shared) : '0;
    assign shared_y = phase[6] ? 37'(term_shared) : '0;

    assign total_x = base_x + 37'(term_x0) + 37'(term_x1) + shared_x;
    assign total_y = base_y + 37'(term_y0) + 37'(term_y1) + shared_y;

    logic load_sum;
    logic clk_sum_x;
    logic clk_sum_y;
    logic clk_out;

    assign load_sum = phase[5] | phase[6] | phase[7];

    dcu_clock_gate u_gate_sum_x (
        .clk         (clk),
        .enable      (load_sum),
        .test_enable (scan_en),
        .gated_clk   (clk_sum_x)
    );

    dcu_clock_gate u_gate_sum_y (
        .clk         (clk),
        .enable      (load_sum),
        .test_enable (scan_en),
        .gated_clk   (clk_sum_y)
    );

    dcu_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (phase[8]),
        .test_enable (scan_en),
        .gated_clk   (clk_out)
    );

    always_ff @(posedge clk_sum_x) begin
        sum_x <= total_x;
    end

    always_ff @(posedge clk_sum_y) begin
        sum_y <= total_y;
    end

    always_ff @(posedge clk_out) begin
        out_dx <= total_x[36:17];
        out_dy <= total_y[36:17];
    end

endmodule
