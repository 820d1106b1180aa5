// ----------------------------------------------------------------------
// dcu_ref_pkg.sv    Bit-exact reference model of the correction
// ----------------------------------------------------------------------

package dcu_ref_pkg;

    // Section count of the build, 2 unless the bench is compiled with
    // DCU_LAG_SECTIONS, which also sets the count of the RTL under test.
`ifdef DCU_LAG_SECTIONS
    localparam int LAG_SECTIONS = `DCU_LAG_SECTIONS;
`else
    localparam int LAG_SECTIONS = 2;
`endif

    // ------------------------------------------------------------------
    // Tables as the host has written them
    // ------------------------------------------------------------------

    logic signed [15:0] coef_x [10];
    logic signed [15:0] coef_y [10];
    logic        [19:0] settle_h [32];
    logic        [11:0] settle_w [32];
    logic signed [15:0] gain [8];
    logic        [15:0] decay [8][32];
    logic        [31:0] grid [2048];
    bit                 grid_known [2048];
    int                 shift;

    // Lag state carried from shot to shot, section q = 4 * axis + s
    typedef struct packed {
        logic signed [19:0]      prev_x;
        logic signed [19:0]      prev_y;
        logic        [12:0]      elapsed;
        logic [7:0][15:0]        state;
        logic [7:0][15:0]        bound;
    } lag_state_t;

    function automatic void clear_tables();
        for (int k = 0; k < 10; k++) begin
            coef_x[k] = '0;
            coef_y[k] = '0;
        end
        for (int e = 0; e < 32; e++) begin
            settle_h[e] = '0;
            settle_w[e] = '0;
        end
        for (int q = 0; q < 8; q++) begin
            gain[q] = '0;
            for (int k = 0; k < 32; k++)
                decay[q][k] = '0;
        end
        shift = 0;
    endfunction

    function automatic void forget_grid();
        for (int w = 0; w < 2048; w++) begin
            grid[w]       = '0;
            grid_known[w] = 1'b0;
        end
    endfunction

    function automatic lag_state_t empty_state();
        lag_state_t st;
        st = '0;
        return st;
    endfunction

    // ------------------------------------------------------------------
    // Saturation and interpolation
    // ------------------------------------------------------------------

    function automatic longint sat_n(longint v, int n);
        longint hi;
        longint lo;
        hi = (64'sd1 <<< (n - 1)) - 1;
        lo = -(64'sd1 <<< (n - 1));
        if (v > hi) return hi;
        if (v < lo) return lo;
        return v;
    endfunction

    function automatic longint usat_n(longint v, int n);
        longint hi;
        hi = (64'sd1 <<< n) - 1;
        if (v > hi) return hi;
        if (v < 0) return 0;
        return v;
    endfunction

    function automatic longint abs_l(longint v);
        return (v < 0) ? -v : v;
    endfunction

    function automatic longint sext(logic [31:0] v, int n);
        longint r;
        r = longint'(v) & ((64'sd1 <<< n) - 1);
        if (r >= (64'sd1 <<< (n - 1)))
            r = r - (64'sd1 <<< n);
        return r;
    endfunction

    function automatic longint lerp(longint p, longint q, longint f);
        return p + (((q - p) * f) >>> 15);
    endfunction

    // ------------------------------------------------------------------
    // Distortion polynomial
    // ------------------------------------------------------------------

    function automatic void distortion(input longint x, input longint y,
                                       output longint dx, output longint dy);
        longint a;
        longint b;
        longint m [10];
        longint sum_x;
        longint sum_y;
        a = x >>> 2;
        b = y >>> 2;
        m[0] = 0;
        m[1] = a;
        m[2] = b;
        m[3] = sat_n((a * a) >>> 17, 18);
        m[4] = sat_n((a * b) >>> 17, 18);
        m[5] = sat_n((b * b) >>> 17, 18);
        m[6] = sat_n((m[3] * a) >>> 17, 18);
        m[7] = sat_n((m[3] * b) >>> 17, 18);
        m[8] = sat_n((m[4] * b) >>> 17, 18);
        m[9] = sat_n((m[5] * b) >>> 17, 18);
        sum_x = 0;
        sum_y = 0;
        for (int k = 1; k < 10; k++) begin
            sum_x += longint'(coef_x[k]) * m[k];
            sum_y += longint'(coef_y[k]) * m[k];
        end
        dx = longint'(coef_x[0]) + (sum_x >>> 17);
        dy = longint'(coef_y[0]) + (sum_y >>> 17);
    endfunction

    // ------------------------------------------------------------------
    // Residual grid
    // ------------------------------------------------------------------

    function automatic void cell_of(input longint v, output int index, output longint frac);
        longint p;
        p = (v + (64'sd1 <<< 19)) & 64'hF_FFFF;
        index = int'(p >> 15);
        frac  = p & 64'h7FFF;
        if (index == 31) begin
            index = 30;
            frac  = 32767;
        end
    endfunction

    function automatic void residual(input longint x, input longint y, input int map,
                                     output longint rx, output longint ry, output bit known);
        int i;
        int j;
        longint fx;
        longint fy;
        int w00;
        int w10;
        int w01;
        int w11;
        cell_of(x, i, fx);
        cell_of(y, j, fy);
        w00 = 1024 * map + 32 * j + i;
        w10 = w00 + 1;
        w01 = w00 + 32;
        w11 = w00 + 33;
        known = grid_known[w00] && grid_known[w10] && grid_known[w01] && grid_known[w11];
        rx = lerp(lerp(sext(grid[w00], 16), sext(grid[w10], 16), fx),
                  lerp(sext(grid[w01], 16), sext(grid[w11], 16), fx), fy);
        ry = lerp(lerp(sext(grid[w00] >> 16, 16), sext(grid[w10] >> 16, 16), fx),
                  lerp(sext(grid[w01] >> 16, 16), sext(grid[w11] >> 16, 16), fx), fy);
    endfunction

    // ------------------------------------------------------------------
    // Settle lookup
    // ------------------------------------------------------------------

    function automatic logic [11:0] settle_of(longint metric);
        for (int e = 0; e < 31; e++)
            if (metric <= longint'(settle_h[e]))
                return settle_w[e];
        return settle_w[31];
    endfunction

    // ------------------------------------------------------------------
    // One shot through the model
    // ------------------------------------------------------------------

    // Returns the output word; known is 0 when a grid node it used was never loaded.
    function automatic logic [63:0] shot_step(inout lag_state_t st, input logic [63:0] word,
                                              input bit field_start, input bit underrun,
                                              input int map, output bit known);
        longint x;
        longint y;
        longint dwell;
        longint dx;
        longint dy;
        longint rx;
        longint ry;
        longint out_x;
        longint out_y;
        longint jump [2];
        longint index;
        longint lag_sum;
        longint bound_sum;
        longint mag [2];
        longint g;
        longint d;
        longint s_old;
        longint b_old;
        longint s_new;
        longint b_new;
        longint b_in;
        longint lag;
        longint metric;
        logic [11:0] settle;
        int q;

        x     = sext(word[19:0], 20);
        y     = sext(word[39:20], 20);
        dwell = longint'(word[51:40]);

        distortion(x, y, dx, dy);
        residual(x, y, map, rx, ry, known);
        if (word[53]) begin
            out_x = x;
            out_y = y;
        end else begin
            out_x = sat_n(x + dx + rx, 20);
            out_y = sat_n(y + dy + ry, 20);
        end

        jump[0] = out_x - (field_start ? 0 : longint'(st.prev_x));
        jump[1] = out_y - (field_start ? 0 : longint'(st.prev_y));

        index = longint'(st.elapsed) >> shift;
        if (index > 31)
            index = 31;

        for (int axis = 0; axis < 2; axis++) begin
            lag_sum   = 0;
            bound_sum = 0;
            for (int s = 0; s < LAG_SECTIONS; s++) begin
                q = 4 * axis + s;
                g = longint'(gain[q]);
                d = longint'(decay[q][index]);
                s_old = field_start ? 0 : longint'($signed(st.state[q]));
                b_old = field_start ? 0 : longint'(st.bound[q]);
                s_new = sat_n(((s_old * d) >>> 15) + sat_n((jump[axis] * g) >>> 15, 16), 16);
                b_in  = underrun ? usat_n(b_old + abs_l(s_old), 16) : b_old;
                b_new = usat_n((b_in * d) >>> 15, 16);
                st.state[q] = s_new[15:0];
                st.bound[q] = b_new[15:0];
                lag_sum   += s_new;
                bound_sum += b_new;
            end
            lag = sat_n(lag_sum, 16);
            mag[axis] = usat_n(abs_l(lag) + bound_sum, 16);
        end

        metric = ((abs_l(jump[0]) > abs_l(jump[1])) ? abs_l(jump[0]) : abs_l(jump[1]))
               + ((mag[0] > mag[1]) ? mag[0] : mag[1]);
        settle = settle_of(metric);

        st.prev_x  = out_x[19:0];
        st.prev_y  = out_y[19:0];
        st.elapsed = 13'(dwell) + 13'(settle);

        return {settle, word[51:40], out_y[19:0], out_x[19:0]};
    endfunction

endpackage
