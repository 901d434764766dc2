// Remap banks and read crossbar

module remap #(
    parameter int REMAP_SLOTS = 64
) (
    input  logic                     dev_clk,
    input  logic                     dev_rst_n,
    input  logic [15:0]              bank_wen,
    input  logic [5:0]               bank_waddr,
    input  logic [15:0]              bank_whalf,
    input  logic [127:0]             bank_wdata,
    input  logic [8:0]               position,
    input  logic [1:0]               log2_f,
    input  logic [8:2]               remap_delay,
    input  logic                     config_load,
    input  logic [REMAP_SLOTS*6-1:0] slot_table,
    output logic [127:0]             beat_data
);

    localparam int CYCLES = REMAP_SLOTS / 8;
    localparam logic [2:0] CYCLE_LIMIT = 3'(CYCLES - 1);

    logic [REMAP_SLOTS-1:0][5:0] slot_q;
    logic [2:0]  frame_mask;
    logic [1:0]  sample_mask;
    logic [8:0]  read_position;
    logic [2:0]  cycle;
    logic [5:0]  slot_entry [8];
    logic [3:0]  select_lane_next [8];
    logic [1:0]  select_sample_next [8];

    logic        read_enable_q;
    logic [15:0][5:0] read_address_q;
    logic [7:0][3:0]  select_lane_q;
    logic [7:0][1:0]  select_sample_q;

    logic [63:0] bank_rdata [16];
    // The group copies of the select stay in one flat vector. As an unpacked array they would become a memory in synthesis and lose the keep attribute, and Icarus cannot index a packed array of arrays with a variable.
    logic [511:0] stage1_select_q;
    logic [7:0][1:0] stage1_group_q;
    logic [15:0] candidate [4][16];
    logic [15:0] stage1_next [8][4];

    logic [7:0][3:0][15:0] stage1_q;
    logic [7:0][3:0] stage2_select_q;
    logic [15:0] stage2_next [8];

    // Copy the slot table while both links are stopped
    always_ff @(posedge dev_clk) begin
        if (config_load) begin
            for (int s = 0; s < REMAP_SLOTS; s++) begin
                slot_q[s] <= slot_table[6*s +: 6];
            end
        end
    end

    // Decode the frame size
    always_comb begin
        case (log2_f)
            2'd1: begin
                frame_mask = 3'b001;
            end
            2'd2: begin
                frame_mask = 3'b011;
            end
            2'd3: begin
                frame_mask = 3'b111;
            end
            default: begin
                frame_mask = 3'b000;
            end
        endcase
    end

    assign sample_mask = frame_mask[2:1];

    // Find the read position and the slot counter
    assign read_position = position + 9'd1 - {remap_delay, 2'b00};
    assign cycle = read_position[2:0] & frame_mask & CYCLE_LIMIT;

    // Look up each output's slot and place its sample within the entry
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            slot_entry[j] = slot_q[8*int'(cycle) + j];
            select_lane_next[j] = slot_entry[j][3:0];
            select_sample_next[j] = (read_position[2:1] & ~sample_mask) | (slot_entry[j][5:4] & sample_mask);
        end
    end

    // Hold the macros idle during reset
    always_ff @(posedge dev_clk) begin
        if (!dev_rst_n) begin
            read_enable_q <= 1'b0;
        end else begin
            read_enable_q <= 1'b1;
        end
    end

    // Load the read address copies and the crossbar select (edge 0)
    always_ff @(posedge dev_clk) begin
        for (int n = 0; n < 16; n++) begin
            read_address_q[n] <= read_position[8:3];
        end
        for (int j = 0; j < 8; j++) begin
            select_lane_q[j] <= select_lane_next[j];
            select_sample_q[j] <= select_sample_next[j];
        end
    end

    // Read every bank (edge 1)
    for (genvar n = 0; n < 16; n++) begin : bank
        remap_ram u_ram (
            .clk   (dev_clk),
            .wen   (bank_wen[n]),
            .waddr (bank_waddr),
            .whalf (bank_whalf[n]),
            .wdata (bank_wdata[32*(n%4) +: 32]),
            .ren   (read_enable_q),
            .raddr (read_address_q[n]),
            .rdata (bank_rdata[n])
        );
    end

    // Decode the select during the bank read, so that the bank outputs meet only an AND-OR before stage 1.
    // Each group of four banks gets a copy that drives only that group's AND gates and can be placed beside them.
    // The keep attribute stops synthesis from merging the copies into one.
    // Loops that select within an element of a packed register run over genvars, because Icarus selects there only at a constant index.
    for (genvar j = 0; j < 8; j++) begin : g_select
        (* keep *) always_ff @(posedge dev_clk) begin
            for (int g = 0; g < 4; g++) begin
                stage1_select_q[64*j + 16*g +: 16] <= 16'b1 << {select_lane_q[j][1:0], select_sample_q[j]};
            end
        end
    end

    // Carry each output's group to stage 2
    for (genvar j = 0; j < 8; j++) begin : g_group
        always_ff @(posedge dev_clk) begin
            stage1_group_q[j] <= select_lane_q[j][3:2];
        end
    end

    // Split each group's entries into samples, first octet on top
    always_comb begin
        for (int g = 0; g < 4; g++) begin
            for (int m = 0; m < 4; m++) begin
                for (int q = 0; q < 4; q++) begin
                    candidate[g][4*m + q] = {bank_rdata[4*g + m][16*q +: 8], bank_rdata[4*g + m][16*q + 8 +: 8]};
                end
            end
        end
    end

    // Pick one sample of each group for every output (edge 2)
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            for (int g = 0; g < 4; g++) begin
                stage1_next[j][g] = '0;
                for (int k = 0; k < 16; k++) begin
                    stage1_next[j][g] = stage1_next[j][g] | (candidate[g][k] & {16{stage1_select_q[64*j + 16*g + k]}});
                end
            end
        end
    end

    for (genvar j = 0; j < 8; j++) begin : g_stage1
        always_ff @(posedge dev_clk) begin
            for (int g = 0; g < 4; g++) begin
                stage1_q[j][g] <= stage1_next[j][g];
            end
            stage2_select_q[j] <= 4'b1 << stage1_group_q[j];
        end
    end

    // Pick the group for every output (edge 3)
    for (genvar j = 0; j < 8; j++) begin : g_stage2
        always_comb begin
            stage2_next[j] = '0;
            for (int g = 0; g < 4; g++) begin
                stage2_next[j] = stage2_next[j] | (stage1_q[j][g] & {16{stage2_select_q[j][g]}});
            end
        end
    end

    always_ff @(posedge dev_clk) begin
        for (int j = 0; j < 8; j++) begin
            beat_data[16*j +: 16] <= stage2_next[j];
        end
    end

endmodule
