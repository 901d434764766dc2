// Elastic buffer

module elastic_buffer (
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        restart,
    input  logic        start,
    input  logic [45:0] entry,
    input  logic        read_clk,
    input  logic        read_rst_n,
    input  logic        port_rst_n,
    input  logic        release_strobe,
    input  logic        sync_n,
    output logic [31:0] lane_data,
    output logic        running,
    output logic        late,
    output logic        buffer_error,
    output logic        fault
);

    typedef enum logic [1:0] {
        HOLD  = 2'd0,
        ARMED = 2'd1,
        RUN   = 2'd2,
        FAULT = 2'd3
    } read_state_t;

    logic        write_now;
    logic        writing_q;
    logic [5:0]  write_pointer_q;
    logic [5:0]  write_pointer_next;
    logic [5:0]  write_gray_q;
    logic [5:0]  write_gray_sync;
    logic [5:0]  write_pointer_sync;
    logic [5:0]  read_pointer_q;
    logic [5:0]  fill;
    logic        empty;
    logic        full;
    logic        ilas_written;
    logic        hold;
    logic        judge;
    logic        read_now;
    read_state_t state_q;
    read_state_t state_next;
    logic        strobe_seen_q;
    logic        read_valid_q;
    logic        running_q;
    logic        late_q;
    logic        buffer_error_q;
    logic [45:0] read_entry;
    logic        entry_bad;
    logic [31:0] masked;
    logic [31:0] lane_data_q;

    // Write from entry 0 at the ILAS start
    assign write_now = (start || writing_q) && !restart;
    assign write_pointer_next = write_pointer_q + 6'd1;

    always_ff @(posedge write_clk) begin
        if (!write_rst_n || restart) begin
            writing_q <= 1'b0;
            write_pointer_q <= 6'd0;
            write_gray_q <= 6'd0;
        end else if (write_now) begin
            writing_q <= 1'b1;
            write_pointer_q <= write_pointer_next;
            write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    ebuf_ram u_ram (
        .wclk  (write_clk),
        .wen   (write_now),
        .waddr (write_pointer_q[4:0]),
        .wdata (entry),
        .rclk  (read_clk),
        .ren   (read_now),
        .raddr (read_pointer_q[4:0]),
        .rdata (read_entry)
    );

    // Bring the write pointer into frm_clk
    sync_cell #(
        .WIDTH (6)
    ) u_wptr_sync (
        .clk (read_clk),
        .d   (write_gray_q),
        .q   (write_gray_sync)
    );

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            write_pointer_sync[i] = ^(write_gray_sync >> i);
        end
    end

    // Compare the pointers, empty when equal and full at 29 entries ahead
    assign fill = write_pointer_sync - read_pointer_q;
    assign empty = (fill == 6'd0);
    assign full = (fill >= 6'd29);
    assign ilas_written = (write_pointer_sync != 6'd0);

    // Decide the read in the cycle of the registered strobe
    assign hold = !read_rst_n || !sync_n;
    assign judge = (state_q == ARMED) && release_strobe && strobe_seen_q;
    assign read_now = !hold && ((judge && ilas_written) || ((state_q == RUN) && !empty && !full));

    always_comb begin
        state_next = state_q;
        case (state_q)
            HOLD:    state_next = ARMED;
            ARMED: begin
                if (judge && ilas_written) begin
                    state_next = RUN;
                end else if (judge) begin
                    state_next = FAULT;
                end
            end
            RUN: begin
                if (empty || full) begin
                    state_next = FAULT;
                end
            end
            default: state_next = FAULT;
        endcase
        if (hold) begin
            state_next = HOLD;
        end
    end

    // Skip the first strobe and judge the second, counted from the rise of sync_n
    always_ff @(posedge read_clk) begin
        if (hold) begin
            state_q <= HOLD;
            strobe_seen_q <= 1'b0;
            read_pointer_q <= 6'd0;
            read_valid_q <= 1'b0;
            running_q <= 1'b0;
        end else begin
            state_q <= state_next;
            strobe_seen_q <= strobe_seen_q || release_strobe;
            read_pointer_q <= read_now ? read_pointer_q + 6'd1 : read_pointer_q;
            read_valid_q <= read_now;
            running_q <= (state_next == RUN);
        end
    end

    // Keep late and buffer_error until the next release
    always_ff @(posedge read_clk) begin
        if (!port_rst_n) begin
            late_q <= 1'b0;
            buffer_error_q <= 1'b0;
        end else if (!hold && judge && ilas_written) begin
            late_q <= 1'b0;
            buffer_error_q <= 1'b0;
        end else if (!hold && judge) begin
            late_q <= 1'b1;
        end else if (!hold && (state_q == RUN) && (empty || full)) begin
            buffer_error_q <= 1'b1;
        end
    end

    // Zero flagged entries and control octets
    assign entry_bad = read_entry[36] || (|read_entry[44:37]);

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            masked[8*k +: 8] = read_entry[32 + k] ? 8'h00 : read_entry[8*k +: 8];
        end
    end

    always_ff @(posedge read_clk) begin
        if (hold || !read_valid_q || (state_q != RUN) || entry_bad) begin
            lane_data_q <= 32'd0;
        end else begin
            lane_data_q <= masked;
        end
    end

    assign lane_data = lane_data_q;
    assign running = running_q;
    assign late = late_q;
    assign buffer_error = buffer_error_q;
    assign fault = (state_q == FAULT);

endmodule
