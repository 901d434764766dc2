// Beats to TX blocks

module gearbox_out (
    // The data registers need no reset, because the framers send zero until they start.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         dev_clk,
    input  logic         dev_rst_n,
    input  logic         frm_clk,
    input  logic         frm_rst_n,
    input  logic [127:0] beat_data,
    input  logic [8:0]   position,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [511:0] block_data
);

    logic [127:0] beat_q;
    logic [2:0][127:0] hold_q;
    logic [511:0] block_next;

    // Register the beat (edge 4)
    always_ff @(posedge dev_clk) begin
        beat_q <= beat_data;
    end

    // Park beats 0 to 2 until the frm_clk edge
    always_ff @(posedge dev_clk) begin
        for (int b = 0; b < 3; b++) begin
            if (position[1:0] == 2'(b)) begin
                hold_q[b] <= beat_q;
            end
        end
    end

    // Interleave the beats into each TX lane's block, first octet on top
    // The loops run over genvars, because Icarus selects within an element of a packed array only at a constant index.
    for (genvar j = 0; j < 8; j++) begin : g_lane
        for (genvar b = 0; b < 3; b++) begin : g_beat
            assign block_next[64*j + 16*b +: 8] = hold_q[b][16*j + 8 +: 8];
            assign block_next[64*j + 16*b + 8 +: 8] = hold_q[b][16*j +: 8];
        end
        assign block_next[64*j + 48 +: 8] = beat_q[16*j + 8 +: 8];
        assign block_next[64*j + 56 +: 8] = beat_q[16*j +: 8];
    end

    // Take all four beats at the edge that ends beat 3
    always_ff @(posedge frm_clk) begin
        block_data <= block_next;
    end

endmodule
