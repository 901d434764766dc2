// Frame and multiframe timing

module frame_timing (
    input  logic       dev_clk,
    input  logic       dev_rst_n,
    input  logic       frm_clk,
    input  logic       frm_rst_n,

    // Registers of reg_port, cfg_clk domain
    input  logic       rx_enable,
    input  logic       tx_enable,
    input  logic       arm_toggle,
    input  logic       cfg_rst_n,
    input  logic [1:0] cfg_log2_f,
    input  logic [4:0] cfg_k_minus_1,
    input  logic [1:0] cfg_scrambling,
    input  logic [4:0] cfg_release_offset,
    input  logic [8:2] cfg_remap_delay,

    // SYSREF capture
    input  logic       align_rx,
    input  logic       align_tx,
    input  logic       moved_rx,
    input  logic       moved_tx,
    output logic       armed_rx,
    output logic       armed_tx,
    output logic       lmfc_terminal,
    output logic       lemc_terminal,

    // Clocking
    output logic       divider_enable,
    output logic       tx_frm_clk_next,
    output logic       datapath_on,
    output logic       framer_on,

    // Data path, dev_clk domain
    output logic [8:0] position,
    output logic [1:0] log2_f,
    output logic [4:0] release_offset,
    output logic [8:2] remap_delay,
    output logic       config_load,

    // Partitions and framers, frm_clk domain
    input  logic [7:0] sync_req,
    output logic       release_strobe,
    output logic       block_zero_next,
    output logic [7:0] sync_n,
    output logic       tx_on,

    // Status toward reg_port
    output logic       aligned_rx,
    output logic       aligned_tx,
    output logic       armed,
    output logic       moved_rx_toggle,
    output logic       moved_tx_toggle
);

    logic       rx_enable_sync;
    logic       tx_enable_sync;
    logic       arm_toggle_sync;
    logic       cfg_rst_n_seen;
    logic       arm_toggle_q;
    logic       arm_event;
    logic       link_change;

    logic [1:0] log2_f_q;
    logic [4:0] k_minus_1_q;
    logic [1:0] scrambling_q;
    logic [4:0] release_offset_q;
    logic [8:2] remap_delay_q;

    logic [6:0] frame_last;
    logic [6:0] lmfc_q;
    logic [6:0] lmfc_next;
    logic [8:0] position_q;
    logic [6:0] lemc_q;
    logic [6:0] lemc_next;
    logic [1:0] count_q;
    logic [1:0] count_next;

    logic       aligned_rx_q;
    logic       aligned_tx_q;
    logic       rx_on_q;
    logic       tx_on_q;
    logic       rx_on_next;
    logic       tx_on_next;
    logic       moved_rx_q;
    logic       moved_tx_q;

    logic       release_strobe_q;
    logic       block_zero_next_q;
    logic       tx_on_frm_q;
    logic       tx_off_frm_q;
    logic       armed_q;
    logic       multiframe_next;
    logic [7:0][1:0] quiet_count_q;
    logic [7:0] sync_n_q;

    // Bring the controls into dev_clk
    sync_cell #(
        .WIDTH (4)
    ) u_control_sync (
        .clk (dev_clk),
        .d   ({cfg_rst_n, arm_toggle, tx_enable, rx_enable}),
        .q   ({cfg_rst_n_seen, arm_toggle_sync, tx_enable_sync, rx_enable_sync})
    );

    always_ff @(posedge dev_clk) begin
        if (!dev_rst_n) begin
            arm_toggle_q <= 1'b0;
        end else begin
            arm_toggle_q <= arm_toggle_sync;
        end
    end

    // Load the configuration copy while no link runs
    // A dev_rst_n under enabled links must not leave the defaults in place,
    // so the copy follows reg_port whenever both links are stopped.
    assign config_load = !rx_on_q && !tx_on_q;

    always_ff @(posedge dev_clk) begin
        if (!dev_rst_n) begin
            log2_f_q         <= 2'd1;
            k_minus_1_q      <= 5'd31;
            scrambling_q     <= 2'b11;
            release_offset_q <= 5'd8;
            remap_delay_q    <= 7'd64;
        end else if (config_load) begin
            log2_f_q         <= cfg_log2_f;
            k_minus_1_q      <= cfg_k_minus_1;
            scrambling_q     <= cfg_scrambling;
            release_offset_q <= cfg_release_offset;
            remap_delay_q    <= cfg_remap_delay;
        end
    end

    assign log2_f         = log2_f_q;
    assign release_offset = release_offset_q;
    assign remap_delay    = remap_delay_q;

    // Arm on a LINK change, a cfg_rst_n or the arm command
    assign link_change = config_load &&
                         ({cfg_log2_f, cfg_k_minus_1, cfg_scrambling} != {log2_f_q, k_minus_1_q, scrambling_q});
    assign arm_event   = link_change || !cfg_rst_n_seen || (arm_toggle_sync != arm_toggle_q);

    // Find the last LMFC value, F x K - 1
    always_comb begin
        if (log2_f_q == 2'd1) begin
            frame_last = {1'b0, k_minus_1_q, 1'b1};
        end else if (log2_f_q == 2'd2) begin
            frame_last = {k_minus_1_q, 2'b11};
        end else begin
            frame_last = {k_minus_1_q[3:0], 3'b111};
        end
    end

    assign lmfc_terminal = (lmfc_q == frame_last);
    assign lemc_terminal = (lemc_q == 7'd127);

    // Count LMFC, position and LEMC
    assign lmfc_next = (align_rx || lmfc_terminal) ? 7'd0 : lmfc_q + 7'd1;
    assign lemc_next = align_tx ? 7'd0 : lemc_q + 7'd1;

    always_ff @(posedge dev_clk) begin
        if (!dev_rst_n) begin
            lmfc_q     <= '0;
            position_q <= '0;
            lemc_q     <= '0;
        end else begin
            lmfc_q     <= lmfc_next;
            position_q <= align_rx ? 9'd0 : position_q + 9'd1;
            lemc_q     <= lemc_next;
        end
    end

    assign position = position_q;

    // Advance the divider with LMFC and hold it when out of phase
    // After a realignment the count waits for LMFC, which stretches one
    // frm_clk period by up to three dev_clk cycles and never shortens a pulse.
    assign count_next = (count_q == lmfc_q[1:0]) ? count_q + 2'd1 : count_q;

    always_ff @(posedge dev_clk) begin
        if (!dev_rst_n) begin
            count_q <= '0;
        end else begin
            count_q <= count_next;
        end
    end

    assign divider_enable = (count_next == 2'd0);

    // Raise tx_frm_clk one cycle ahead of the frm_clk edge and keep it high in beats 3 and 0
    // The PHYs take each tx_data word on the rising edge three cycles after its launch, which leaves
    // one dev_clk cycle of hold at the pins without an early clock on the tx_frm_clk register.
    assign tx_frm_clk_next = (count_next == 2'd3) || (count_next == 2'd0);

    // Track the alignment
    always_ff @(posedge dev_clk) begin
        if (!dev_rst_n) begin
            aligned_rx_q <= 1'b0;
            aligned_tx_q <= 1'b0;
        end else if (arm_event) begin
            aligned_rx_q <= 1'b0;
            aligned_tx_q <= 1'b0;
        end else begin
            if (align_rx) begin
                aligned_rx_q <= 1'b1;
            end
            if (align_tx) begin
                aligned_tx_q <= 1'b1;
            end
        end
    end

    // Register the armed status, since it crosses into cfg_clk
    always_ff @(posedge dev_clk) begin
        if (!dev_rst_n) begin
            armed_q <= 1'b1;
        end else begin
            armed_q <= !(aligned_rx_q && aligned_tx_q);
        end
    end

    assign armed_rx   = !aligned_rx_q;
    assign armed_tx   = !aligned_tx_q;
    assign aligned_rx = aligned_rx_q;
    assign aligned_tx = aligned_tx_q;
    assign armed      = armed_q;

    // Run the links once enabled and aligned
    assign rx_on_next = rx_enable_sync && aligned_rx_q && aligned_tx_q;
    assign tx_on_next = tx_enable_sync && aligned_rx_q && aligned_tx_q;

    always_ff @(posedge dev_clk) begin
        if (!dev_rst_n) begin
            rx_on_q <= 1'b0;
            tx_on_q <= 1'b0;
        end else begin
            rx_on_q <= rx_on_next;
            tx_on_q <= tx_on_next;
        end
    end

    // Open the data path one cycle before a link starts
    // The remap loads its table copy at that edge, while config_load is still high.
    assign datapath_on = rx_on_q || tx_on_q || rx_on_next || tx_on_next;

    // Report moved SYSREF edges as toggles
    always_ff @(posedge dev_clk) begin
        if (!dev_rst_n) begin
            moved_rx_q <= 1'b0;
            moved_tx_q <= 1'b0;
        end else begin
            moved_rx_q <= moved_rx_q ^ moved_rx;
            moved_tx_q <= moved_tx_q ^ moved_tx;
        end
    end

    assign moved_rx_toggle = moved_rx_q;
    assign moved_tx_toggle = moved_tx_q;

    // Mark the frm_clk cycles that start a multiframe, the release and a multiblock
    // A frm_clk edge always ends a dev_clk cycle with the count at 3, so the
    // next values of LMFC and LEMC are those of the cycle that the edge starts.
    assign multiframe_next = (lmfc_next == 7'd0);

    always_ff @(posedge frm_clk) begin
        if (!frm_rst_n) begin
            release_strobe_q  <= 1'b0;
            block_zero_next_q <= 1'b0;
            tx_on_frm_q       <= 1'b0;
            tx_off_frm_q      <= 1'b0;
        end else begin
            release_strobe_q  <= (lmfc_next[6:2] == release_offset_q);
            block_zero_next_q <= (lemc_next[6:2] == 5'b11111);
            tx_on_frm_q       <= tx_on_q;
            tx_off_frm_q      <= tx_on_frm_q;
        end
    end

    assign release_strobe  = release_strobe_q;
    assign block_zero_next = block_zero_next_q;
    assign tx_on           = tx_on_frm_q;
    // Keep the framer gate open one cycle after tx_on falls, so that the
    // framers see it low at an edge and clear tx_data.
    assign framer_on       = tx_on_frm_q || tx_off_frm_q;

    // Raise SYNC~ at a multiframe start after two quiet multiframes
    // A count of 1 means the present multiframe has been quiet so far,
    // and each multiframe start with no request adds one, up to 3.
    for (genvar adc = 0; adc < 8; adc++) begin : g_sync
        always_ff @(posedge frm_clk) begin
            if (!frm_rst_n) begin
                quiet_count_q[adc] <= 2'd0;
                sync_n_q[adc]      <= 1'b0;
            end else begin
                if (sync_req[adc]) begin
                    quiet_count_q[adc] <= multiframe_next ? 2'd1 : 2'd0;
                end else if (multiframe_next && (quiet_count_q[adc] != 2'd3)) begin
                    quiet_count_q[adc] <= quiet_count_q[adc] + 2'd1;
                end
                sync_n_q[adc] <= rx_on_q && !sync_req[adc] &&
                                 (sync_n_q[adc] || (multiframe_next && quiet_count_q[adc][1]));
            end
        end
    end

    assign sync_n = sync_n_q;

endmodule
