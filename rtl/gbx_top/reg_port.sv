// Register port

module reg_port #(
    parameter int REMAP_SLOTS = 64
) (
    input  logic                     cfg_clk,
    input  logic                     cfg_rst_n,

    // Host side
    input  logic                     reg_req,
    input  logic                     reg_write,
    input  logic [11:0]              reg_addr,
    input  logic [31:0]              reg_wdata,
    output logic                     reg_ack,
    output logic [31:0]              reg_rdata,

    // Configuration registers
    output logic                     rx_enable,
    output logic                     tx_enable,
    output logic                     arm_toggle,
    output logic [1:0]               log2_f,
    output logic [4:0]               k_minus_1,
    output logic                     rx_scrambling,
    output logic                     tx_scrambling,
    output logic [4:0]               release_offset,
    output logic [8:0]               remap_delay,
    output logic [7:0]               did,
    output logic [3:0]               bid,
    output logic [7:0]               m_minus_1,
    output logic [4:0]               s_minus_1,
    output logic [REMAP_SLOTS*6-1:0] slot_table,

    // Status of the dev_clk domain
    input  logic                     aligned_rx,
    input  logic                     aligned_tx,
    input  logic                     armed,
    input  logic                     moved_rx_toggle,
    input  logic                     moved_tx_toggle,

    // Status of the frm_clk domain
    input  logic [7:0]               sync_n,
    input  logic [15:0]              lane_running,
    input  logic [15:0]              lane_late,
    input  logic [15:0]              lane_buffer_error,

    // Status of the rx_lclk domains
    input  logic [15:0]              lane_cgs_done,
    input  logic [15:0]              lane_ilas_error,
    input  logic [15:0]              lane_code_error
);

    localparam logic [31:0] BLOCK_ID   = 32'h51D6_0000 | 32'(REMAP_SLOTS);
    localparam int          SLOT_WORD  = 'h40;
    localparam int          STATUS_BITS = 5 + 8 + 6 * 16;

    // F = 2 and 4 always, F = 8 from 64 slots on
    localparam logic [3:0]  FRAME_SIZES = (REMAP_SLOTS >= 64) ? 4'b1110 : 4'b0110;

    localparam logic [9:0] WORD_ID          = 10'h000;
    localparam logic [9:0] WORD_CONTROL     = 10'h001;
    localparam logic [9:0] WORD_LINK        = 10'h002;
    localparam logic [9:0] WORD_RELEASE     = 10'h003;
    localparam logic [9:0] WORD_REMAP_DELAY = 10'h004;
    localparam logic [9:0] WORD_ILAS        = 10'h005;
    localparam logic [9:0] WORD_ALIGN       = 10'h008;
    localparam logic [9:0] WORD_LANES       = 10'h009;
    localparam logic [9:0] WORD_LANE_FAULT  = 10'h00A;
    localparam logic [9:0] WORD_LANE_CODE   = 10'h00B;
    localparam logic [9:0] WORD_SYNC        = 10'h00C;

    logic [9:0]  word;
    logic        slot_hit;
    logic [9:0]  slot_index;

    logic        ready_q;
    logic        request_q;
    logic        ack_q;
    logic [31:0] rdata_q;
    logic [31:0] read_value;
    logic        write_strobe;

    logic        rx_enable_q;
    logic        tx_enable_q;
    logic        arm_toggle_q;
    logic [1:0]  log2_f_q;
    logic [4:0]  k_minus_1_q;
    logic        rx_scrambling_q;
    logic        tx_scrambling_q;
    logic [4:0]  release_offset_q;
    logic [8:0]  remap_delay_q;
    logic [7:0]  did_q;
    logic [3:0]  bid_q;
    logic [7:0]  m_minus_1_q;
    logic [4:0]  s_minus_1_q;
    logic [REMAP_SLOTS-1:0][5:0] slot_q;

    logic [STATUS_BITS-1:0] status_sync;
    logic        aligned_rx_sync;
    logic        aligned_tx_sync;
    logic        armed_sync;
    logic        moved_rx_sync;
    logic        moved_tx_sync;
    logic [7:0]  sync_n_sync;
    logic [15:0] running_sync;
    logic [15:0] late_sync;
    logic [15:0] buffer_error_sync;
    logic [15:0] cgs_done_sync;
    logic [15:0] ilas_error_sync;
    logic [15:0] code_error_sync;

    logic [1:0]  moved_previous_q;
    logic [63:0] lane_previous_q;
    logic [63:0] lane_rise;
    logic        moved_rx_q;
    logic        moved_tx_q;
    logic        enable_refused_q;
    logic        config_refused_q;
    logic [15:0] late_q;
    logic [15:0] buffer_error_q;
    logic [15:0] ilas_error_q;
    logic [15:0] code_error_q;

    logic        enabled;
    logic        aligned_view;
    logic        arm_request;
    logic        arm_accepted;
    logic        rx_refused;
    logic        tx_refused;
    logic [5:0]  frame_octets;
    logic [8:0]  multiframe_octets;
    logic        link_supported;
    logic        control_write;
    logic        link_write;
    logic        align_write;
    logic        lane_fault_write;
    logic        lane_code_write;

    // Decode the word address
    assign word       = reg_addr[11:2];
    assign slot_index = word - 10'(SLOT_WORD);
    assign slot_hit   = (word >= 10'(SLOT_WORD)) && (slot_index < 10'(REMAP_SLOTS));

    // Acknowledge two cycles after the request is first seen
    // ready_q keeps the cycle in which the reset is released out of the protocol.
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            ready_q   <= 1'b0;
            request_q <= 1'b0;
            ack_q     <= 1'b0;
            rdata_q   <= '0;
        end else begin
            ready_q   <= 1'b1;
            request_q <= ready_q && reg_req && !request_q && !ack_q;
            ack_q     <= request_q;
            rdata_q   <= (request_q && !reg_write) ? read_value : 32'd0;
        end
    end

    assign reg_ack      = ack_q;
    assign reg_rdata    = rdata_q;
    assign write_strobe = ack_q && reg_write;

    // Synchronize the status of the other domains
    sync_cell #(
        .WIDTH (STATUS_BITS)
    ) u_status_sync (
        .clk (cfg_clk),
        .d   ({aligned_rx, aligned_tx, armed, moved_rx_toggle, moved_tx_toggle, sync_n,
               lane_running, lane_late, lane_buffer_error,
               lane_cgs_done, lane_ilas_error, lane_code_error}),
        .q   (status_sync)
    );

    assign {aligned_rx_sync, aligned_tx_sync, armed_sync, moved_rx_sync, moved_tx_sync, sync_n_sync,
            running_sync, late_sync, buffer_error_sync,
            cgs_done_sync, ilas_error_sync, code_error_sync} = status_sync;

    // Keep the last synchronized values for edge detection
    // These follow the synchronizers through a reset too, so a level that is
    // still high when the reset ends sets no sticky bit.
    always_ff @(posedge cfg_clk) begin
        moved_previous_q <= {moved_rx_sync, moved_tx_sync};
        lane_previous_q  <= {late_sync, buffer_error_sync, ilas_error_sync, code_error_sync};
    end

    assign lane_rise = {late_sync, buffer_error_sync, ilas_error_sync, code_error_sync} & ~lane_previous_q;

    // Judge the writes that can be refused
    assign control_write = write_strobe && (word == WORD_CONTROL);
    assign link_write    = write_strobe && (word == WORD_LINK);
    assign enabled       = rx_enable_q || tx_enable_q;
    assign aligned_view  = aligned_rx_sync && aligned_tx_sync;
    assign arm_request   = control_write && reg_wdata[8];
    assign arm_accepted  = arm_request && !enabled;
    assign rx_refused    = control_write && reg_wdata[0] && !rx_enable_q && (!aligned_view || arm_accepted);
    assign tx_refused    = control_write && reg_wdata[1] && !tx_enable_q && (!aligned_view || arm_accepted);

    // Accept F of 2 to 8 and a multiframe of 32 to 128 octets, a multiple of 4
    assign frame_octets      = 6'(reg_wdata[12:8]) + 6'd1;
    assign multiframe_octets = 9'(frame_octets) << reg_wdata[1:0];
    assign link_supported    = FRAME_SIZES[reg_wdata[1:0]] &&
                               (multiframe_octets >= 9'd32) && (multiframe_octets <= 9'd128) &&
                               (multiframe_octets[1:0] == 2'd0);

    // Write the control and link registers
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            rx_enable_q     <= 1'b0;
            tx_enable_q     <= 1'b0;
            arm_toggle_q    <= 1'b0;
            log2_f_q        <= 2'd1;
            k_minus_1_q     <= 5'd31;
            rx_scrambling_q <= 1'b1;
            tx_scrambling_q <= 1'b1;
        end else begin
            if (control_write) begin
                rx_enable_q <= reg_wdata[0] && !rx_refused;
                tx_enable_q <= reg_wdata[1] && !tx_refused;
            end
            if (arm_accepted) begin
                arm_toggle_q <= !arm_toggle_q;
            end
            if (link_write && !enabled && link_supported) begin
                log2_f_q        <= reg_wdata[1:0];
                k_minus_1_q     <= reg_wdata[12:8];
                rx_scrambling_q <= reg_wdata[16];
                tx_scrambling_q <= reg_wdata[17];
            end
        end
    end

    // Write the plain registers
    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            release_offset_q <= 5'd8;
            remap_delay_q    <= 9'd256;
            did_q            <= 8'd0;
            bid_q            <= 4'd0;
            m_minus_1_q      <= 8'd1;
            s_minus_1_q      <= 5'd0;
        end else if (write_strobe) begin
            if (word == WORD_RELEASE) begin
                release_offset_q <= reg_wdata[4:0];
            end
            if (word == WORD_REMAP_DELAY) begin
                remap_delay_q <= reg_wdata[8:0];
            end
            if (word == WORD_ILAS) begin
                did_q       <= reg_wdata[7:0];
                bid_q       <= reg_wdata[11:8];
                m_minus_1_q <= reg_wdata[23:16];
                s_minus_1_q <= reg_wdata[28:24];
            end
        end
    end

    // Write the slot table
    for (genvar slot = 0; slot < REMAP_SLOTS; slot++) begin : g_slot
        always_ff @(posedge cfg_clk) begin
            if (!cfg_rst_n) begin
                slot_q[slot] <= {2'd0, 4'(slot % 16)};
            end else if (write_strobe && slot_hit && (slot_index == 10'(slot))) begin
                slot_q[slot] <= reg_wdata[5:0];
            end
        end

        assign slot_table[6*slot +: 6] = slot_q[slot];
    end

    // Set sticky bits, a hardware set winning over a clear
    assign align_write      = write_strobe && (word == WORD_ALIGN);
    assign lane_fault_write = write_strobe && (word == WORD_LANE_FAULT);
    assign lane_code_write  = write_strobe && (word == WORD_LANE_CODE);

    always_ff @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            moved_rx_q       <= 1'b0;
            moved_tx_q       <= 1'b0;
            enable_refused_q <= 1'b0;
            config_refused_q <= 1'b0;
            late_q           <= '0;
            buffer_error_q   <= '0;
            ilas_error_q     <= '0;
            code_error_q     <= '0;
        end else begin
            moved_rx_q       <= (moved_rx_sync != moved_previous_q[1]) ||
                                (moved_rx_q && !(align_write && reg_wdata[4]));
            moved_tx_q       <= (moved_tx_sync != moved_previous_q[0]) ||
                                (moved_tx_q && !(align_write && reg_wdata[5]));
            enable_refused_q <= rx_refused || tx_refused ||
                                (enable_refused_q && !(align_write && reg_wdata[8]));
            config_refused_q <= (arm_request && enabled) || (link_write && (enabled || !link_supported)) ||
                                (config_refused_q && !(align_write && reg_wdata[9]));
            late_q           <= lane_rise[63:48] | (late_q & ~({16{lane_fault_write}} & reg_wdata[15:0]));
            buffer_error_q   <= lane_rise[47:32] | (buffer_error_q & ~({16{lane_fault_write}} & reg_wdata[31:16]));
            ilas_error_q     <= lane_rise[31:16] | (ilas_error_q & ~({16{lane_code_write}} & reg_wdata[15:0]));
            code_error_q     <= lane_rise[15:0] | (code_error_q & ~({16{lane_code_write}} & reg_wdata[31:16]));
        end
    end

    // Select the read data
    always_comb begin
        read_value = 32'd0;
        if (slot_hit) begin
            read_value = 32'(slot_q[slot_index[$clog2(REMAP_SLOTS)-1:0]]);
        end
        case (word)
            WORD_ID:          read_value = BLOCK_ID;
            WORD_CONTROL:     read_value = {30'd0, tx_enable_q, rx_enable_q};
            WORD_LINK:        read_value = {14'd0, tx_scrambling_q, rx_scrambling_q, 3'd0, k_minus_1_q, 6'd0, log2_f_q};
            WORD_RELEASE:     read_value = {27'd0, release_offset_q};
            WORD_REMAP_DELAY: read_value = {23'd0, remap_delay_q};
            WORD_ILAS:        read_value = {3'd0, s_minus_1_q, m_minus_1_q, 4'd0, bid_q, did_q};
            WORD_ALIGN:       read_value = {22'd0, config_refused_q, enable_refused_q, 2'd0, moved_tx_q, moved_rx_q,
                                            1'b0, armed_sync, aligned_tx_sync, aligned_rx_sync};
            WORD_LANES:       read_value = {cgs_done_sync, running_sync};
            WORD_LANE_FAULT:  read_value = {buffer_error_q, late_q};
            WORD_LANE_CODE:   read_value = {code_error_q, ilas_error_q};
            WORD_SYNC:        read_value = {24'd0, sync_n_sync};
            default:          ;
        endcase
    end

    // Drive the configuration outputs
    assign rx_enable      = rx_enable_q;
    assign tx_enable      = tx_enable_q;
    assign arm_toggle     = arm_toggle_q;
    assign log2_f         = log2_f_q;
    assign k_minus_1      = k_minus_1_q;
    assign rx_scrambling  = rx_scrambling_q;
    assign tx_scrambling  = tx_scrambling_q;
    assign release_offset = release_offset_q;
    assign remap_delay    = remap_delay_q;
    assign did            = did_q;
    assign bid            = bid_q;
    assign m_minus_1      = m_minus_1_q;
    assign s_minus_1      = s_minus_1_q;

endmodule
