module ldpc_inflight (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         layer_start,
    input  wire         layer_end,
    input  wire         put_valid,
    input  wire [5:0]   put_pos,
    input  wire [255:0] put_codes,
    input  wire         get_valid,
    input  wire [5:0]   get_pos,
    output wire [255:0] get_codes
);

    // the two memories swap at every layer processed: the write side turns
    // at a layer's first edge, the read side follows at its last edge
    reg write_sel;
    reg read_sel;
    reg get_sel;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_sel <= 1'b0;
            read_sel <= 1'b1;
            get_sel <= 1'b0;
        end else begin
            if (layer_start)
                write_sel <= !write_sel;
            if (layer_end)
                read_sel <= write_sel;
            get_sel <= read_sel;
        end
    end

    wire [255:0] rdata0;
    wire [255:0] rdata1;
    wire         put0 = put_valid && !write_sel;
    wire         put1 = put_valid && write_sel;
    wire         get0 = get_valid && !read_sel;
    wire         get1 = get_valid && read_sel;

    ldpc_ram_64x256 u_inflight0 (
        .clk   (clk),
        .ce    (put0 | get0),
        .we    (put0),
        .addr  (put0 ? put_pos : get_pos),
        .wdata (put_codes),
        .rdata (rdata0)
    );

    ldpc_ram_64x256 u_inflight1 (
        .clk   (clk),
        .ce    (put1 | get1),
        .we    (put1),
        .addr  (put1 ? put_pos : get_pos),
        .wdata (put_codes),
        .rdata (rdata1)
    );

    assign get_codes = get_sel ? rdata1 : rdata0;

endmodule
