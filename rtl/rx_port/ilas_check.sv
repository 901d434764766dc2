// ILAS check

module ilas_check #(
    parameter int LANE_ID = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,
    input  logic [1:0]  log2_f,
    input  logic [4:0]  k_minus_1,
    input  logic [4:0]  mframe_last,
    input  logic        scrambling,
    input  logic [7:0]  did,
    input  logic [3:0]  bid,
    input  logic [7:0]  m_minus_1,
    input  logic [4:0]  s_minus_1,
    input  logic [31:0] octets,
    input  logic [3:0]  control,
    input  logic [3:0]  not_in_table,
    input  logic [3:0]  disparity_error,
    input  logic        start,
    output logic [31:0] octets_out,
    output logic [3:0]  control_out,
    output logic [3:0]  not_in_table_out,
    output logic [3:0]  disparity_error_out,
    output logic        start_out,
    output logic        ilas_out,
    output logic        data_out,
    output logic [3:0]  frame_end_out,
    output logic [3:0]  mframe_end_out,
    output logic        ilas_error
);

    logic [7:0]  octet [4];
    logic        active;
    logic [4:0]  word_index;
    logic [2:0]  mframe;
    logic        last_word;
    logic        in_ilas;
    logic        started_q;
    logic [4:0]  word_index_q;
    logic [2:0]  mframe_q;
    logic [3:0]  frame_end;
    logic [7:0]  frame_minus_1;
    logic        configuration;
    logic        mismatch;
    logic [7:0]  checksum_q;
    logic        ilas_error_q;
    logic [31:0] octets_q;
    logic [3:0]  control_q;
    logic [3:0]  not_in_table_q;
    logic [3:0]  disparity_error_q;
    logic        start_q;
    logic        ilas_q;
    logic        data_q;
    logic [3:0]  frame_end_q;
    logic [3:0]  mframe_end_q;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            octet[k] = octets[8*k +: 8];
        end
    end

    // Place the word in the multiframe
    assign active = start || started_q;
    assign word_index = start ? 5'd0 : word_index_q;
    assign mframe = start ? 3'd0 : mframe_q;
    assign last_word = (word_index == mframe_last);
    assign in_ilas = active && (mframe != 3'd4);

    always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
            started_q <= 1'b0;
            word_index_q <= 5'd0;
            mframe_q <= 3'd0;
        end else if (active) begin
            started_q <= 1'b1;
            word_index_q <= last_word ? 5'd0 : word_index + 5'd1;
            mframe_q <= (last_word && in_ilas) ? mframe + 3'd1 : mframe;
        end
    end

    // Mark frame and multiframe ends
    always_comb begin
        case (log2_f)
            2'd1:    frame_end = 4'b1010;
            2'd2:    frame_end = 4'b1000;
            2'd3:    frame_end = word_index[0] ? 4'b1000 : 4'b0000;
            default: frame_end = 4'b1111;
        endcase
    end

    // Check the sequence and the link configuration
    assign frame_minus_1 = 8'((9'd1 << log2_f) - 9'd1);
    assign configuration = in_ilas && (mframe == 3'd1);

    always_comb begin
        mismatch = 1'b0;
        if (in_ilas && (word_index == 5'd0)) begin
            mismatch = mismatch || !(control[0] && (octet[0] == 8'h1C));
        end
        if (in_ilas && last_word) begin
            mismatch = mismatch || !(control[3] && (octet[3] == 8'h7C));
        end
        if (configuration && (word_index == 5'd0)) begin
            mismatch = mismatch || !(control[1] && (octet[1] == 8'h9C));
            mismatch = mismatch || control[2] || control[3];
            mismatch = mismatch || (octet[2] != did);
            mismatch = mismatch || (octet[3][3:0] != bid);
        end
        if (configuration && (word_index == 5'd1)) begin
            mismatch = mismatch || (|control);
            mismatch = mismatch || (octet[0][4:0] != 5'(LANE_ID));
            mismatch = mismatch || (octet[1][7] != scrambling);
            mismatch = mismatch || (octet[1][4:0] != 5'd1);
            mismatch = mismatch || (octet[2] != frame_minus_1);
            mismatch = mismatch || (octet[3][4:0] != k_minus_1);
        end
        if (configuration && (word_index == 5'd2)) begin
            mismatch = mismatch || (|control);
            mismatch = mismatch || (octet[0] != m_minus_1);
            mismatch = mismatch || (octet[1][4:0] != 5'd15);
            mismatch = mismatch || (octet[2][7:5] != 3'd1);
            mismatch = mismatch || (octet[2][4:0] != 5'd15);
            mismatch = mismatch || (octet[3][7:5] != 3'd1);
            mismatch = mismatch || (octet[3][4:0] != s_minus_1);
        end
        if (configuration && (word_index == 5'd3)) begin
            mismatch = mismatch || (|control);
            mismatch = mismatch || (octet[3] != checksum_q + octet[0]);
        end
    end

    // Sum configuration octets 0 to 9, octet 10 is added at the check
    always_ff @(posedge clk) begin
        if (word_index == 5'd0) begin
            checksum_q <= octet[2] + octet[3];
        end else begin
            checksum_q <= checksum_q + octet[0] + octet[1] + octet[2] + octet[3];
        end
    end

    // Hold the error until the next ILAS start
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ilas_error_q <= 1'b0;
        end else if (start) begin
            ilas_error_q <= mismatch;
        end else begin
            ilas_error_q <= ilas_error_q || mismatch;
        end
    end

    // Register the word and its flags
    always_ff @(posedge clk) begin
        octets_q <= octets;
        control_q <= control;
        not_in_table_q <= not_in_table;
        disparity_error_q <= disparity_error;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_q <= 1'b0;
            ilas_q <= 1'b0;
            data_q <= 1'b0;
            frame_end_q <= 4'b0000;
            mframe_end_q <= 4'b0000;
        end else begin
            start_q <= start;
            ilas_q <= in_ilas;
            data_q <= active && !in_ilas;
            frame_end_q <= active ? frame_end : 4'b0000;
            mframe_end_q <= (active && last_word) ? 4'b1000 : 4'b0000;
        end
    end

    assign octets_out = octets_q;
    assign control_out = control_q;
    assign not_in_table_out = not_in_table_q;
    assign disparity_error_out = disparity_error_q;
    assign start_out = start_q;
    assign ilas_out = ilas_q;
    assign data_out = data_q;
    assign frame_end_out = frame_end_q;
    assign mframe_end_out = mframe_end_q;
    assign ilas_error = ilas_error_q;

endmodule
