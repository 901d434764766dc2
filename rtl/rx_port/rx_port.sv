// RX port partition

module rx_port (
    input  logic [39:0] rx_data_0,
    input  logic [39:0] rx_data_1,
    input  logic        rx_lclk_0,
    input  logic        rx_lclk_1,
    input  logic        rx_rst_n_0,
    input  logic        rx_rst_n_1,
    input  logic        frm_clk,
    input  logic        frm_rst_n,
    input  logic        release_strobe,
    input  logic        sync_n,
    output logic        sync_req,
    output logic [31:0] lane_data_0,
    output logic [31:0] lane_data_1,
    input  logic        conf_rx_enable,
    input  logic [1:0]  conf_log2_f,
    input  logic [4:0]  conf_k_minus_1,
    input  logic        conf_scrambling,
    input  logic [7:0]  conf_did,
    input  logic [3:0]  conf_bid,
    input  logic [7:0]  conf_m_minus_1,
    input  logic [4:0]  conf_s_minus_1,
    output logic [1:0]  stat_cgs_done,
    output logic [1:0]  stat_code_error,
    output logic [1:0]  stat_ilas_error,
    output logic [1:0]  stat_running,
    output logic [1:0]  stat_late,
    output logic [1:0]  stat_buffer_error,
    input  logic        scan_clk,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [2:0]  scan_in,
    output logic [2:0]  scan_out
);

    logic        lane_root_0;
    logic        lane_root_1;
    logic        lane_clk_0;
    logic        lane_clk_1;
    logic        lane_rst_n_0;
    logic        lane_rst_n_1;
    logic        port_clk;
    logic        port_rst_n;
    logic        read_rst_n_0;
    logic        read_rst_n_1;

    logic        release_strobe_q;
    logic        sync_n_q;
    logic        sync_req_q;
    logic [1:0]  cgs_done_sync;

    logic [45:0] entry_0;
    logic [45:0] entry_1;
    logic        entry_start_0;
    logic        entry_start_1;
    logic        restart_0;
    logic        restart_1;
    logic        fault_0;
    logic        fault_1;

    // Clocks and resets
    port_clocking u_clocking (
        .rx_lclk_0    (rx_lclk_0),
        .rx_lclk_1    (rx_lclk_1),
        .rx_rst_n_0   (rx_rst_n_0),
        .rx_rst_n_1   (rx_rst_n_1),
        .frm_clk      (frm_clk),
        .frm_rst_n    (frm_rst_n),
        .scan_clk     (scan_clk),
        .scan_mode    (scan_mode),
        .scan_en      (scan_en),
        .lane_root_0  (lane_root_0),
        .lane_root_1  (lane_root_1),
        .lane_clk_0   (lane_clk_0),
        .lane_clk_1   (lane_clk_1),
        .lane_rst_n_0 (lane_rst_n_0),
        .lane_rst_n_1 (lane_rst_n_1),
        .port_clk     (port_clk),
        .port_rst_n   (port_rst_n),
        .read_rst_n_0 (read_rst_n_0),
        .read_rst_n_1 (read_rst_n_1)
    );

    // Register the strobe and sync_n at the north edge
    always_ff @(posedge port_clk) begin
        if (!port_rst_n) begin
            release_strobe_q <= 1'b0;
            sync_n_q <= 1'b0;
        end else begin
            release_strobe_q <= release_strobe;
            sync_n_q <= sync_n;
        end
    end

    // Lane paths
    rx_lane #(
        .LANE_ID (0)
    ) u_lane_0 (
        .clk_root        (lane_root_0),
        .clk             (lane_clk_0),
        .rst_n           (lane_rst_n_0),
        .rx_data         (rx_data_0),
        .sync_n          (sync_n_q),
        .conf_rx_enable  (conf_rx_enable),
        .conf_log2_f     (conf_log2_f),
        .conf_k_minus_1  (conf_k_minus_1),
        .conf_scrambling (conf_scrambling),
        .conf_did        (conf_did),
        .conf_bid        (conf_bid),
        .conf_m_minus_1  (conf_m_minus_1),
        .conf_s_minus_1  (conf_s_minus_1),
        .entry           (entry_0),
        .entry_start     (entry_start_0),
        .restart         (restart_0),
        .cgs_done        (stat_cgs_done[0]),
        .code_error      (stat_code_error[0]),
        .ilas_error      (stat_ilas_error[0])
    );

    rx_lane #(
        .LANE_ID (1)
    ) u_lane_1 (
        .clk_root        (lane_root_1),
        .clk             (lane_clk_1),
        .rst_n           (lane_rst_n_1),
        .rx_data         (rx_data_1),
        .sync_n          (sync_n_q),
        .conf_rx_enable  (conf_rx_enable),
        .conf_log2_f     (conf_log2_f),
        .conf_k_minus_1  (conf_k_minus_1),
        .conf_scrambling (conf_scrambling),
        .conf_did        (conf_did),
        .conf_bid        (conf_bid),
        .conf_m_minus_1  (conf_m_minus_1),
        .conf_s_minus_1  (conf_s_minus_1),
        .entry           (entry_1),
        .entry_start     (entry_start_1),
        .restart         (restart_1),
        .cgs_done        (stat_cgs_done[1]),
        .code_error      (stat_code_error[1]),
        .ilas_error      (stat_ilas_error[1])
    );

    // Elastic buffers
    elastic_buffer u_buffer_0 (
        .write_clk      (lane_clk_0),
        .write_rst_n    (lane_rst_n_0),
        .restart        (restart_0),
        .start          (entry_start_0),
        .entry          (entry_0),
        .read_clk       (port_clk),
        .read_rst_n     (read_rst_n_0),
        .port_rst_n     (port_rst_n),
        .release_strobe (release_strobe_q),
        .sync_n         (sync_n_q),
        .lane_data      (lane_data_0),
        .running        (stat_running[0]),
        .late           (stat_late[0]),
        .buffer_error   (stat_buffer_error[0]),
        .fault          (fault_0)
    );

    elastic_buffer u_buffer_1 (
        .write_clk      (lane_clk_1),
        .write_rst_n    (lane_rst_n_1),
        .restart        (restart_1),
        .start          (entry_start_1),
        .entry          (entry_1),
        .read_clk       (port_clk),
        .read_rst_n     (read_rst_n_1),
        .port_rst_n     (port_rst_n),
        .release_strobe (release_strobe_q),
        .sync_n         (sync_n_q),
        .lane_data      (lane_data_1),
        .running        (stat_running[1]),
        .late           (stat_late[1]),
        .buffer_error   (stat_buffer_error[1]),
        .fault          (fault_1)
    );

    // Bring CS_DATA into frm_clk
    sync_cell #(
        .WIDTH (2)
    ) u_cgs_done_sync (
        .clk (port_clk),
        .d   (stat_cgs_done),
        .q   (cgs_done_sync)
    );

    // Request SYNC~ on a fault, a lane out of CS_DATA or a lane in reset
    always_ff @(posedge port_clk) begin
        if (!port_rst_n) begin
            sync_req_q <= 1'b1;
        end else begin
            sync_req_q <= fault_0 || fault_1 || !(&cgs_done_sync) || !read_rst_n_0 || !read_rst_n_1;
        end
    end

    assign sync_req = sync_req_q;

    // Chains are stitched after placement
    assign scan_out = 3'b000;

endmodule
