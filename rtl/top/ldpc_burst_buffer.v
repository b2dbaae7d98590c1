module ldpc_burst_buffer (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          bb_wr_req,
    input  wire [1:0]    bb_wr_macro,
    input  wire [7:0]    bb_wr_addr,
    input  wire [255:0]  bb_wr_data,
    input  wire [3:0]    bb_ld_need,
    input  wire [7:0]    bb_ld_addr,
    input  wire [3:0]    bb_mv_need,
    input  wire [7:0]    bb_mv_addr,
    output wire [3:0]    bb_ld_grant,
    output wire [3:0]    bb_mv_grant,
    output reg  [3:0]    bb_ld_rvalid,
    output reg  [3:0]    bb_mv_rvalid,
    output wire [1023:0] bb_rd_data
);

    genvar m;

    // a write takes one macro and leaves the other three to the readers, the loader first
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_macro
            wire written;
            wire load_read;
            wire move_read;

            assign written = bb_wr_req && (bb_wr_macro == m);
            assign load_read = bb_ld_need[m] && !written;
            assign move_read = bb_mv_need[m] && !written && !load_read;
            assign bb_ld_grant[m] = load_read;
            assign bb_mv_grant[m] = move_read;

            ldpc_ram_256x256 u_ram (
                .clk   (clk),
                .ce    (written || load_read || move_read),
                .we    (written),
                .addr  (written ? bb_wr_addr : load_read ? bb_ld_addr : bb_mv_addr),
                .wdata (bb_wr_data),
                .rdata (bb_rd_data[256*m+255:256*m])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            bb_ld_rvalid <= 4'd0;
            bb_mv_rvalid <= 4'd0;
        end else begin
            bb_ld_rvalid <= bb_ld_grant;
            bb_mv_rvalid <= bb_mv_grant;
        end
    end

endmodule
