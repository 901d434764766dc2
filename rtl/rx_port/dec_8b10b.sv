// 8b/10b decoder

module dec_8b10b (
    input  logic [9:0] code,
    input  logic       rd_in,
    output logic [7:0] octet,
    output logic       control,
    output logic       not_in_table,
    output logic       disparity_error,
    output logic       rd_out
);

    // Bit 0 of code is a, so the sub-blocks are written here in the order of transmission.
    logic [5:0] abcdei;
    logic [3:0] fghj;
    logic [3:0] fghj_data;
    logic [4:0] low_bits;
    logic [2:0] high_bits;
    logic       six_valid;
    logic       four_valid;
    logic       k28;
    logic       alternate_seven;
    logic       primary_seven;
    logic       k_seven_group;
    logic       alternate_group_negative;
    logic       alternate_group_positive;
    logic [2:0] six_ones;
    logic [2:0] four_ones;
    logic       rd_middle;
    logic       six_error;
    logic       four_error;

    assign abcdei = {code[0], code[1], code[2], code[3], code[4], code[5]};
    assign fghj = {code[6], code[7], code[8], code[9]};

    // Decode the 6b sub-block
    always_comb begin
        six_valid = 1'b1;
        k28 = 1'b0;
        case (abcdei)
            6'b100111, 6'b011000: low_bits = 5'd0;
            6'b011101, 6'b100010: low_bits = 5'd1;
            6'b101101, 6'b010010: low_bits = 5'd2;
            6'b110001:            low_bits = 5'd3;
            6'b110101, 6'b001010: low_bits = 5'd4;
            6'b101001:            low_bits = 5'd5;
            6'b011001:            low_bits = 5'd6;
            6'b111000, 6'b000111: low_bits = 5'd7;
            6'b111001, 6'b000110: low_bits = 5'd8;
            6'b100101:            low_bits = 5'd9;
            6'b010101:            low_bits = 5'd10;
            6'b110100:            low_bits = 5'd11;
            6'b001101:            low_bits = 5'd12;
            6'b101100:            low_bits = 5'd13;
            6'b011100:            low_bits = 5'd14;
            6'b010111, 6'b101000: low_bits = 5'd15;
            6'b011011, 6'b100100: low_bits = 5'd16;
            6'b100011:            low_bits = 5'd17;
            6'b010011:            low_bits = 5'd18;
            6'b110010:            low_bits = 5'd19;
            6'b001011:            low_bits = 5'd20;
            6'b101010:            low_bits = 5'd21;
            6'b011010:            low_bits = 5'd22;
            6'b111010, 6'b000101: low_bits = 5'd23;
            6'b110011, 6'b001100: low_bits = 5'd24;
            6'b100110:            low_bits = 5'd25;
            6'b010110:            low_bits = 5'd26;
            6'b110110, 6'b001001: low_bits = 5'd27;
            6'b001110:            low_bits = 5'd28;
            6'b101110, 6'b010001: low_bits = 5'd29;
            6'b011110, 6'b100001: low_bits = 5'd30;
            6'b101011, 6'b010100: low_bits = 5'd31;
            6'b001111, 6'b110000: begin
                low_bits = 5'd28;
                k28 = 1'b1;
            end
            default: begin
                low_bits = 5'd0;
                six_valid = 1'b0;
            end
        endcase
    end

    // Complement the 4b sub-block of K28 at positive disparity
    assign fghj_data = (abcdei == 6'b110000) ? ~fghj : fghj;

    // Decode the 4b sub-block
    always_comb begin
        four_valid = 1'b1;
        case (fghj_data)
            4'b1011, 4'b0100: high_bits = 3'd0;
            4'b1001:          high_bits = 3'd1;
            4'b0101:          high_bits = 3'd2;
            4'b1100, 4'b0011: high_bits = 3'd3;
            4'b1101, 4'b0010: high_bits = 3'd4;
            4'b1010:          high_bits = 3'd5;
            4'b0110:          high_bits = 3'd6;
            4'b1110, 4'b0001: high_bits = 3'd7;
            4'b0111, 4'b1000: high_bits = 3'd7;
            default: begin
                high_bits = 3'd0;
                four_valid = 1'b0;
            end
        endcase
    end

    assign octet = {high_bits, low_bits};

    // Classify the two forms of x.7
    assign alternate_seven = (fghj == 4'b0111) || (fghj == 4'b1000);
    assign primary_seven = (fghj == 4'b1110) || (fghj == 4'b0001);
    assign k_seven_group = !k28 && ((low_bits == 5'd23) || (low_bits == 5'd27) || (low_bits == 5'd29) || (low_bits == 5'd30));
    assign alternate_group_negative = (low_bits == 5'd17) || (low_bits == 5'd18) || (low_bits == 5'd20);
    assign alternate_group_positive = (low_bits == 5'd11) || (low_bits == 5'd13) || (low_bits == 5'd14);

    assign control = six_valid && four_valid && (k28 || (k_seven_group && alternate_seven));

    // Flag codes outside the table
    always_comb begin
        not_in_table = !six_valid || !four_valid;
        if (alternate_seven && !k28 && !k_seven_group) begin
            if (fghj == 4'b0111) begin
                not_in_table = not_in_table || !alternate_group_negative;
            end else begin
                not_in_table = not_in_table || !alternate_group_positive;
            end
        end
        if (primary_seven) begin
            if (fghj == 4'b1110) begin
                not_in_table = not_in_table || k28 || alternate_group_negative;
            end else begin
                not_in_table = not_in_table || k28 || alternate_group_positive;
            end
        end
    end

    // Count ones in each sub-block
    assign six_ones = 3'(abcdei[0]) + 3'(abcdei[1]) + 3'(abcdei[2]) + 3'(abcdei[3]) + 3'(abcdei[4]) + 3'(abcdei[5]);
    assign four_ones = 3'(fghj[0]) + 3'(fghj[1]) + 3'(fghj[2]) + 3'(fghj[3]);

    // Check and carry the running disparity
    always_comb begin
        six_error = 1'b0;
        rd_middle = rd_in;
        if (six_ones > 3'd3) begin
            six_error = rd_in;
            rd_middle = 1'b1;
        end else if (six_ones < 3'd3) begin
            six_error = !rd_in;
            rd_middle = 1'b0;
        end else if (abcdei == 6'b000111) begin
            six_error = !rd_in;
            rd_middle = 1'b1;
        end else if (abcdei == 6'b111000) begin
            six_error = rd_in;
            rd_middle = 1'b0;
        end
    end

    always_comb begin
        four_error = 1'b0;
        rd_out = rd_middle;
        if (four_ones > 3'd2) begin
            four_error = rd_middle;
            rd_out = 1'b1;
        end else if (four_ones < 3'd2) begin
            four_error = !rd_middle;
            rd_out = 1'b0;
        end else if (fghj == 4'b0011) begin
            four_error = !rd_middle;
            rd_out = 1'b1;
        end else if (fghj == 4'b1100) begin
            four_error = rd_middle;
            rd_out = 1'b0;
        end
    end

    assign disparity_error = six_error || four_error;

endmodule
