// Four-state start-up bench

`timescale 1ns/1ps

module four_state_tb;

    localparam real DEV_PERIOD  = 0.941;
    localparam real CFG_PERIOD  = 20.0;
    localparam real LANE_PERIOD = 3.763;
    localparam real FRM_PERIOD  = 4 * DEV_PERIOD;
    localparam real RESET_NS    = 200.0;
    localparam real RUN_NS      = 3000.0;
    localparam int  CHAINS      = 27;

    logic              dev_clk;
    logic              dev_rst_n;
    logic              cfg_clk;
    logic              cfg_rst_n;
    logic [15:0]       rx_lclk;
    logic [15:0]       rx_rst_n;
    logic [7:0]        sync_n;
    logic [65:0]       tx_data [8];
    logic              tx_frm_clk;
    logic              reg_ack;
    logic [31:0]       reg_rdata;
    logic [CHAINS-1:0] scan_out;

    int  unknown_control;
    int  nonzero_data;
    int  samples;
    bit  released;
    bit  data_settled;

    gbx_top u_dut (
        .dev_clk    (dev_clk),
        .dev_rst_n  (dev_rst_n),
        .sysref_rx  (1'b0),
        .sysref_tx  (1'b0),
        .sync_n     (sync_n),
        .rx_data_0  (40'd0),
        .rx_data_1  (40'd0),
        .rx_data_2  (40'd0),
        .rx_data_3  (40'd0),
        .rx_data_4  (40'd0),
        .rx_data_5  (40'd0),
        .rx_data_6  (40'd0),
        .rx_data_7  (40'd0),
        .rx_data_8  (40'd0),
        .rx_data_9  (40'd0),
        .rx_data_10 (40'd0),
        .rx_data_11 (40'd0),
        .rx_data_12 (40'd0),
        .rx_data_13 (40'd0),
        .rx_data_14 (40'd0),
        .rx_data_15 (40'd0),
        .rx_lclk_0  (rx_lclk[0]),
        .rx_lclk_1  (rx_lclk[1]),
        .rx_lclk_2  (rx_lclk[2]),
        .rx_lclk_3  (rx_lclk[3]),
        .rx_lclk_4  (rx_lclk[4]),
        .rx_lclk_5  (rx_lclk[5]),
        .rx_lclk_6  (rx_lclk[6]),
        .rx_lclk_7  (rx_lclk[7]),
        .rx_lclk_8  (rx_lclk[8]),
        .rx_lclk_9  (rx_lclk[9]),
        .rx_lclk_10 (rx_lclk[10]),
        .rx_lclk_11 (rx_lclk[11]),
        .rx_lclk_12 (rx_lclk[12]),
        .rx_lclk_13 (rx_lclk[13]),
        .rx_lclk_14 (rx_lclk[14]),
        .rx_lclk_15 (rx_lclk[15]),
        .rx_rst_n_0 (rx_rst_n[0]),
        .rx_rst_n_1 (rx_rst_n[1]),
        .rx_rst_n_2 (rx_rst_n[2]),
        .rx_rst_n_3 (rx_rst_n[3]),
        .rx_rst_n_4 (rx_rst_n[4]),
        .rx_rst_n_5 (rx_rst_n[5]),
        .rx_rst_n_6 (rx_rst_n[6]),
        .rx_rst_n_7 (rx_rst_n[7]),
        .rx_rst_n_8 (rx_rst_n[8]),
        .rx_rst_n_9 (rx_rst_n[9]),
        .rx_rst_n_10(rx_rst_n[10]),
        .rx_rst_n_11(rx_rst_n[11]),
        .rx_rst_n_12(rx_rst_n[12]),
        .rx_rst_n_13(rx_rst_n[13]),
        .rx_rst_n_14(rx_rst_n[14]),
        .rx_rst_n_15(rx_rst_n[15]),
        .tx_data_0  (tx_data[0]),
        .tx_data_1  (tx_data[1]),
        .tx_data_2  (tx_data[2]),
        .tx_data_3  (tx_data[3]),
        .tx_data_4  (tx_data[4]),
        .tx_data_5  (tx_data[5]),
        .tx_data_6  (tx_data[6]),
        .tx_data_7  (tx_data[7]),
        .tx_frm_clk (tx_frm_clk),
        .cfg_clk    (cfg_clk),
        .cfg_rst_n  (cfg_rst_n),
        .reg_req    (1'b0),
        .reg_write  (1'b0),
        .reg_addr   (12'd0),
        .reg_wdata  (32'd0),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_clk   (1'b0),
        .scan_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    ({CHAINS{1'b0}}),
        .scan_out   (scan_out)
    );

    // Clocks
    initial begin
        dev_clk = 1'b0;
        forever #(DEV_PERIOD / 2) dev_clk = ~dev_clk;
    end

    initial begin
        cfg_clk = 1'b0;
        #3.3;
        forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
    end

    for (genvar lane = 0; lane < 16; lane++) begin : gen_lane_clock
        initial begin
            rx_lclk[lane] = 1'b0;
            #(0.23 * lane);
            forever #(LANE_PERIOD / 2) rx_lclk[lane] = ~rx_lclk[lane];
        end
    end

    // Resets, longer than eight cycles of the slowest clock
    initial begin
        dev_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        rx_rst_n = '0;
        #RESET_NS;
        dev_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        rx_rst_n = '1;
        released = 1'b1;
        $display("four_state: resets released at %0.1f ns", $realtime);
        #(16 * FRM_PERIOD);
        data_settled = 1'b1;
        $display("four_state: tx_data checked from %0.1f ns", $realtime);
        #(RUN_NS);
        $display("four_state: %0d samples, %0d with an unknown control output, %0d with tx_data not zero",
                 samples, unknown_control, nonzero_data);
        $display("FOUR STATE DONE");
        $finish;
    end

    // Report one unknown signal at a time
    function automatic void report(input string name, input logic [65:0] value);
        if (unknown_control + nonzero_data < 10) begin
            $display("four_state: %0.3f ns %s = %h", $realtime, name, value);
        end
    endfunction

    // Check the outputs on every falling dev_clk edge after the release
    always @(negedge dev_clk) begin
        if (released) begin
            samples++;
            if ($isunknown(sync_n)) begin
                report("sync_n", 66'(sync_n));
                unknown_control++;
            end
            if ($isunknown(reg_ack)) begin
                report("reg_ack", 66'(reg_ack));
                unknown_control++;
            end
            if ($isunknown(reg_rdata)) begin
                report("reg_rdata", 66'(reg_rdata));
                unknown_control++;
            end
            if ($isunknown(tx_frm_clk)) begin
                report("tx_frm_clk", 66'(tx_frm_clk));
                unknown_control++;
            end
            if ($isunknown(scan_out)) begin
                report("scan_out", 66'(scan_out));
                unknown_control++;
            end
            for (int lane = 0; lane < 8; lane++) begin
                if ($isunknown(tx_data[lane][1:0])) begin
                    report($sformatf("tx_data_%0d[1:0]", lane), tx_data[lane]);
                    unknown_control++;
                end
                if (data_settled && tx_data[lane] !== 66'd0) begin
                    report($sformatf("tx_data_%0d", lane), tx_data[lane]);
                    nonzero_data++;
                end
            end
        end
    end

endmodule
