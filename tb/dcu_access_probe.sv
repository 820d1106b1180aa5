// ----------------------------------------------------------------------
// dcu_access_probe.sv    SRAM accesses of the workload run
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into the locked bench for revision C1. In the workload run the
// output is always ready and shots leave the lag loop once in four
// cycles, so every output word takes the queue's bypass, and most shots
// fall in the cell of the shot before and reuse its nodes. A run in
// which the output macro is enabled, or the residual banks are read for
// more than half of the shots, fails.
module dcu_access_probe (
    input logic clk
);

    longint output_accesses = 0;
    longint residual_reads  = 0;
    longint shots           = 0;
    bit     workload;

    initial workload = $test$plusargs("test=workload");

    always @(posedge clk) begin
        if (dut.u_out_queue.g_single.u_ram.enable === 1'b1)
            output_accesses++;
        if (dut.u_residual.u_bank0.enable === 1'b1 && dut.u_residual.u_bank0.write !== 1'b1)
            residual_reads++;
        if (dut.shot_in_valid === 1'b1 && dut.shot_in_ready === 1'b1)
            shots++;
    end

    // Silent on a pass, so that the bench's BENCH PASS stays its last line
    final begin
        if (workload && shots < 1000)
            $error("access probe: the workload took only %0d shots", shots);
        if (workload && output_accesses != 0)
            $error("access probe: the output macro was enabled %0d times, where every word takes the bypass",
                   output_accesses);
        if (workload && residual_reads * 2 > shots)
            $error("access probe: residual bank 0 read %0d times for %0d shots, where most shots reuse their nodes",
                   residual_reads, shots);
    end

endmodule

bind dcu_tb dcu_access_probe u_access_probe (.clk(core_clk));
