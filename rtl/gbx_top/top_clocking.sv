// Top clocks and resets

module top_clocking (
    input  logic dev_clk,
    input  logic cfg_clk,
    input  logic scan_clk,
    input  logic scan_mode,
    input  logic scan_en,
    input  logic dev_rst_n,
    input  logic cfg_rst_n,
    input  logic divider_enable,
    input  logic tx_frm_clk_next,
    input  logic datapath_on,
    input  logic framer_on,
    output logic dev_clk_root,
    output logic dev_clk_dp,
    output logic frm_clk,
    output logic frm_clk_tx,
    output logic cfg_clk_root,
    output logic dev_rst_n_sync,
    output logic frm_rst_n,
    output logic cfg_rst_n_sync,
    output logic tx_frm_clk
);

    localparam int HOLD_CYCLES = 4;

    logic       dev_reset_n;
    logic [2:0] release_count_q;
    logic       dev_rst_n_q;
    logic [3:0] frm_reset_chain_q;
    logic       tx_frm_clk_q;
    logic       divider_open;
    logic       datapath_open;
    logic       framer_open;

    // Select scan_clk on the roots in shift
    clock_mux u_dev_mux (
        .func_clk  (dev_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (dev_clk_root)
    );

    clock_mux u_cfg_mux (
        .func_clk  (cfg_clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (cfg_clk_root)
    );

    // Synchronize the release of both pin resets
    reset_sync u_dev_reset_sync (
        .clk       (dev_clk_root),
        .rst_n_in  (dev_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (dev_reset_n)
    );

    reset_sync u_cfg_reset_sync (
        .clk       (cfg_clk_root),
        .rst_n_in  (cfg_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (cfg_rst_n_sync)
    );

    // Hold the dev_clk reset four cycles past the synchronizer
    // The gates open as soon as this register falls, so every gated register
    // sees at least four edges of reset before the release.
    always_ff @(posedge dev_clk_root) begin
        if (!dev_reset_n) begin
            release_count_q <= '0;
            dev_rst_n_q     <= 1'b0;
        end else begin
            if (release_count_q != 3'(HOLD_CYCLES)) begin
                release_count_q <= release_count_q + 3'd1;
            end
            dev_rst_n_q <= (release_count_q == 3'(HOLD_CYCLES));
        end
    end

    assign dev_rst_n_sync = dev_rst_n_q;

    // Open the divider at the dev_clk rate during reset
    assign divider_open = divider_enable || !dev_rst_n_q;

    clock_gate u_divider_gate (
        .clk       (dev_clk_root),
        .enable    (divider_open),
        .scan_en   (scan_en),
        .gated_clk (frm_clk)
    );

    // Gate the data path
    assign datapath_open = datapath_on || !dev_rst_n_q;

    clock_gate u_datapath_gate (
        .clk       (dev_clk_root),
        .enable    (datapath_open),
        .scan_en   (scan_en),
        .gated_clk (dev_clk_dp)
    );

    // Release the frm_clk reset four frm_clk edges after the dev_clk reset
    always_ff @(posedge frm_clk) begin
        if (!dev_rst_n_q) begin
            frm_reset_chain_q <= '0;
        end else begin
            frm_reset_chain_q <= {frm_reset_chain_q[2:0], 1'b1};
        end
    end

    assign frm_rst_n = frm_reset_chain_q[3];

    // Gate the framers
    assign framer_open = framer_on || !frm_rst_n;

    clock_gate u_framer_gate (
        .clk       (frm_clk),
        .enable    (framer_open),
        .scan_en   (scan_en),
        .gated_clk (frm_clk_tx)
    );

    // Drive the forwarded frame clock
    always_ff @(posedge dev_clk_root) begin
        if (!dev_rst_n_q) begin
            tx_frm_clk_q <= 1'b0;
        end else begin
            tx_frm_clk_q <= tx_frm_clk_next;
        end
    end

    assign tx_frm_clk = tx_frm_clk_q;

endmodule
