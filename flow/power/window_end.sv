// Ends the workload run at the close of the line-rate window, for its activity.
`timescale 1ns/1ps
module window_end;

    real end_ns;

    initial begin
        if (!$value$plusargs("window_end_ns=%f", end_ns))
            $fatal(1, "window_end: no +window_end_ns");
        #(end_ns);
        $display("WINDOW END %0.1f ns", $realtime);
        $finish;
    end

endmodule
