module ldpc_seq_free_find (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [127:0] free_mask,
    output reg          found,
    output reg  [6:0]   entry
);

    integer g;
    integer b;
    integer k;

    // first free entry of each group of eight
    reg  [15:0] any_next;
    reg  [47:0] index_next;
    always @(*) begin
        for (g = 0; g < 16; g = g + 1) begin
            any_next[g] = |free_mask[8*g +: 8];
            index_next[3*g +: 3] = 3'd0;
            for (b = 7; b >= 0; b = b - 1)
                if (free_mask[8*g + b])
                    index_next[3*g +: 3] = b[2:0];
        end
    end

    reg  [15:0] group_any;
    reg  [47:0] group_index;
    always @(posedge clk) begin
        if (!rst_n) begin
            group_any <= 16'd0;
            group_index <= 48'd0;
        end else begin
            group_any <= any_next;
            group_index <= index_next;
        end
    end

    // first group with a free entry
    reg        any;
    reg  [6:0] pick;
    always @(*) begin
        any = 1'b0;
        pick = 7'd0;
        for (k = 15; k >= 0; k = k - 1)
            if (group_any[k]) begin
                any = 1'b1;
                pick = {k[3:0], group_index[3*k +: 3]};
            end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            found <= 1'b0;
            entry <= 7'd0;
        end else begin
            found <= any;
            entry <= pick;
        end
    end

endmodule
