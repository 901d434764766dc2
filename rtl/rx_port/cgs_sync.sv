// Code-group synchronization

module cgs_sync (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        restart,
    input  logic [31:0] octets,
    input  logic [3:0]  control,
    input  logic [3:0]  not_in_table,
    input  logic [3:0]  disparity_error,
    input  logic        ilas_start,
    output logic        cs_data,
    output logic        code_error
);

    logic [3:0] comma;
    logic       all_comma;
    logic       word_error;
    logic       cs_data_q;
    logic [1:0] error_count_q;
    logic       code_error_q;

    // Classify the word
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            comma[k] = control[k] && (octets[8*k +: 8] == 8'hBC) && !not_in_table[k] && !disparity_error[k];
        end
    end

    assign all_comma = &comma;
    assign word_error = |not_in_table || |disparity_error;

    // Step between CS_INIT and CS_DATA
    always_ff @(posedge clk) begin
        if (!rst_n || restart) begin
            cs_data_q <= 1'b0;
            error_count_q <= 2'd0;
        end else if (!cs_data_q) begin
            cs_data_q <= all_comma;
            error_count_q <= 2'd0;
        end else if (word_error) begin
            cs_data_q <= (error_count_q != 2'd3);
            error_count_q <= error_count_q + 2'd1;
        end else begin
            error_count_q <= 2'd0;
        end
    end

    // Hold code errors until the next ILAS start
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            code_error_q <= 1'b0;
        end else begin
            code_error_q <= (code_error_q && !ilas_start) || (cs_data_q && word_error);
        end
    end

    assign cs_data = cs_data_q;
    assign code_error = code_error_q;

endmodule
