// 64b/66b framer

module framer_66b (
    input  logic        frm_clk,
    input  logic        frm_rst_n,
    input  logic        tx_on,
    input  logic        block_zero_next,
    input  logic        tx_scrambling,
    input  logic [63:0] block,
    output logic [65:0] tx_data
);

    // x^12 + x^9 + x^8 + x^3 + x^2 + x + 1
    localparam logic [11:0] CRC_POLY = 12'h30F;

    // Header bits outside the CRC fields: blocks 3, 7, 11, 15, 19, 23, 25, 26 and 31
    localparam logic [31:0] HEADER_MARKS = 32'h8688_8888;

    logic        running_q;
    logic        scrambling_q;
    logic [4:0]  block_index_q;
    logic [11:0] crc_q;
    logic [11:0] crc_sent_q;

    logic        running_next;
    logic        scrambling;
    logic [4:0]  block_index_next;
    logic [63:0] payload;
    logic [11:0] crc_next;
    logic [11:0] crc_sent_next;
    logic [3:0]  crc_bit;
    logic        header;

    // Scramble one block after the last 58 sent bits (oldest in bit 0)
    function automatic logic [63:0] scramble(input logic [57:0] history, input logic [63:0] data, input logic enable);
        logic [121:0] sent;
        sent = {64'd0, history};
        for (int i = 0; i < 64; i++) begin
            sent[58 + i] = data[i] ^ (enable & (sent[i + 19] ^ sent[i]));
        end
        return sent[121:58];
    endfunction

    // Advance the CRC over one block, bit 0 first
    function automatic logic [11:0] crc_update(input logic [11:0] crc_in, input logic [63:0] data);
        logic [11:0] crc;
        logic        feedback;
        crc = crc_in;
        for (int i = 0; i < 64; i++) begin
            feedback = data[i] ^ crc[11];
            crc = {crc[10:0], 1'b0} ^ (feedback ? CRC_POLY : 12'h000);
        end
        return crc;
    endfunction

    // Start at block 0 after tx_on rises, stop as soon as it falls
    assign running_next = tx_on & (running_q | block_zero_next);
    assign block_index_next = block_zero_next ? 5'd0 : block_index_q + 5'd1;

    // Keep the scrambling copy while stopped
    always_ff @(posedge frm_clk) begin
        if (!running_q) begin
            scrambling_q <= tx_scrambling;
        end
    end

    assign scrambling = running_q ? scrambling_q : tx_scrambling;

    // Scramble the payload after the last 58 bits sent, which the output register still holds
    assign payload = scramble(tx_data[65:8], block, scrambling);

    // Restart the CRC at block 0 and send the finished one in the next multiblock
    assign crc_next = crc_update((block_index_next == 5'd0) ? 12'h000 : crc_q, payload);
    assign crc_sent_next = (block_index_next == 5'd0) ? crc_q : crc_sent_q;

    // Pick the sync header bit
    assign crc_bit = 4'(3 * int'(block_index_next[3:2]) + int'(block_index_next[1:0]));

    always_comb begin
        if (!block_index_next[4] && (block_index_next[1:0] != 2'd3)) begin
            header = crc_sent_next[11 - crc_bit];
        end else begin
            header = HEADER_MARKS[block_index_next];
        end
    end

    // Load the next block, or zero while stopped
    always_ff @(posedge frm_clk) begin
        if (!frm_rst_n || !running_next) begin
            running_q <= 1'b0;
            crc_q <= '0;
            crc_sent_q <= '0;
            tx_data <= '0;
        end else begin
            running_q <= 1'b1;
            crc_q <= crc_next;
            crc_sent_q <= crc_sent_next;
            tx_data <= {payload, header, ~header};
        end
    end

    always_ff @(posedge frm_clk) begin
        block_index_q <= block_index_next;
    end

endmodule
