// Lane data to bank writes

module gearbox_in (
    input  logic         dev_clk,
    input  logic         dev_rst_n,
    input  logic [511:0] lane_data,
    input  logic [8:0]   position,
    input  logic [4:0]   release_offset,
    output logic [15:0]  bank_wen,
    output logic [5:0]   bank_waddr,
    output logic [15:0]  bank_whalf,
    output logic [127:0] bank_wdata
);

    logic [1:0]   beat;
    logic [3:0]   group_q;
    logic [3:0]   half_q;
    logic [6:0]   write_block;
    logic [6:1]   write_block_q;
    logic [127:0] word_q;

    assign beat = position[1:0];

    // Take this beat's four lanes
    always_ff @(posedge dev_clk) begin
        word_q <= lane_data[128*beat +: 128];
    end

    // Place the words at the position of their octet 0
    assign write_block = position[8:2] - 7'(release_offset) - 7'd3;

    always_ff @(posedge dev_clk) begin
        write_block_q <= write_block[6:1];
    end

    // Enable the banks of this beat's lanes
    always_ff @(posedge dev_clk) begin
        if (!dev_rst_n) begin
            group_q <= 4'b0000;
        end else begin
            group_q <= 4'b0001 << beat;
        end
    end

    // Select the half for each group with a register of its own
    // A single half register would drive all 1,024 mask pins of the field. Each
    // group's copy is set only in the beat that the group writes, so synthesis
    // keeps the four apart and each drives the 256 mask pins of its own banks.
    always_ff @(posedge dev_clk) begin
        for (int group = 0; group < 4; group++) begin
            half_q[group] <= (beat == 2'(group)) && write_block[0];
        end
    end

    assign bank_wen = {{4{group_q[3]}}, {4{group_q[2]}}, {4{group_q[1]}}, {4{group_q[0]}}};
    assign bank_waddr = write_block_q[6:1];
    assign bank_whalf = {{4{half_q[3]}}, {4{half_q[2]}}, {4{half_q[1]}}, {4{half_q[0]}}};
    assign bank_wdata = word_q;

endmodule
