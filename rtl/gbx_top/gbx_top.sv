// Quandong-GBX top

module gbx_top #(
    parameter int REMAP_SLOTS = 32,
    parameter int SCAN_CHAINS = 27
) (
    // Clocks, resets and SYSREF
    input  logic                   dev_clk,
    input  logic                   dev_rst_n,
    input  logic                   sysref_rx,
    input  logic                   sysref_tx,
    output logic [7:0]             sync_n,

    // RX lanes
    input  logic [39:0]            rx_data_0,
    input  logic [39:0]            rx_data_1,
    input  logic [39:0]            rx_data_2,
    input  logic [39:0]            rx_data_3,
    input  logic [39:0]            rx_data_4,
    input  logic [39:0]            rx_data_5,
    input  logic [39:0]            rx_data_6,
    input  logic [39:0]            rx_data_7,
    input  logic [39:0]            rx_data_8,
    input  logic [39:0]            rx_data_9,
    input  logic [39:0]            rx_data_10,
    input  logic [39:0]            rx_data_11,
    input  logic [39:0]            rx_data_12,
    input  logic [39:0]            rx_data_13,
    input  logic [39:0]            rx_data_14,
    input  logic [39:0]            rx_data_15,
    input  logic                   rx_lclk_0,
    input  logic                   rx_lclk_1,
    input  logic                   rx_lclk_2,
    input  logic                   rx_lclk_3,
    input  logic                   rx_lclk_4,
    input  logic                   rx_lclk_5,
    input  logic                   rx_lclk_6,
    input  logic                   rx_lclk_7,
    input  logic                   rx_lclk_8,
    input  logic                   rx_lclk_9,
    input  logic                   rx_lclk_10,
    input  logic                   rx_lclk_11,
    input  logic                   rx_lclk_12,
    input  logic                   rx_lclk_13,
    input  logic                   rx_lclk_14,
    input  logic                   rx_lclk_15,
    input  logic                   rx_rst_n_0,
    input  logic                   rx_rst_n_1,
    input  logic                   rx_rst_n_2,
    input  logic                   rx_rst_n_3,
    input  logic                   rx_rst_n_4,
    input  logic                   rx_rst_n_5,
    input  logic                   rx_rst_n_6,
    input  logic                   rx_rst_n_7,
    input  logic                   rx_rst_n_8,
    input  logic                   rx_rst_n_9,
    input  logic                   rx_rst_n_10,
    input  logic                   rx_rst_n_11,
    input  logic                   rx_rst_n_12,
    input  logic                   rx_rst_n_13,
    input  logic                   rx_rst_n_14,
    input  logic                   rx_rst_n_15,

    // TX lanes
    output logic [65:0]            tx_data_0,
    output logic [65:0]            tx_data_1,
    output logic [65:0]            tx_data_2,
    output logic [65:0]            tx_data_3,
    output logic [65:0]            tx_data_4,
    output logic [65:0]            tx_data_5,
    output logic [65:0]            tx_data_6,
    output logic [65:0]            tx_data_7,
    output logic                   tx_frm_clk,

    // Register port
    input  logic                   cfg_clk,
    input  logic                   cfg_rst_n,
    input  logic                   reg_req,
    input  logic                   reg_write,
    input  logic [11:0]            reg_addr,
    input  logic [31:0]            reg_wdata,
    output logic                   reg_ack,
    output logic [31:0]            reg_rdata,

    // Scan
    input  logic                   scan_clk,
    input  logic                   scan_mode,
    input  logic                   scan_en,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out
);

    logic                   dev_clk_root;
    logic                   dev_clk_dp;
    logic                   frm_clk;
    logic                   frm_clk_tx;
    logic                   cfg_clk_root;
    logic                   dev_rst_n_sync;
    logic                   frm_rst_n;
    logic                   cfg_rst_n_sync;

    logic                   divider_enable;
    logic                   tx_frm_clk_next;
    logic                   datapath_on;
    logic                   framer_on;

    logic                   align_rx;
    logic                   align_tx;
    logic                   moved_rx;
    logic                   moved_tx;
    logic                   armed_rx;
    logic                   armed_tx;
    logic                   lmfc_terminal;
    logic                   lemc_terminal;

    logic [8:0]             position;
    logic [1:0]             log2_f;
    logic [4:0]             release_offset;
    logic [8:2]             remap_delay;
    logic                   config_load;
    logic                   release_strobe;
    logic                   block_zero_next;
    logic                   tx_on;
    logic [7:0]             sync_req;

    logic                   aligned_rx;
    logic                   aligned_tx;
    logic                   armed;
    logic                   moved_rx_toggle;
    logic                   moved_tx_toggle;

    logic                   conf_rx_enable;
    logic                   conf_tx_enable;
    logic                   conf_arm_toggle;
    logic [1:0]             conf_log2_f;
    logic [4:0]             conf_k_minus_1;
    logic                   conf_rx_scrambling;
    logic                   conf_tx_scrambling;
    logic [4:0]             conf_release_offset;
    logic [8:0]             conf_remap_delay;
    logic [7:0]             conf_did;
    logic [3:0]             conf_bid;
    logic [7:0]             conf_m_minus_1;
    logic [4:0]             conf_s_minus_1;
    logic [REMAP_SLOTS*6-1:0] slot_table;

    logic [15:0]            lane_running;
    logic [15:0]            lane_late;
    logic [15:0]            lane_buffer_error;
    logic [15:0]            lane_cgs_done;
    logic [15:0]            lane_ilas_error;
    logic [15:0]            lane_code_error;

    logic [511:0]           lane_data;
    logic [15:0]            bank_wen;
    logic [5:0]             bank_waddr;
    logic [15:0]            bank_whalf;
    logic [127:0]           bank_wdata;
    logic [127:0]           beat_data;
    logic [511:0]           block_data;

    // Clocks and resets
    top_clocking u_top_clocking (
        .dev_clk         (dev_clk),
        .cfg_clk         (cfg_clk),
        .scan_clk        (scan_clk),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .dev_rst_n       (dev_rst_n),
        .cfg_rst_n       (cfg_rst_n),
        .divider_enable  (divider_enable),
        .tx_frm_clk_next (tx_frm_clk_next),
        .datapath_on     (datapath_on),
        .framer_on       (framer_on),
        .dev_clk_root    (dev_clk_root),
        .dev_clk_dp      (dev_clk_dp),
        .frm_clk         (frm_clk),
        .frm_clk_tx      (frm_clk_tx),
        .cfg_clk_root    (cfg_clk_root),
        .dev_rst_n_sync  (dev_rst_n_sync),
        .frm_rst_n       (frm_rst_n),
        .cfg_rst_n_sync  (cfg_rst_n_sync),
        .tx_frm_clk      (tx_frm_clk)
    );

    // SYSREF capture
    sysref_capture u_sysref_rx (
        .dev_clk     (dev_clk_root),
        .dev_rst_n   (dev_rst_n_sync),
        .sysref      (sysref_rx),
        .armed       (armed_rx),
        .at_terminal (lmfc_terminal),
        .align       (align_rx),
        .moved       (moved_rx)
    );

    sysref_capture u_sysref_tx (
        .dev_clk     (dev_clk_root),
        .dev_rst_n   (dev_rst_n_sync),
        .sysref      (sysref_tx),
        .armed       (armed_tx),
        .at_terminal (lemc_terminal),
        .align       (align_tx),
        .moved       (moved_tx)
    );

    // Counters, release and SYNC~
    frame_timing u_frame_timing (
        .dev_clk            (dev_clk_root),
        .dev_rst_n          (dev_rst_n_sync),
        .frm_clk            (frm_clk),
        .frm_rst_n          (frm_rst_n),
        .rx_enable          (conf_rx_enable),
        .tx_enable          (conf_tx_enable),
        .arm_toggle         (conf_arm_toggle),
        .cfg_rst_n          (cfg_rst_n_sync),
        .cfg_log2_f         (conf_log2_f),
        .cfg_k_minus_1      (conf_k_minus_1),
        .cfg_scrambling     ({conf_tx_scrambling, conf_rx_scrambling}),
        .cfg_release_offset (conf_release_offset),
        .cfg_remap_delay    (conf_remap_delay[8:2]),
        .align_rx           (align_rx),
        .align_tx           (align_tx),
        .moved_rx           (moved_rx),
        .moved_tx           (moved_tx),
        .armed_rx           (armed_rx),
        .armed_tx           (armed_tx),
        .lmfc_terminal      (lmfc_terminal),
        .lemc_terminal      (lemc_terminal),
        .divider_enable     (divider_enable),
        .tx_frm_clk_next    (tx_frm_clk_next),
        .datapath_on        (datapath_on),
        .framer_on          (framer_on),
        .position           (position),
        .log2_f             (log2_f),
        .release_offset     (release_offset),
        .remap_delay        (remap_delay),
        .config_load        (config_load),
        .sync_req           (sync_req),
        .release_strobe     (release_strobe),
        .block_zero_next    (block_zero_next),
        .sync_n             (sync_n),
        .tx_on              (tx_on),
        .aligned_rx         (aligned_rx),
        .aligned_tx         (aligned_tx),
        .armed              (armed),
        .moved_rx_toggle    (moved_rx_toggle),
        .moved_tx_toggle    (moved_tx_toggle)
    );
    // Port partitions
    rx_port u_port_0 (
        .rx_data_0         (rx_data_0),
        .rx_data_1         (rx_data_1),
        .rx_lclk_0         (rx_lclk_0),
        .rx_lclk_1         (rx_lclk_1),
        .rx_rst_n_0        (rx_rst_n_0),
        .rx_rst_n_1        (rx_rst_n_1),
        .frm_clk           (frm_clk),
        .frm_rst_n         (frm_rst_n),
        .release_strobe    (release_strobe),
        .sync_n            (sync_n[0]),
        .sync_req          (sync_req[0]),
        .lane_data_0       (lane_data[31:0]),
        .lane_data_1       (lane_data[63:32]),
        .conf_rx_enable    (conf_rx_enable),
        .conf_log2_f       (conf_log2_f),
        .conf_k_minus_1    (conf_k_minus_1),
        .conf_scrambling   (conf_rx_scrambling),
        .conf_did          (conf_did),
        .conf_bid          (conf_bid),
        .conf_m_minus_1    (conf_m_minus_1),
        .conf_s_minus_1    (conf_s_minus_1),
        .stat_cgs_done     (lane_cgs_done[1:0]),
        .stat_code_error   (lane_code_error[1:0]),
        .stat_ilas_error   (lane_ilas_error[1:0]),
        .stat_running      (lane_running[1:0]),
        .stat_late         (lane_late[1:0]),
        .stat_buffer_error (lane_buffer_error[1:0]),
        .scan_clk          (scan_clk),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[5:3]),
        .scan_out          (scan_out[5:3])
    );

    rx_port u_port_1 (
        .rx_data_0         (rx_data_2),
        .rx_data_1         (rx_data_3),
        .rx_lclk_0         (rx_lclk_2),
        .rx_lclk_1         (rx_lclk_3),
        .rx_rst_n_0        (rx_rst_n_2),
        .rx_rst_n_1        (rx_rst_n_3),
        .frm_clk           (frm_clk),
        .frm_rst_n         (frm_rst_n),
        .release_strobe    (release_strobe),
        .sync_n            (sync_n[1]),
        .sync_req          (sync_req[1]),
        .lane_data_0       (lane_data[95:64]),
        .lane_data_1       (lane_data[127:96]),
        .conf_rx_enable    (conf_rx_enable),
        .conf_log2_f       (conf_log2_f),
        .conf_k_minus_1    (conf_k_minus_1),
        .conf_scrambling   (conf_rx_scrambling),
        .conf_did          (conf_did),
        .conf_bid          (conf_bid),
        .conf_m_minus_1    (conf_m_minus_1),
        .conf_s_minus_1    (conf_s_minus_1),
        .stat_cgs_done     (lane_cgs_done[3:2]),
        .stat_code_error   (lane_code_error[3:2]),
        .stat_ilas_error   (lane_ilas_error[3:2]),
        .stat_running      (lane_running[3:2]),
        .stat_late         (lane_late[3:2]),
        .stat_buffer_error (lane_buffer_error[3:2]),
        .scan_clk          (scan_clk),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[8:6]),
        .scan_out          (scan_out[8:6])
    );

    rx_port u_port_2 (
        .rx_data_0         (rx_data_4),
        .rx_data_1         (rx_data_5),
        .rx_lclk_0         (rx_lclk_4),
        .rx_lclk_1         (rx_lclk_5),
        .rx_rst_n_0        (rx_rst_n_4),
        .rx_rst_n_1        (rx_rst_n_5),
        .frm_clk           (frm_clk),
        .frm_rst_n         (frm_rst_n),
        .release_strobe    (release_strobe),
        .sync_n            (sync_n[2]),
        .sync_req          (sync_req[2]),
        .lane_data_0       (lane_data[159:128]),
        .lane_data_1       (lane_data[191:160]),
        .conf_rx_enable    (conf_rx_enable),
        .conf_log2_f       (conf_log2_f),
        .conf_k_minus_1    (conf_k_minus_1),
        .conf_scrambling   (conf_rx_scrambling),
        .conf_did          (conf_did),
        .conf_bid          (conf_bid),
        .conf_m_minus_1    (conf_m_minus_1),
        .conf_s_minus_1    (conf_s_minus_1),
        .stat_cgs_done     (lane_cgs_done[5:4]),
        .stat_code_error   (lane_code_error[5:4]),
        .stat_ilas_error   (lane_ilas_error[5:4]),
        .stat_running      (lane_running[5:4]),
        .stat_late         (lane_late[5:4]),
        .stat_buffer_error (lane_buffer_error[5:4]),
        .scan_clk          (scan_clk),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:9]),
        .scan_out          (scan_out[11:9])
    );

    rx_port u_port_3 (
        .rx_data_0         (rx_data_6),
        .rx_data_1         (rx_data_7),
        .rx_lclk_0         (rx_lclk_6),
        .rx_lclk_1         (rx_lclk_7),
        .rx_rst_n_0        (rx_rst_n_6),
        .rx_rst_n_1        (rx_rst_n_7),
        .frm_clk           (frm_clk),
        .frm_rst_n         (frm_rst_n),
        .release_strobe    (release_strobe),
        .sync_n            (sync_n[3]),
        .sync_req          (sync_req[3]),
        .lane_data_0       (lane_data[223:192]),
        .lane_data_1       (lane_data[255:224]),
        .conf_rx_enable    (conf_rx_enable),
        .conf_log2_f       (conf_log2_f),
        .conf_k_minus_1    (conf_k_minus_1),
        .conf_scrambling   (conf_rx_scrambling),
        .conf_did          (conf_did),
        .conf_bid          (conf_bid),
        .conf_m_minus_1    (conf_m_minus_1),
        .conf_s_minus_1    (conf_s_minus_1),
        .stat_cgs_done     (lane_cgs_done[7:6]),
        .stat_code_error   (lane_code_error[7:6]),
        .stat_ilas_error   (lane_ilas_error[7:6]),
        .stat_running      (lane_running[7:6]),
        .stat_late         (lane_late[7:6]),
        .stat_buffer_error (lane_buffer_error[7:6]),
        .scan_clk          (scan_clk),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[14:12]),
        .scan_out          (scan_out[14:12])
    );

    rx_port u_port_4 (
        .rx_data_0         (rx_data_8),
        .rx_data_1         (rx_data_9),
        .rx_lclk_0         (rx_lclk_8),
        .rx_lclk_1         (rx_lclk_9),
        .rx_rst_n_0        (rx_rst_n_8),
        .rx_rst_n_1        (rx_rst_n_9),
        .frm_clk           (frm_clk),
        .frm_rst_n         (frm_rst_n),
        .release_strobe    (release_strobe),
        .sync_n            (sync_n[4]),
        .sync_req          (sync_req[4]),
        .lane_data_0       (lane_data[287:256]),
        .lane_data_1       (lane_data[319:288]),
        .conf_rx_enable    (conf_rx_enable),
        .conf_log2_f       (conf_log2_f),
        .conf_k_minus_1    (conf_k_minus_1),
        .conf_scrambling   (conf_rx_scrambling),
        .conf_did          (conf_did),
        .conf_bid          (conf_bid),
        .conf_m_minus_1    (conf_m_minus_1),
        .conf_s_minus_1    (conf_s_minus_1),
        .stat_cgs_done     (lane_cgs_done[9:8]),
        .stat_code_error   (lane_code_error[9:8]),
        .stat_ilas_error   (lane_ilas_error[9:8]),
        .stat_running      (lane_running[9:8]),
        .stat_late         (lane_late[9:8]),
        .stat_buffer_error (lane_buffer_error[9:8]),
        .scan_clk          (scan_clk),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[17:15]),
        .scan_out          (scan_out[17:15])
    );

    rx_port u_port_5 (
        .rx_data_0         (rx_data_10),
        .rx_data_1         (rx_data_11),
        .rx_lclk_0         (rx_lclk_10),
        .rx_lclk_1         (rx_lclk_11),
        .rx_rst_n_0        (rx_rst_n_10),
        .rx_rst_n_1        (rx_rst_n_11),
        .frm_clk           (frm_clk),
        .frm_rst_n         (frm_rst_n),
        .release_strobe    (release_strobe),
        .sync_n            (sync_n[5]),
        .sync_req          (sync_req[5]),
        .lane_data_0       (lane_data[351:320]),
        .lane_data_1       (lane_data[383:352]),
        .conf_rx_enable    (conf_rx_enable),
        .conf_log2_f       (conf_log2_f),
        .conf_k_minus_1    (conf_k_minus_1),
        .conf_scrambling   (conf_rx_scrambling),
        .conf_did          (conf_did),
        .conf_bid          (conf_bid),
        .conf_m_minus_1    (conf_m_minus_1),
        .conf_s_minus_1    (conf_s_minus_1),
        .stat_cgs_done     (lane_cgs_done[11:10]),
        .stat_code_error   (lane_code_error[11:10]),
        .stat_ilas_error   (lane_ilas_error[11:10]),
        .stat_running      (lane_running[11:10]),
        .stat_late         (lane_late[11:10]),
        .stat_buffer_error (lane_buffer_error[11:10]),
        .scan_clk          (scan_clk),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[20:18]),
        .scan_out          (scan_out[20:18])
    );

    rx_port u_port_6 (
        .rx_data_0         (rx_data_12),
        .rx_data_1         (rx_data_13),
        .rx_lclk_0         (rx_lclk_12),
        .rx_lclk_1         (rx_lclk_13),
        .rx_rst_n_0        (rx_rst_n_12),
        .rx_rst_n_1        (rx_rst_n_13),
        .frm_clk           (frm_clk),
        .frm_rst_n         (frm_rst_n),
        .release_strobe    (release_strobe),
        .sync_n            (sync_n[6]),
        .sync_req          (sync_req[6]),
        .lane_data_0       (lane_data[415:384]),
        .lane_data_1       (lane_data[447:416]),
        .conf_rx_enable    (conf_rx_enable),
        .conf_log2_f       (conf_log2_f),
        .conf_k_minus_1    (conf_k_minus_1),
        .conf_scrambling   (conf_rx_scrambling),
        .conf_did          (conf_did),
        .conf_bid          (conf_bid),
        .conf_m_minus_1    (conf_m_minus_1),
        .conf_s_minus_1    (conf_s_minus_1),
        .stat_cgs_done     (lane_cgs_done[13:12]),
        .stat_code_error   (lane_code_error[13:12]),
        .stat_ilas_error   (lane_ilas_error[13:12]),
        .stat_running      (lane_running[13:12]),
        .stat_late         (lane_late[13:12]),
        .stat_buffer_error (lane_buffer_error[13:12]),
        .scan_clk          (scan_clk),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[23:21]),
        .scan_out          (scan_out[23:21])
    );

    rx_port u_port_7 (
        .rx_data_0         (rx_data_14),
        .rx_data_1         (rx_data_15),
        .rx_lclk_0         (rx_lclk_14),
        .rx_lclk_1         (rx_lclk_15),
        .rx_rst_n_0        (rx_rst_n_14),
        .rx_rst_n_1        (rx_rst_n_15),
        .frm_clk           (frm_clk),
        .frm_rst_n         (frm_rst_n),
        .release_strobe    (release_strobe),
        .sync_n            (sync_n[7]),
        .sync_req          (sync_req[7]),
        .lane_data_0       (lane_data[479:448]),
        .lane_data_1       (lane_data[511:480]),
        .conf_rx_enable    (conf_rx_enable),
        .conf_log2_f       (conf_log2_f),
        .conf_k_minus_1    (conf_k_minus_1),
        .conf_scrambling   (conf_rx_scrambling),
        .conf_did          (conf_did),
        .conf_bid          (conf_bid),
        .conf_m_minus_1    (conf_m_minus_1),
        .conf_s_minus_1    (conf_s_minus_1),
        .stat_cgs_done     (lane_cgs_done[15:14]),
        .stat_code_error   (lane_code_error[15:14]),
        .stat_ilas_error   (lane_ilas_error[15:14]),
        .stat_running      (lane_running[15:14]),
        .stat_late         (lane_late[15:14]),
        .stat_buffer_error (lane_buffer_error[15:14]),
        .scan_clk          (scan_clk),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[26:24]),
        .scan_out          (scan_out[26:24])
    );

    // Chains of the top's own are stitched after placement
    assign scan_out[2:0] = 3'b000;

    // Data path
    gearbox_in u_gearbox_in (
        .dev_clk        (dev_clk_dp),
        .dev_rst_n      (dev_rst_n_sync),
        .lane_data      (lane_data),
        .position       (position),
        .release_offset (release_offset),
        .bank_wen       (bank_wen),
        .bank_waddr     (bank_waddr),
        .bank_whalf     (bank_whalf),
        .bank_wdata     (bank_wdata)
    );

    remap #(
        .REMAP_SLOTS (REMAP_SLOTS)
    ) u_remap (
        .dev_clk     (dev_clk_dp),
        .dev_rst_n   (dev_rst_n_sync),
        .bank_wen    (bank_wen),
        .bank_waddr  (bank_waddr),
        .bank_whalf  (bank_whalf),
        .bank_wdata  (bank_wdata),
        .position    (position),
        .log2_f      (log2_f),
        .remap_delay (remap_delay),
        .config_load (config_load),
        .slot_table  (slot_table),
        .beat_data   (beat_data)
    );

    gearbox_out u_gearbox_out (
        .dev_clk    (dev_clk_dp),
        .dev_rst_n  (dev_rst_n_sync),
        .frm_clk    (frm_clk_tx),
        .frm_rst_n  (frm_rst_n),
        .beat_data  (beat_data),
        .position   (position),
        .block_data (block_data)
    );
    // Framers
    framer_66b u_framer_0 (
        .frm_clk         (frm_clk_tx),
        .frm_rst_n       (frm_rst_n),
        .tx_on           (tx_on),
        .block_zero_next (block_zero_next),
        .tx_scrambling   (conf_tx_scrambling),
        .block           (block_data[63:0]),
        .tx_data         (tx_data_0)
    );

    framer_66b u_framer_1 (
        .frm_clk         (frm_clk_tx),
        .frm_rst_n       (frm_rst_n),
        .tx_on           (tx_on),
        .block_zero_next (block_zero_next),
        .tx_scrambling   (conf_tx_scrambling),
        .block           (block_data[127:64]),
        .tx_data         (tx_data_1)
    );

    framer_66b u_framer_2 (
        .frm_clk         (frm_clk_tx),
        .frm_rst_n       (frm_rst_n),
        .tx_on           (tx_on),
        .block_zero_next (block_zero_next),
        .tx_scrambling   (conf_tx_scrambling),
        .block           (block_data[191:128]),
        .tx_data         (tx_data_2)
    );

    framer_66b u_framer_3 (
        .frm_clk         (frm_clk_tx),
        .frm_rst_n       (frm_rst_n),
        .tx_on           (tx_on),
        .block_zero_next (block_zero_next),
        .tx_scrambling   (conf_tx_scrambling),
        .block           (block_data[255:192]),
        .tx_data         (tx_data_3)
    );

    framer_66b u_framer_4 (
        .frm_clk         (frm_clk_tx),
        .frm_rst_n       (frm_rst_n),
        .tx_on           (tx_on),
        .block_zero_next (block_zero_next),
        .tx_scrambling   (conf_tx_scrambling),
        .block           (block_data[319:256]),
        .tx_data         (tx_data_4)
    );

    framer_66b u_framer_5 (
        .frm_clk         (frm_clk_tx),
        .frm_rst_n       (frm_rst_n),
        .tx_on           (tx_on),
        .block_zero_next (block_zero_next),
        .tx_scrambling   (conf_tx_scrambling),
        .block           (block_data[383:320]),
        .tx_data         (tx_data_5)
    );

    framer_66b u_framer_6 (
        .frm_clk         (frm_clk_tx),
        .frm_rst_n       (frm_rst_n),
        .tx_on           (tx_on),
        .block_zero_next (block_zero_next),
        .tx_scrambling   (conf_tx_scrambling),
        .block           (block_data[447:384]),
        .tx_data         (tx_data_6)
    );

    framer_66b u_framer_7 (
        .frm_clk         (frm_clk_tx),
        .frm_rst_n       (frm_rst_n),
        .tx_on           (tx_on),
        .block_zero_next (block_zero_next),
        .tx_scrambling   (conf_tx_scrambling),
        .block           (block_data[511:448]),
        .tx_data         (tx_data_7)
    );

    // Registers
    reg_port #(
        .REMAP_SLOTS (REMAP_SLOTS)
    ) u_reg_port (
        .cfg_clk           (cfg_clk_root),
        .cfg_rst_n         (cfg_rst_n_sync),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .rx_enable         (conf_rx_enable),
        .tx_enable         (conf_tx_enable),
        .arm_toggle        (conf_arm_toggle),
        .log2_f            (conf_log2_f),
        .k_minus_1         (conf_k_minus_1),
        .rx_scrambling     (conf_rx_scrambling),
        .tx_scrambling     (conf_tx_scrambling),
        .release_offset    (conf_release_offset),
        .remap_delay       (conf_remap_delay),
        .did               (conf_did),
        .bid               (conf_bid),
        .m_minus_1         (conf_m_minus_1),
        .s_minus_1         (conf_s_minus_1),
        .slot_table        (slot_table),
        .aligned_rx        (aligned_rx),
        .aligned_tx        (aligned_tx),
        .armed             (armed),
        .moved_rx_toggle   (moved_rx_toggle),
        .moved_tx_toggle   (moved_tx_toggle),
        .sync_n            (sync_n),
        .lane_running      (lane_running),
        .lane_late         (lane_late),
        .lane_buffer_error (lane_buffer_error),
        .lane_cgs_done     (lane_cgs_done),
        .lane_ilas_error   (lane_ilas_error),
        .lane_code_error   (lane_code_error)
    );

endmodule
