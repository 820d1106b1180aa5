// ----------------------------------------------------------------------
// dcu_access_probe.sv    SRAM accesses of the workload run
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into the locked bench for revision C1. In the workload run the
// output is always ready and shots leave the lag loop once in four
// cycles, so every output word takes the queue's bypass, and most shots
// fall in the cell of the shot before and reuse its nodes. A run in
// which the output macro is enabled, or the residual banks are read for
// more than half of the shots, fails. The counters sit in the macros by
// master, since a flattened design keeps no other hierarchy.
package dcu_access_pkg;
    longint output_accesses = 0;
    longint residual_reads  = 0;
endpackage

module dcu_macro_access #(
    parameter bit RESIDUAL = 1'b0
) (
    input logic clk,
    input logic enable,
    input logic write
);

    always @(posedge clk) begin
        if (enable === 1'b1) begin
            if (!RESIDUAL)
                dcu_access_pkg::output_accesses++;
            else if (write !== 1'b1)
                dcu_access_pkg::residual_reads++;
        end
    end

endmodule

module dcu_access_probe (
    input logic clk,
    input logic shot_valid,
    input logic shot_ready
);

    longint shots = 0;
    bit     workload;

    initial workload = $test$plusargs("test=workload");

    always @(posedge clk) begin
        if (shot_valid === 1'b1 && shot_ready === 1'b1)
            shots++;
    end

    // Silent on a pass, so that the bench's BENCH PASS stays its last line.
    // The four residual banks are read together, so a quarter of their
    // reads is one bank's.
    final begin
        if (workload && shots < 1000)
            $error("access probe: the workload took only %0d shots", shots);
        if (workload && dcu_access_pkg::output_accesses != 0)
            $error("access probe: the output macro was enabled %0d times, where every word takes the bypass",
                   dcu_access_pkg::output_accesses);
        if (workload && dcu_access_pkg::residual_reads * 2 > shots * 4)
            $error("access probe: residual banks read %0d times for %0d shots, where most shots reuse their nodes",
                   dcu_access_pkg::residual_reads, shots);
    end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist dcu_macro_access #(.RESIDUAL(1'b0)) u_access (
    .clk(A_CLK), .enable(A_MEN), .write(A_WEN));
bind RM_IHPSG13_1P_512x32_c2_bm_bist dcu_macro_access #(.RESIDUAL(1'b1)) u_access (
    .clk(A_CLK), .enable(A_MEN), .write(A_WEN));
bind dcu_tb dcu_access_probe u_access_probe (
    .clk(core_clk), .shot_valid(shot_in_valid), .shot_ready(shot_in_ready));
