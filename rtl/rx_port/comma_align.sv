// Comma alignment

module comma_align (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [39:0] rx_data,
    input  logic        hold,
    output logic [39:0] aligned
);

    // K28.5 with bit a in bit 0
    localparam logic [9:0] COMMA_NEGATIVE = 10'b0101111100;
    localparam logic [9:0] COMMA_POSITIVE = 10'b1010000011;

    logic [39:0] word_q;
    logic [39:0] previous_q;
    logic [79:0] window;
    logic [39:0] match;
    logic        found;
    logic [3:0]  first_offset;
    logic [3:0]  offset_q;
    logic [39:0] aligned_q;

    // Register the PHY word and the one before it
    always_ff @(posedge clk) begin
        word_q <= rx_data;
        previous_q <= word_q;
    end

    assign window = {word_q, previous_q};

    // Compare every offset
    always_comb begin
        for (int position = 0; position < 40; position++) begin
            match[position] = (window[position +: 10] == COMMA_NEGATIVE) || (window[position +: 10] == COMMA_POSITIVE);
        end
    end

    // Take the lowest offset, modulo 10
    always_comb begin
        found = 1'b0;
        first_offset = 4'd0;
        for (int position = 39; position >= 0; position--) begin
            if (match[position]) begin
                found = 1'b1;
                first_offset = 4'(position % 10);
            end
        end
    end

    // Hold the offset while the lane is in CS_DATA, because /F/ followed by D20.x hides a K28.5.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            offset_q <= 4'd0;
        end else if (!hold && found) begin
            offset_q <= first_offset;
        end
    end

    // Select the aligned word
    always_ff @(posedge clk) begin
        aligned_q <= window[7'(offset_q) +: 40];
    end

    assign aligned = aligned_q;

endmodule
