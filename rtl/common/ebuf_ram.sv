// Elastic buffer RAM

module ebuf_ram (
    input  logic        wclk,
    input  logic        wen,
    input  logic [4:0]  waddr,
    input  logic [45:0] wdata,
    input  logic        rclk,
    input  logic        ren,
    input  logic [4:0]  raddr,
    output logic [45:0] rdata
);

    fakeregfile_32x46 u_macro (
        .rdata_out (rdata),
        .raddr_in  (raddr),
        .ren_in    (ren),
        .wdata_in  (wdata),
        .waddr_in  (waddr),
        .wen_in    (wen),
        .wmask_in  ({46{1'b1}}),
        .rclk      (rclk),
        .wclk      (wclk)
    );

endmodule
