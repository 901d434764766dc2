// Remap bank RAM

module remap_ram (
    input  logic        clk,
    input  logic        wen,
    input  logic [5:0]  waddr,
    input  logic        whalf,
    input  logic [31:0] wdata,
    input  logic        ren,
    input  logic [5:0]  raddr,
    output logic [63:0] rdata
);

    // The two halves share one set of data nets, and the mask picks the half.
    fakeregfile_64x64 u_macro (
        .rdata_out (rdata),
        .raddr_in  (raddr),
        .ren_in    (ren),
        .wdata_in  ({wdata, wdata}),
        .waddr_in  (waddr),
        .wen_in    (wen),
        .wmask_in  ({{32{whalf}}, {32{~whalf}}}),
        .rclk      (clk),
        .wclk      (clk)
    );

endmodule
