// Descrambler, 1 + x^14 + x^15

module descrambler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scrambling,
    input  logic [31:0] octets,
    input  logic [3:0]  control,
    input  logic [3:0]  not_in_table,
    input  logic [3:0]  disparity_error,
    input  logic        start,
    input  logic        ilas,
    input  logic        data,
    output logic [31:0] octets_out,
    output logic [3:0]  control_out,
    output logic [3:0]  not_in_table_out,
    output logic [3:0]  disparity_error_out,
    output logic        start_out,
    output logic        ilas_out
);

    logic [14:0] history_q;
    logic [46:0] stream;
    logic [31:0] plain;
    logic [31:0] octets_q;
    logic [3:0]  control_q;
    logic [3:0]  not_in_table_q;
    logic [3:0]  disparity_error_q;
    logic        start_q;
    logic        ilas_q;

    // Order the bits as received, oldest history bit first and bit 7 of each octet first
    always_comb begin
        stream[14:0] = history_q;
        for (int k = 0; k < 4; k++) begin
            for (int b = 0; b < 8; b++) begin
                stream[15 + 8*k + 7 - b] = octets[8*k + b];
            end
        end
    end

    // Descramble each bit from the bits 14 and 15 before it
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            for (int b = 0; b < 8; b++) begin
                plain[8*k + b] = stream[15 + 8*k + 7 - b] ^ stream[8*k + 7 - b + 1] ^ stream[8*k + 7 - b];
            end
        end
    end

    // Keep the last 15 received bits, the ILAS included
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            history_q <= 15'd0;
        end else begin
            history_q <= stream[46:32];
        end
    end

    // Register the word and its flags
    always_ff @(posedge clk) begin
        octets_q <= (scrambling && data) ? plain : octets;
        control_q <= control;
        not_in_table_q <= not_in_table;
        disparity_error_q <= disparity_error;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_q <= 1'b0;
            ilas_q <= 1'b0;
        end else begin
            start_q <= start;
            ilas_q <= ilas;
        end
    end

    assign octets_out = octets_q;
    assign control_out = control_q;
    assign not_in_table_out = not_in_table_q;
    assign disparity_error_out = disparity_error_q;
    assign start_out = start_q;
    assign ilas_out = ilas_q;

endmodule
