// Character restoration

module char_restore (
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
    input  logic [3:0]  frame_end,
    input  logic [3:0]  mframe_end,
    output logic [31:0] octets_out,
    output logic [3:0]  control_out,
    output logic [3:0]  not_in_table_out,
    output logic [3:0]  disparity_error_out,
    output logic        start_out,
    output logic        ilas_out,
    output logic        data_out
);

    logic [7:0]  last_octet [5];
    logic [31:0] restored;
    logic [3:0]  restored_control;
    logic [3:0]  replace;
    logic [7:0]  last_q;
    logic [31:0] octets_q;
    logic [3:0]  control_q;
    logic [3:0]  not_in_table_q;
    logic [3:0]  disparity_error_q;
    logic        start_q;
    logic        ilas_q;
    logic        data_q;

    // Replace /F/ and /A/ in order, each from the last octet of the frame before
    always_comb begin
        last_octet[0] = last_q;
        for (int k = 0; k < 4; k++) begin
            replace[k] = data && frame_end[k] && control[k]
                         && ((octets[8*k +: 8] == 8'hFC) || (mframe_end[k] && (octets[8*k +: 8] == 8'h7C)));
            if (replace[k] && !scrambling) begin
                restored[8*k +: 8] = last_octet[k];
            end else begin
                restored[8*k +: 8] = octets[8*k +: 8];
            end
            restored_control[k] = control[k] && !replace[k];
            if (frame_end[k]) begin
                last_octet[k+1] = restored[8*k +: 8];
            end else begin
                last_octet[k+1] = last_octet[k];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_q <= 8'h00;
        end else begin
            last_q <= last_octet[4];
        end
    end

    // Register the word and its flags
    always_ff @(posedge clk) begin
        octets_q <= restored;
        control_q <= restored_control;
        not_in_table_q <= not_in_table;
        disparity_error_q <= disparity_error;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_q <= 1'b0;
            ilas_q <= 1'b0;
            data_q <= 1'b0;
        end else begin
            start_q <= start;
            ilas_q <= ilas;
            data_q <= data;
        end
    end

    assign octets_out = octets_q;
    assign control_out = control_q;
    assign not_in_table_out = not_in_table_q;
    assign disparity_error_out = disparity_error_q;
    assign start_out = start_q;
    assign ilas_out = ilas_q;
    assign data_out = data_q;

endmodule
