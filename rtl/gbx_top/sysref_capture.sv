// SYSREF capture

module sysref_capture (
    input  logic dev_clk,
    input  logic dev_rst_n,
    input  logic sysref,
    input  logic armed,
    input  logic at_terminal,
    output logic align,
    output logic moved
);

    logic sample_q;
    logic previous_q;
    logic capture;

    // Sample the pin once, and keep the value of the cycle before
    always_ff @(posedge dev_clk) begin
        if (!dev_rst_n) begin
            sample_q   <= 1'b0;
            previous_q <= 1'b0;
        end else begin
            sample_q   <= sysref;
            previous_q <= sample_q;
        end
    end

    // Detect the rising edge
    assign capture = sample_q && !previous_q;

    // Load the counters while armed, otherwise check their phase
    assign align = capture && armed;
    assign moved = capture && !armed && !at_terminal;

endmodule
