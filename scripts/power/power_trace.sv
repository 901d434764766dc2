// Workload bench with a traced window

`timescale 1ns/1ps

module power_trace;

    gbx_top_tb bench ();

    string dump_path;
    longint from_ps;
    longint to_ps;

    // Trace the design under test from one time to another, then stop
    initial begin
        if ($value$plusargs("vcd=%s", dump_path)) begin
            if (!$value$plusargs("vcd_from_ps=%d", from_ps) || !$value$plusargs("vcd_to_ps=%d", to_ps)) begin
                $display("power_trace: +vcd needs +vcd_from_ps and +vcd_to_ps");
                $finish;
            end
            #(real'(from_ps) / 1000.0);
            $dumpfile(dump_path);
            $dumpvars(0, bench.dut);
            $display("power_trace: tracing from %0d ps", from_ps);
            #(real'(to_ps - from_ps) / 1000.0);
            $dumpflush;
            $display("power_trace: window ends at %0d ps", to_ps);
            $finish;
        end
    end

endmodule
