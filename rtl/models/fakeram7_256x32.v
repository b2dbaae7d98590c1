module fakeram7_256x32 (
    output reg  [31:0]  rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [31:0]  wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [31:0] mem [0:255];

    integer i;

    initial begin
        for (i = 0; i < 256; i = i + 1)
            mem[i] = {32{1'b0}};
        rd_out = {32{1'b0}};
    end

    always @(posedge clk) begin
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= mem[addr_in];
    end

endmodule
