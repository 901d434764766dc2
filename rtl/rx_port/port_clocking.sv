// Partition clocks and resets

module port_clocking (
    input  logic rx_lclk_0,
    input  logic rx_lclk_1,
    input  logic rx_rst_n_0,
    input  logic rx_rst_n_1,
    input  logic frm_clk,
    input  logic frm_rst_n,
    input  logic scan_clk,
    input  logic scan_mode,
    input  logic scan_en,
    output logic lane_root_0,
    output logic lane_root_1,
    output logic lane_clk_0,
    output logic lane_clk_1,
    output logic lane_rst_n_0,
    output logic lane_rst_n_1,
    output logic port_clk,
    output logic port_rst_n,
    output logic read_rst_n_0,
    output logic read_rst_n_1
);

    logic       lane_reset_sync_0;
    logic       lane_reset_sync_1;
    logic [3:0] lane_settle_0_q;
    logic [3:0] lane_settle_1_q;
    logic       frm_reset_sync_0;
    logic       frm_reset_sync_1;
    logic [3:0] frm_settle_0_q;
    logic [3:0] frm_settle_1_q;
    logic       port_active;
    logic [3:0] port_settle_q;
    logic       frm_rst_n_q;

    // Select scan_clk on each lane in shift
    clock_mux u_lane_mux_0 (
        .func_clk  (rx_lclk_0),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (lane_root_0)
    );

    clock_mux u_lane_mux_1 (
        .func_clk  (rx_lclk_1),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (lane_root_1)
    );

    // Synchronize each lane reset into its rx_lclk
    reset_sync u_lane_reset_0 (
        .clk       (lane_root_0),
        .rst_n_in  (rx_rst_n_0),
        .scan_mode (scan_mode),
        .rst_n_out (lane_reset_sync_0)
    );

    reset_sync u_lane_reset_1 (
        .clk       (lane_root_1),
        .rst_n_in  (rx_rst_n_1),
        .scan_mode (scan_mode),
        .rst_n_out (lane_reset_sync_1)
    );

    // Keep each lane gate open for four cycles around its reset edges.
    // The gate opens on release and the lane logic follows four cycles later,
    // and after an assertion the shift register holds the gate open while it drains.
    always_ff @(posedge lane_root_0) begin
        lane_settle_0_q <= {lane_settle_0_q[2:0], lane_reset_sync_0};
    end

    always_ff @(posedge lane_root_1) begin
        lane_settle_1_q <= {lane_settle_1_q[2:0], lane_reset_sync_1};
    end

    clock_gate u_lane_gate_0 (
        .clk       (lane_root_0),
        .enable    (lane_reset_sync_0 || (|lane_settle_0_q)),
        .scan_en   (scan_en),
        .gated_clk (lane_clk_0)
    );

    clock_gate u_lane_gate_1 (
        .clk       (lane_root_1),
        .enable    (lane_reset_sync_1 || (|lane_settle_1_q)),
        .scan_en   (scan_en),
        .gated_clk (lane_clk_1)
    );

    assign lane_rst_n_0 = lane_reset_sync_0 && (&lane_settle_0_q);
    assign lane_rst_n_1 = lane_reset_sync_1 && (&lane_settle_1_q);

    // Synchronize each lane reset into frm_clk, so that its read side holds at once
    reset_sync u_lane_frm_reset_0 (
        .clk       (frm_clk),
        .rst_n_in  (rx_rst_n_0),
        .scan_mode (scan_mode),
        .rst_n_out (frm_reset_sync_0)
    );

    reset_sync u_lane_frm_reset_1 (
        .clk       (frm_clk),
        .rst_n_in  (rx_rst_n_1),
        .scan_mode (scan_mode),
        .rst_n_out (frm_reset_sync_1)
    );

    // Register frm_rst_n at the north edge
    always_ff @(posedge frm_clk) begin
        frm_rst_n_q <= frm_rst_n;
    end

    // Open the port gate while either lane is out of reset
    assign port_active = frm_reset_sync_0 || frm_reset_sync_1;

    always_ff @(posedge frm_clk) begin
        frm_settle_0_q <= {frm_settle_0_q[2:0], frm_reset_sync_0};
        frm_settle_1_q <= {frm_settle_1_q[2:0], frm_reset_sync_1};
        port_settle_q <= {port_settle_q[2:0], port_active};
    end

    clock_gate u_port_gate (
        .clk       (frm_clk),
        .enable    (port_active || (|port_settle_q)),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    assign port_rst_n = frm_rst_n_q;
    assign read_rst_n_0 = frm_rst_n_q && frm_reset_sync_0 && (&frm_settle_0_q);
    assign read_rst_n_1 = frm_rst_n_q && frm_reset_sync_1 && (&frm_settle_1_q);

endmodule
