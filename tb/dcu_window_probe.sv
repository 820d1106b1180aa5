// ----------------------------------------------------------------------
// dcu_window_probe.sv    Sustained-rate window of the workload run
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module dcu_window_probe #(
    parameter longint FIRST_SHOT = 200
) (
    input longint taken_total
);

    realtime first_ns = -1.0;
    realtime last_ns  = -1.0;

    always @(taken_total) begin
        if (taken_total == FIRST_SHOT)
            first_ns = $realtime;
        if (taken_total > 0)
            last_ns = $realtime;
    end

    final begin
        $display("WINDOW from_ns %0.3f to_ns %0.3f shots %0d end_ns %0.3f",
                 first_ns, last_ns, taken_total, $realtime);
    end

endmodule

bind dcu_tb dcu_window_probe u_window_probe (.taken_total(taken_total));
