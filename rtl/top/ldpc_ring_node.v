module ldpc_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,

    input  wire        ring_in_valid,
    input  wire [3:0]  ring_in_hop,
    input  wire        ring_in_resp,
    input  wire        ring_in_write,
    input  wire        ring_in_error,
    input  wire [15:0] ring_in_addr,
    input  wire [31:0] ring_in_data,

    output wire        ring_out_valid,
    output reg  [3:0]  ring_out_hop,
    output reg         ring_out_resp,
    output reg         ring_out_write,
    output reg         ring_out_error,
    output reg  [15:0] ring_out_addr,
    output reg  [31:0] ring_out_data,

    output reg         rq_start,
    output reg         rq_write,
    output reg  [15:0] rq_addr,
    output reg  [31:0] rq_wdata,
    input  wire        rq_busy,
    input  wire        rs_valid,
    input  wire        rs_error,
    input  wire [31:0] rs_rdata,

    output reg  [31:0] ring_drops
);

    localparam RING_DROPS_ADDR = 16'h0016;

    reg         out_valid;
    reg         holding;
    reg         local_access;
    reg         answer_ready;
    reg         answer_error;

    wire        for_node;
    wire        forward;
    wire        busy;
    wire        accept;
    wire        drop;
    wire        is_local;
    wire [31:0] answer_data;

    // flit decode
    assign for_node = ring_in_valid && !ring_in_resp && (ring_in_hop == 4'd0);
    assign forward = ring_in_valid && !for_node;
    assign busy = holding || rq_busy;
    assign accept = for_node && !busy;
    assign drop = for_node && busy;
    assign is_local = (ring_in_addr == RING_DROPS_ADDR);

    assign answer_data = rq_write ? rq_wdata : (local_access ? ring_drops : rs_rdata);

    // request hold and answer
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            holding <= 1'b0;
            local_access <= 1'b0;
            answer_ready <= 1'b0;
            answer_error <= 1'b0;
            rq_start <= 1'b0;
        end else begin
            rq_start <= 1'b0;
            if (accept) begin
                holding <= 1'b1;
                local_access <= is_local;
                answer_ready <= is_local;
                answer_error <= is_local && ring_in_write;
                rq_start <= !is_local;
            end else if (rs_valid) begin
                answer_ready <= 1'b1;
                answer_error <= rs_error;
            end else if (answer_ready && !forward) begin
                holding <= 1'b0;
                answer_ready <= 1'b0;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            rq_write <= 1'b0;
            rq_addr <= 16'd0;
            rq_wdata <= 32'd0;
        end else if (accept) begin
            rq_write <= ring_in_write;
            rq_addr <= ring_in_addr;
            rq_wdata <= ring_in_data;
        end
    end

    // dropped requests
    always @(posedge ring_clk) begin
        if (!ring_rst_n)
            ring_drops <= 32'd0;
        else if (drop)
            ring_drops <= ring_drops + 32'd1;
    end

    // output slot, forwarded traffic first
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            out_valid <= 1'b0;
            ring_out_hop <= 4'd0;
            ring_out_resp <= 1'b0;
            ring_out_write <= 1'b0;
            ring_out_error <= 1'b0;
            ring_out_addr <= 16'd0;
            ring_out_data <= 32'd0;
        end else if (forward) begin
            out_valid <= 1'b1;
            ring_out_hop <= ring_in_resp ? ring_in_hop : ring_in_hop - 4'd1;
            ring_out_resp <= ring_in_resp;
            ring_out_write <= ring_in_write;
            ring_out_error <= ring_in_error;
            ring_out_addr <= ring_in_addr;
            ring_out_data <= ring_in_data;
        end else if (answer_ready) begin
            out_valid <= 1'b1;
            ring_out_hop <= 4'd0;
            ring_out_resp <= 1'b1;
            ring_out_write <= rq_write;
            ring_out_error <= answer_error;
            ring_out_addr <= rq_addr;
            ring_out_data <= answer_data;
        end else begin
            out_valid <= 1'b0;
        end
    end

    // valid comes straight from its register, which the synchronous ring
    // reset clears at a ring_clk edge
    assign ring_out_valid = out_valid;

endmodule
