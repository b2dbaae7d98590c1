module ldpc_regfile_128x384 (
    input  wire         clk,
    input  wire         rd_en,
    input  wire [6:0]   rd_addr,
    output wire [383:0] rd_data,
    input  wire         wr_en,
    input  wire [6:0]   wr_addr,
    input  wire [383:0] wr_data
);

    genvar m;

    generate
        for (m = 0; m < 6; m = m + 1) begin : g_macro
            fakeregfile_128x64 u_macro (
                .rclk      (clk),
                .ren_in    (rd_en),
                .raddr_in  (rd_addr),
                .rdata_out (rd_data[64*m+63:64*m]),
                .wclk      (clk),
                .wen_in    (wr_en),
                .waddr_in  (wr_addr),
                .wdata_in  (wr_data[64*m+63:64*m]),
                .wmask_in  ({64{1'b1}})
            );
        end
    endgenerate

endmodule
