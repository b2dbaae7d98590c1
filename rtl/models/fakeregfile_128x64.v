module fakeregfile_128x64 (
    input  wire [6:0]  raddr_in,
    input  wire        rclk,
    output reg  [63:0] rdata_out,
    input  wire        ren_in,
    input  wire [6:0]  waddr_in,
    input  wire        wclk,
    input  wire [63:0] wdata_in,
    input  wire        wen_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:127];

    integer i;

    initial begin
        for (i = 0; i < 128; i = i + 1)
            mem[i] = 64'd0;
        rdata_out = 64'd0;
    end

    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end

    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
    end

endmodule
