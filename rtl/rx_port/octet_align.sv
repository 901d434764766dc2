// Octet alignment

module octet_align (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cs_data,
    input  logic [31:0] octets,
    input  logic [3:0]  control,
    input  logic [3:0]  not_in_table,
    input  logic [3:0]  disparity_error,
    output logic [31:0] octets_out,
    output logic [3:0]  control_out,
    output logic [3:0]  not_in_table_out,
    output logic [3:0]  disparity_error_out,
    output logic        start
);

    logic [31:0] octets_q;
    logic [3:0]  control_q;
    logic [3:0]  not_in_table_q;
    logic [3:0]  disparity_error_q;
    logic [3:0]  comma;
    logic [3:0]  lane_start;
    logic [3:0]  hit;
    logic        found;
    logic [1:0]  position;
    logic        locked_q;
    logic [1:0]  rotation_q;
    logic        pending_q;
    logic [63:0] octet_pair;
    logic [7:0]  control_pair;
    logic [7:0]  not_in_table_pair;
    logic [7:0]  disparity_pair;
    logic [31:0] octets_out_q;
    logic [3:0]  control_out_q;
    logic [3:0]  not_in_table_out_q;
    logic [3:0]  disparity_error_out_q;
    logic        start_q;
    logic        comma_last_q;
    logic [2:0]  flag_index;

    // Find /K/ and /R/ octets
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            comma[k] = control[k] && (octets[8*k +: 8] == 8'hBC) && !not_in_table[k] && !disparity_error[k];
            lane_start[k] = control[k] && (octets[8*k +: 8] == 8'h1C) && !not_in_table[k] && !disparity_error[k];
        end
    end

    // Mark an /R/ that follows /K/, the previous word's octet 3 included
    assign hit[0] = lane_start[0] && comma_last_q;
    assign hit[1] = lane_start[1] && comma[0];
    assign hit[2] = lane_start[2] && comma[1];
    assign hit[3] = lane_start[3] && comma[2];

    always_comb begin
        found = 1'b0;
        position = 2'd0;
        for (int k = 3; k >= 0; k--) begin
            if (hit[k]) begin
                found = 1'b1;
                position = 2'(k);
            end
        end
    end

    // Delay the word by one cycle
    always_ff @(posedge clk) begin
        octets_q <= octets;
        control_q <= control;
        not_in_table_q <= not_in_table;
        disparity_error_q <= disparity_error;
        comma_last_q <= comma[3];
    end

    // Lock the rotation on the first /R/ until CS_INIT or the next CGS
    // A word of four K28.5 means that the transmitter is back in CGS, so the
    // next /R/ starts a new ILAS even if the lane never left CS_DATA.
    always_ff @(posedge clk) begin
        if (!rst_n || !cs_data) begin
            locked_q <= 1'b0;
            pending_q <= 1'b0;
        end else begin
            locked_q <= (locked_q && !(&comma)) || found;
            pending_q <= !locked_q && found;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rotation_q <= 2'd0;
        end else if (cs_data && !locked_q && found) begin
            rotation_q <= position;
        end
    end

    // Rotate octets r to r + 3 of the stream into one word
    assign octet_pair = {octets, octets_q};
    assign control_pair = {control, control_q};
    assign not_in_table_pair = {not_in_table, not_in_table_q};
    assign disparity_pair = {disparity_error, disparity_error_q};

    assign flag_index = {1'b0, rotation_q};

    always_ff @(posedge clk) begin
        octets_out_q <= octet_pair[8*rotation_q +: 32];
        control_out_q <= control_pair[flag_index +: 4];
        not_in_table_out_q <= not_in_table_pair[flag_index +: 4];
        disparity_error_out_q <= disparity_pair[flag_index +: 4];
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !cs_data) begin
            start_q <= 1'b0;
        end else begin
            start_q <= pending_q;
        end
    end

    assign octets_out = octets_out_q;
    assign control_out = control_out_q;
    assign not_in_table_out = not_in_table_out_q;
    assign disparity_error_out = disparity_error_out_q;
    assign start = start_q;

endmodule
