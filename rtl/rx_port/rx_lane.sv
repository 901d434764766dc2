// RX lane path

module rx_lane #(
    parameter int LANE_ID = 0
) (
    input  logic        clk_root,
    input  logic        clk,
    input  logic        rst_n,
    input  logic [39:0] rx_data,
    input  logic        sync_n,
    input  logic        conf_rx_enable,
    input  logic [1:0]  conf_log2_f,
    input  logic [4:0]  conf_k_minus_1,
    input  logic        conf_scrambling,
    input  logic [7:0]  conf_did,
    input  logic [3:0]  conf_bid,
    input  logic [7:0]  conf_m_minus_1,
    input  logic [4:0]  conf_s_minus_1,
    output logic [45:0] entry,
    output logic        entry_start,
    output logic        restart,
    output logic        cgs_done,
    output logic        code_error,
    output logic        ilas_error
);

    logic        enable_sync;
    logic [1:0]  log2_f_q;
    logic [4:0]  k_minus_1_q;
    logic [4:0]  mframe_last_q;
    logic        scrambling_q;
    logic [7:0]  did_q;
    logic [3:0]  bid_q;
    logic [7:0]  m_minus_1_q;
    logic [4:0]  s_minus_1_q;
    logic [6:0]  mframe_words;

    logic        sync_n_sync;
    logic        sync_n_previous_q;
    logic        restart_q;

    logic [39:0] aligned;
    logic [4:0]  disparity_chain;
    logic [31:0] decoded_octets;
    logic [3:0]  decoded_control;
    logic [3:0]  decoded_not_in_table;
    logic [3:0]  decoded_disparity;
    logic [31:0] decoded_octets_q;
    logic [3:0]  decoded_control_q;
    logic [3:0]  decoded_not_in_table_q;
    logic [3:0]  decoded_disparity_q;
    logic        rd_q;
    logic        cs_data;

    logic [31:0] octet_octets;
    logic [3:0]  octet_control;
    logic [3:0]  octet_not_in_table;
    logic [3:0]  octet_disparity;
    logic        octet_start;

    logic [31:0] ilas_octets;
    logic [3:0]  ilas_control;
    logic [3:0]  ilas_not_in_table;
    logic [3:0]  ilas_disparity;
    logic        ilas_start;
    logic        ilas_flag;
    logic        ilas_data;
    logic [3:0]  ilas_frame_end;
    logic [3:0]  ilas_mframe_end;

    logic [31:0] restore_octets;
    logic [3:0]  restore_control;
    logic [3:0]  restore_not_in_table;
    logic [3:0]  restore_disparity;
    logic        restore_start;
    logic        restore_ilas;
    logic        restore_data;

    logic [31:0] plain_octets;
    logic [3:0]  plain_control;
    logic [3:0]  plain_not_in_table;
    logic [3:0]  plain_disparity;
    logic        plain_start;
    logic        plain_ilas;

    // Synchronize the enable on the ungated clock, so that a lane held in reset still loads its copy
    sync_cell #(
        .WIDTH (1)
    ) u_enable_sync (
        .clk (clk_root),
        .d   (conf_rx_enable),
        .q   (enable_sync)
    );

    // Load the configuration copy while the link is disabled
    assign mframe_words = 7'(((9'(conf_k_minus_1) + 9'd1) << conf_log2_f) >> 2);

    always_ff @(posedge clk_root) begin
        if (!enable_sync) begin
            log2_f_q <= conf_log2_f;
            k_minus_1_q <= conf_k_minus_1;
            mframe_last_q <= 5'(mframe_words - 7'd1);
            scrambling_q <= conf_scrambling;
            did_q <= conf_did;
            bid_q <= conf_bid;
            m_minus_1_q <= conf_m_minus_1;
            s_minus_1_q <= conf_s_minus_1;
        end
    end

    // Detect the falling edge of sync_n
    sync_cell #(
        .WIDTH (1)
    ) u_sync_n_sync (
        .clk (clk),
        .d   (sync_n),
        .q   (sync_n_sync)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sync_n_previous_q <= 1'b0;
            restart_q <= 1'b0;
        end else begin
            sync_n_previous_q <= sync_n_sync;
            restart_q <= sync_n_previous_q && !sync_n_sync;
        end
    end

    // Align to the comma
    comma_align u_comma_align (
        .clk     (clk),
        .rst_n   (rst_n),
        .rx_data (rx_data),
        .hold    (cs_data),
        .aligned (aligned)
    );

    // Decode four code groups in order
    assign disparity_chain[0] = rd_q;

    dec_8b10b u_decoder_0 (
        .code            (aligned[9:0]),
        .rd_in           (disparity_chain[0]),
        .octet           (decoded_octets[7:0]),
        .control         (decoded_control[0]),
        .not_in_table    (decoded_not_in_table[0]),
        .disparity_error (decoded_disparity[0]),
        .rd_out          (disparity_chain[1])
    );

    dec_8b10b u_decoder_1 (
        .code            (aligned[19:10]),
        .rd_in           (disparity_chain[1]),
        .octet           (decoded_octets[15:8]),
        .control         (decoded_control[1]),
        .not_in_table    (decoded_not_in_table[1]),
        .disparity_error (decoded_disparity[1]),
        .rd_out          (disparity_chain[2])
    );

    dec_8b10b u_decoder_2 (
        .code            (aligned[29:20]),
        .rd_in           (disparity_chain[2]),
        .octet           (decoded_octets[23:16]),
        .control         (decoded_control[2]),
        .not_in_table    (decoded_not_in_table[2]),
        .disparity_error (decoded_disparity[2]),
        .rd_out          (disparity_chain[3])
    );

    dec_8b10b u_decoder_3 (
        .code            (aligned[39:30]),
        .rd_in           (disparity_chain[3]),
        .octet           (decoded_octets[31:24]),
        .control         (decoded_control[3]),
        .not_in_table    (decoded_not_in_table[3]),
        .disparity_error (decoded_disparity[3]),
        .rd_out          (disparity_chain[4])
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_q <= 1'b0;
        end else begin
            rd_q <= disparity_chain[4];
        end
    end

    always_ff @(posedge clk) begin
        decoded_octets_q <= decoded_octets;
        decoded_control_q <= decoded_control;
        decoded_not_in_table_q <= decoded_not_in_table;
        decoded_disparity_q <= decoded_disparity;
    end

    // Synchronize code groups
    cgs_sync u_cgs_sync (
        .clk             (clk),
        .rst_n           (rst_n),
        .restart         (restart_q),
        .octets          (decoded_octets_q),
        .control         (decoded_control_q),
        .not_in_table    (decoded_not_in_table_q),
        .disparity_error (decoded_disparity_q),
        .ilas_start      (octet_start),
        .cs_data         (cs_data),
        .code_error      (code_error)
    );

    // Put the ILAS start in octet 0
    octet_align u_octet_align (
        .clk                 (clk),
        .rst_n               (rst_n),
        .cs_data             (cs_data),
        .octets              (decoded_octets_q),
        .control             (decoded_control_q),
        .not_in_table        (decoded_not_in_table_q),
        .disparity_error     (decoded_disparity_q),
        .octets_out          (octet_octets),
        .control_out         (octet_control),
        .not_in_table_out    (octet_not_in_table),
        .disparity_error_out (octet_disparity),
        .start               (octet_start)
    );

    // Check the ILAS and place each word in its multiframe
    ilas_check #(
        .LANE_ID (LANE_ID)
    ) u_ilas_check (
        .clk                 (clk),
        .rst_n               (rst_n),
        .restart             (restart_q),
        .log2_f              (log2_f_q),
        .k_minus_1           (k_minus_1_q),
        .mframe_last         (mframe_last_q),
        .scrambling          (scrambling_q),
        .did                 (did_q),
        .bid                 (bid_q),
        .m_minus_1           (m_minus_1_q),
        .s_minus_1           (s_minus_1_q),
        .octets              (octet_octets),
        .control             (octet_control),
        .not_in_table        (octet_not_in_table),
        .disparity_error     (octet_disparity),
        .start               (octet_start),
        .octets_out          (ilas_octets),
        .control_out         (ilas_control),
        .not_in_table_out    (ilas_not_in_table),
        .disparity_error_out (ilas_disparity),
        .start_out           (ilas_start),
        .ilas_out            (ilas_flag),
        .data_out            (ilas_data),
        .frame_end_out       (ilas_frame_end),
        .mframe_end_out      (ilas_mframe_end),
        .ilas_error          (ilas_error)
    );

    // Restore replaced characters
    char_restore u_char_restore (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scrambling          (scrambling_q),
        .octets              (ilas_octets),
        .control             (ilas_control),
        .not_in_table        (ilas_not_in_table),
        .disparity_error     (ilas_disparity),
        .start               (ilas_start),
        .ilas                (ilas_flag),
        .data                (ilas_data),
        .frame_end           (ilas_frame_end),
        .mframe_end          (ilas_mframe_end),
        .octets_out          (restore_octets),
        .control_out         (restore_control),
        .not_in_table_out    (restore_not_in_table),
        .disparity_error_out (restore_disparity),
        .start_out           (restore_start),
        .ilas_out            (restore_ilas),
        .data_out            (restore_data)
    );

    // Descramble the data phase
    descrambler u_descrambler (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scrambling          (scrambling_q),
        .octets              (restore_octets),
        .control             (restore_control),
        .not_in_table        (restore_not_in_table),
        .disparity_error     (restore_disparity),
        .start               (restore_start),
        .ilas                (restore_ilas),
        .data                (restore_data),
        .octets_out          (plain_octets),
        .control_out         (plain_control),
        .not_in_table_out    (plain_not_in_table),
        .disparity_error_out (plain_disparity),
        .start_out           (plain_start),
        .ilas_out            (plain_ilas)
    );

    // Pack the buffer entry
    assign entry = {1'b0, plain_disparity, plain_not_in_table, plain_ilas, plain_control, plain_octets};
    // Take an ILAS start only while sync_n is high. An ILAS that was under way
    // when sync_n fell still arrives for up to the link delay, and is stale.
    assign entry_start = plain_start && sync_n_previous_q;
    assign restart = restart_q;
    assign cgs_done = cs_data;

endmodule
