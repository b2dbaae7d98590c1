module read_valid_miter (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          go,
    input  wire [6:0]    go_addr,
    input  wire          wr_en,
    input  wire [6:0]    wr_addr,
    input  wire [63:0]   wr_data,
    input  wire [319:0]  xout0_rest,
    input  wire [383:0]  xout1,
    input  wire [383:0]  xout2,
    input  wire [383:0]  xout3,
    input  wire [7:0]    iss_delta,
    input  wire          ld_inject,
    input  wire [1535:0] ld_data
);
    // sequencer output registers: seq_rd_valid, iss_valid and seq_rd_addr
    // take the same read condition; the mutant holds seq_rd_valid at 1
    reg        seq_rd_valid_a = 1'b0;
    reg        seq_rd_valid_b = 1'b0;
    reg        iss_valid = 1'b0;
    reg  [6:0] seq_rd_addr = 7'd0;
    always @(posedge clk) begin
        if (!rst_n) begin
            seq_rd_valid_a <= 1'b0;
            seq_rd_valid_b <= 1'b0;
            iss_valid <= 1'b0;
            seq_rd_addr <= 7'd0;
        end else begin
            seq_rd_valid_a <= go;
            seq_rd_valid_b <= 1'b1;
            iss_valid <= go;
            if (go)
                seq_rd_addr <= go_addr;
        end
    end

    wire [63:0]   xout_a;
    wire [63:0]   xout_b;
    wire [1535:0] xin_a;
    wire [1535:0] xin_b;

    read_valid_path u_path_a (.clk(clk), .rst_n(rst_n), .seq_rd_valid(seq_rd_valid_a), .seq_rd_addr(seq_rd_addr),
        .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data), .xout(xout_a));
    read_valid_path u_path_b (.clk(clk), .rst_n(rst_n), .seq_rd_valid(seq_rd_valid_b), .seq_rd_addr(seq_rd_addr),
        .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data), .xout(xout_b));

    ldpc_crossbar u_cross_a (.clk(clk), .rst_n(rst_n), .scan_enable(1'b0), .xout0({xout0_rest, xout_a}),
        .xout1(xout1), .xout2(xout2), .xout3(xout3), .iss_valid(iss_valid), .iss_delta(iss_delta),
        .ld_inject(ld_inject), .ld_data(ld_data), .xin(xin_a));
    ldpc_crossbar u_cross_b (.clk(clk), .rst_n(rst_n), .scan_enable(1'b0), .xout0({xout0_rest, xout_b}),
        .xout1(xout1), .xout2(xout2), .xout3(xout3), .iss_valid(iss_valid), .iss_delta(iss_delta),
        .ld_inject(ld_inject), .ld_data(ld_data), .xin(xin_b));

    always @(*) begin
        if (!$initstate) assert (xin_a == xin_b);
    end
endmodule

// the partition's read path as ldpc_partition writes it (rd_valid_q,
// rd_addr_q, rd_valid_s2, the xout_data gate), on one 64-bit register file
module read_valid_path (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        seq_rd_valid,
    input  wire [6:0]  seq_rd_addr,
    input  wire        wr_en,
    input  wire [6:0]  wr_addr,
    input  wire [63:0] wr_data,
    output reg  [63:0] xout
);
    reg        rd_valid_q = 1'b0;
    reg  [6:0] rd_addr_q = 7'd0;
    reg        rd_valid_s2 = 1'b0;
    wire [63:0] rdata;
    wire        xout_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_valid_q <= 1'b0;
            rd_valid_s2 <= 1'b0;
        end else begin
            rd_valid_q <= seq_rd_valid;
            rd_valid_s2 <= rd_valid_q;
        end
        rd_addr_q <= seq_rd_addr;
    end

    fakeregfile_128x64 u_macro (.rclk(clk), .ren_in(rd_valid_q), .raddr_in(rd_addr_q), .rdata_out(rdata),
        .wclk(clk), .wen_in(wr_en), .waddr_in(wr_addr), .wdata_in(wr_data), .wmask_in({64{1'b1}}));

    ldpc_clock_gate u_xout_gate (.clk(clk), .enable(rd_valid_s2), .scan_enable(1'b0), .gclk(xout_clk));

    always @(posedge xout_clk) begin
        xout <= rdata;
    end
endmodule
