// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic clear_n;
    logic stage1_q;
    logic stage2_q;

    // Hold the flops out of clear during shift so that the chains see no reset.
    assign clear_n = rst_n_in | scan_mode;

    // Assert at once, release on the second edge
    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    assign rst_n_out = stage2_q | scan_mode;

endmodule
