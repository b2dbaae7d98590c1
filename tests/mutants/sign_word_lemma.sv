module sign_word_lemma (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,
    input  wire         edge_valid,
    input  wire [7:0]   edge_index,
    input  wire         edge_fetch,
    input  wire [63:0]  new_sign,
    input  wire         p2_valid,
    input  wire [7:0]   p2_edge,
    input  wire         p2_first,
    input  wire [255:0] ram_rdata
);
    wire cur_valid;
    wire [5:0] cur_word;
    `UNIT u_unit (.probe_cur_valid(cur_valid), .probe_cur_word(cur_word), .ram_ce(), .ram_we(), .ram_addr(), .ram_wdata(), .ram_rdata(ram_rdata),
        .clk(clk), .rst_n(rst_n), .scan_enable(scan_enable), .edge_valid(edge_valid), .edge_index(edge_index),
        .edge_fetch(edge_fetch), .new_sign(new_sign), .old_sign(), .p2_valid(p2_valid), .p2_edge(p2_edge),
        .p2_first(p2_first), .p2_sign(), .miss());

    // edge_index is the partition's copy of seq_edge, which the sequencer
    // sets only with an iteration read (edge_valid in the cycle that samples
    // it) and to 0 in reset; the reset lasts two edges or more, and the
    // command registers on both sides are reset, so no edge follows it for
    // two edges
    reg [7:0] index_q = 8'd0;
    reg [1:0] reset_q = 2'b00;
    always @(posedge clk) begin
        index_q <= edge_index;
        reset_q <= {reset_q[0], !rst_n};
    end
`ifndef FREE_EDGE
    always @(*) begin
        if (!edge_valid && reset_q == 2'b00 && rst_n) assume (edge_index == index_q);
        if (reset_q == 2'b01) assume (!rst_n);
        if (reset_q != 2'b00) assume (!edge_valid);
    end
`endif

    always @(*) begin
        if (cur_valid) assert (cur_word == index_q[7:2]);
    end
endmodule
