// control view of the sign unit: new_word and p2_need are taken from the
// low bits of the entries (sign_port_check.sv proves that they agree with
// the unit's own under its rules), a phase-2 hit may fall on any dirty
// register, and the rules keep only the low bits of the entries
module sign_port_control (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         edge_valid,
    input  wire [7:0]   edge_index,
    input  wire         edge_fetch,
    input  wire         wrap_in,
    input  wire         edge_last,
    input  wire [63:0]  new_sign,
    input  wire         p2_valid,
    input  wire [7:0]   p2_edge,
    input  wire         p2_first,
    input  wire [3:0]   free_hit,
    input  wire [255:0] free_rdata
);
    wire forced;
    wire cur_valid;
    wire p2_word_valid;
    wire held;

    wire new_word_view = edge_valid && edge_index[1:0] == 2'd0;
    wire p2_need_view = p2_valid && (p2_first || p2_edge[1:0] == 2'd0);

    `UNIT u_unit (.view_new_word(new_word_view), .view_p2_need(p2_need_view), .view_hit(free_hit),
        .view_edge_seen(edge_seen), .view_slot_prev(slot_prev),
        .probe_cur_valid(cur_valid), .probe_p2_word_valid(p2_word_valid),
        .ram_ce(), .ram_we(), .ram_addr(), .ram_wdata(), .ram_rdata(free_rdata),
        .probe_forced(forced), .probe_held(held),
        .clk(clk), .rst_n(rst_n), .scan_enable(1'b0), .edge_valid(edge_valid), .edge_index(edge_index),
        .edge_fetch(edge_fetch), .new_sign(new_sign), .old_sign(), .p2_valid(p2_valid),
        .p2_edge(p2_edge), .p2_first(p2_first), .p2_sign(), .miss());

    reg       started = 1'b0;
    reg [1:0] reset_q = 2'b00;
    always @(posedge clk) begin
        started <= 1'b1;
        reset_q <= {reset_q[0], !rst_n};
    end
    wire run = rst_n && !reset_q[0];

    // entries: the slot steps by one, layers hold 12 or more entries and
    // start 12 or more cycles apart, and entry 0 follows a layer's last
    // entry after 69 or more entries since the last entry 0; old signs are
    // fetched in whole iterations
    reg       edge_seen = 1'b0;
    reg [1:0] slot_prev = 2'd0;
    reg [6:0] since_wrap = 7'd0;
    reg       fetch_prev = 1'b0;
    reg       last_prev = 1'b0;
    reg [3:0] layer_size = 4'd0;
    reg [3:0] since_first = 4'd15;
    reg [1:0] layer_slot = 2'd0;
    wire      layer_start = !edge_seen || last_prev;
    wire      wrap = wrap_in && edge_index[1:0] == 2'd0 && (!edge_seen || last_prev && since_wrap >= 7'd69);
    wire [3:0] size_now = layer_start ? 4'd1 : (layer_size == 4'd15 ? 4'd15 : layer_size + 4'd1);
    always @(posedge clk) begin
        if (!rst_n) begin
            edge_seen <= 1'b0;
            last_prev <= 1'b0;
            since_first <= 4'd15;
        end else begin
            if (edge_valid && layer_start)
                since_first <= 4'd1;
            else if (since_first != 4'd15)
                since_first <= since_first + 4'd1;
            if (edge_valid) begin
                edge_seen <= 1'b1;
                slot_prev <= edge_index[1:0];
                fetch_prev <= edge_fetch;
                last_prev <= edge_last;
                layer_size <= size_now;
                if (layer_start)
                    layer_slot <= edge_index[1:0];
                if (wrap)
                    since_wrap <= 7'd1;
                else if (since_wrap != 7'd127)
                    since_wrap <= since_wrap + 7'd1;
            end
        end
    end

    // phase-2 runs: a run starts six cycles after its layer's last entry at
    // the slot of the layer's first entry, which follows the last slot of
    // the run before unless it is 0, and the slot steps by one
    reg [6:1] start_pipe = 6'd0;
    reg [1:0] start_slot = 2'd0;
    reg       p2_seen = 1'b0;
    reg [1:0] p2_slot_prev = 2'd0;
    wire      p2_start = start_pipe[6];
    always @(posedge clk) begin
        if (!rst_n) begin
            start_pipe <= 6'd0;
            p2_seen <= 1'b0;
        end else begin
            start_pipe <= {start_pipe[5:1], edge_valid && edge_last};
            if (edge_valid && edge_last)
                start_slot <= layer_start ? edge_index[1:0] : layer_slot;
            if (p2_valid) begin
                p2_seen <= 1'b1;
                p2_slot_prev <= p2_edge[1:0];
            end
        end
    end

    always @(*) begin
        if (!started) assume (!rst_n);
        if (reset_q == 2'b01) assume (!rst_n);
        if (rst_n && !run) assume (!edge_valid && !p2_valid);
        if (run && edge_valid) begin
            assume (wrap || edge_seen && edge_index[1:0] == slot_prev + 2'd1);
            if (!wrap) assume (edge_fetch == fetch_prev);
            if (layer_start) assume (since_first >= 4'd12);
            if (edge_last) assume (size_now >= 4'd12);
        end
        if (run) assume ((p2_valid && p2_first) == p2_start);
`ifdef FREE_P2
        if (run && p2_start) assume (p2_valid);
`else
        if (run && p2_start) assume (p2_valid && p2_edge[1:0] == start_slot && (start_slot == 2'd0 || p2_seen && p2_slot_prev + 2'd1 == start_slot));
        if (run && p2_valid && !p2_first) assume (p2_seen && p2_edge[1:0] == p2_slot_prev + 2'd1);
`endif
    end

    always @(*) begin
`ifndef ALLOC_LATE
        if (started && rst_n) assert (!held);
`endif
        if (started && rst_n && !reset_q[0]) assert (edge_seen == cur_valid);
`ifndef FREE_P2
        if (started && rst_n && !reset_q[0]) assert (p2_seen == p2_word_valid);
`endif
    end
endmodule
