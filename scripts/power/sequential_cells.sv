// Sequential cell models for Verilator

// Kit models build these cells from UDP tables, which Verilator does not
// read. Each family is written once at its smallest drive, and
// idle_power.py copies it to every other drive and threshold voltage.

module DFFHQNx1_ASAP7_75t_R (
    output logic QN,
    input  logic D,
    input  logic CLK
);

    always_ff @(posedge CLK) begin
        QN <= ~D;
    end

endmodule

module DFFHQx4_ASAP7_75t_R (
    output logic Q,
    input  logic D,
    input  logic CLK
);

    always_ff @(posedge CLK) begin
        Q <= D;
    end

endmodule

module DFFLQNx1_ASAP7_75t_R (
    output logic QN,
    input  logic D,
    input  logic CLK
);

    always_ff @(negedge CLK) begin
        QN <= ~D;
    end

endmodule

module DFFLQx4_ASAP7_75t_R (
    output logic Q,
    input  logic D,
    input  logic CLK
);

    always_ff @(negedge CLK) begin
        Q <= D;
    end

endmodule

// Set wins over reset, as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (
    output logic QN,
    input  logic D,
    input  logic RESETN,
    input  logic SETN,
    input  logic CLK
);

    always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN) begin
            QN <= 1'b0;
        end else if (!RESETN) begin
            QN <= 1'b1;
        end else begin
            QN <= ~D;
        end
    end

endmodule

module SDFHx1_ASAP7_75t_R (
    output logic QN,
    input  logic D,
    input  logic SE,
    input  logic SI,
    input  logic CLK
);

    always_ff @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end

endmodule

module SDFLx1_ASAP7_75t_R (
    output logic QN,
    input  logic D,
    input  logic SE,
    input  logic SI,
    input  logic CLK
);

    always_ff @(negedge CLK) begin
        QN <= ~(SE ? SI : D);
    end

endmodule

module DHLx1_ASAP7_75t_R (
    output logic Q,
    input  logic D,
    input  logic CLK
);

    always_latch begin
        if (CLK) begin
            Q = D;
        end
    end

endmodule

module DLLx1_ASAP7_75t_R (
    output logic Q,
    input  logic D,
    input  logic CLK
);

    always_latch begin
        if (!CLK) begin
            Q = D;
        end
    end

endmodule
