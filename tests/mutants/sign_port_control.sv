// control view of the sign unit: new_word and p2_need are taken from the
// low bits of the entries (sign_port_check.sv proves that they agree with
// the unit's own), a phase-2 hit may fall on any dirty register, and the
// entries keep only what those need
module sign_port_control (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         edge_valid,
    input  wire [7:0]   edge_index,
    input  wire         edge_fetch,
    input  wire         wrap_in,
    input  wire [63:0]  new_sign,
    input  wire         p2_valid,
    input  wire [7:0]   p2_edge,
    input  wire         p2_first,
    input  wire [3:0]   free_hit,
    input  wire [255:0] free_rdata
);
    wire forced;
    wire held;
    wire cur_valid;
    wire p2_word_valid;

    wire new_word_view = edge_valid && (!cur_valid || edge_index[1:0] == 2'd0);
    wire p2_need_view = p2_valid && (p2_first || !p2_word_valid || p2_edge[1:0] == 2'd0);

    `UNIT u_unit (.view_new_word(new_word_view), .view_p2_need(p2_need_view), .view_hit(free_hit),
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

    // entries: the slot steps by one, and entry 0 follows after 68 or more
    // entries since the last entry 0; old signs are fetched in whole
    // iterations
    reg       edge_seen = 1'b0;
    reg [1:0] slot_prev = 2'd0;
    reg [6:0] since_wrap = 7'd0;
    reg       fetch_prev = 1'b0;
    wire      wrap = wrap_in && edge_index[1:0] == 2'd0 && (!edge_seen || since_wrap >= 7'd69);
    always @(posedge clk) begin
        if (!rst_n) begin
            edge_seen <= 1'b0;
        end else if (edge_valid) begin
            edge_seen <= 1'b1;
            slot_prev <= edge_index[1:0];
            fetch_prev <= edge_fetch;
            if (wrap)
                since_wrap <= 7'd1;
            else if (since_wrap != 7'd127)
                since_wrap <= since_wrap + 7'd1;
        end
    end

    // phase-2 runs: the slot steps by one within a run, a run starts at the
    // slot after the last one or at entry 0, and run starts are 12 or more
    // cycles apart
    reg       p2_seen = 1'b0;
    reg [1:0] p2_slot_prev = 2'd0;
    reg [3:0] since_p2_first = 4'd15;
    always @(posedge clk) begin
        if (!rst_n) begin
            p2_seen <= 1'b0;
            since_p2_first <= 4'd15;
        end else begin
            if (p2_valid && p2_first)
                since_p2_first <= 4'd1;
            else if (since_p2_first != 4'd15)
                since_p2_first <= since_p2_first + 4'd1;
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
        end
        if (run && p2_valid && p2_first)
            assume (since_p2_first >= 4'd12 && (p2_edge[1:0] == 2'd0 || p2_seen && p2_edge[1:0] == p2_slot_prev + 2'd1));
        if (run && p2_valid && !p2_first) assume (p2_seen && p2_edge[1:0] == p2_slot_prev + 2'd1);
    end

    always @(*) begin
        if (started && rst_n) assert (!held);
    end
endmodule
