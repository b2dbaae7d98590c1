module sign_port_check (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         edge_valid,
    input  wire [7:0]   edge_index,
    input  wire         edge_fetch,
    input  wire         edge_last,
    input  wire [63:0]  new_sign,
    input  wire         p2_valid,
    input  wire [7:0]   p2_edge,
    input  wire         p2_first,
    input  wire [255:0] free_rdata,
    input  wire [7:0]   track_in,
    input  wire [5:0]   lane_in,
    input  wire         memory_in
);
    wire         ram_ce;
    wire         ram_we;
    wire [5:0]   ram_addr;
    wire [255:0] ram_wdata;
    wire [255:0] ram_rdata;
    wire [63:0]  old_sign;
    wire [63:0]  p2_sign;
    wire         forced;
    wire         held;
    wire         new_word;
    wire         p2_need;
    wire         cur_valid;
    wire         p2_word_valid;
    wire         miss;
    wire         lemma_edge_seen;
    wire [1:0]   lemma_slot_prev;

    // start and reset
    // The reset lasts two edges or more. The partition's command registers
    // are reset with the unit, so no command reaches it in the cycle after.
    reg       started = 1'b0;
    reg [1:0] reset_q = 2'b00;
    always @(posedge clk) begin
        started <= 1'b1;
        reset_q <= {reset_q[0], !rst_n};
    end
    wire run = rst_n && !reset_q[0];

    // tracked sign: one lane of one edge, and its bit in the sign memory
    reg [7:0] track = 8'd0;
    reg [5:0] lane = 6'd0;
    always @(posedge clk) begin
        if (!started) begin
            track <= track_in;
            lane <= lane_in;
        end
    end
    wire [5:0] track_word = track[7:2];
    wire [7:0] track_bit = {track[1:0], lane};

    reg memory_bit = 1'b0;
    reg read_hit = 1'b0;
    reg read_bit = 1'b0;
    always @(posedge clk) begin
        if (!started)
            memory_bit <= memory_in;
        else if (ram_ce && ram_we && ram_addr == track_word)
            memory_bit <= ram_wdata[track_bit];
        if (ram_ce && !ram_we) begin
            read_hit <= ram_addr == track_word;
            read_bit <= memory_bit;
        end
    end

    genvar b;
    generate
        for (b = 0; b < 256; b = b + 1) begin : g_rdata
            assign ram_rdata[b] = (read_hit && track_bit == b) ? read_bit : free_rdata[b];
        end
    endgenerate

    // sequencer's edge stream
    // An iteration walks its entries in order, at most one a cycle, in
    // layers of 12 or more entries whose first entries are 12 or more cycles
    // apart. The next iteration starts at entry 0 after a layer's last entry
    // of 68 or more (every column is used at least once). Old signs are
    // fetched in whole iterations, and the stream starts at entry 0 after a
    // reset. edge_last marks a layer's last entry.
    reg       edge_seen = 1'b0;
    reg [7:0] edge_prev = 8'd0;
    reg       fetch_prev = 1'b0;
    reg       last_prev = 1'b0;
    reg [3:0] layer_size = 4'd0;
    reg [3:0] since_first = 4'd15;
    reg [7:0] layer_first = 8'd0;
    always @(posedge clk) begin
        if (!rst_n) begin
            edge_seen <= 1'b0;
            last_prev <= 1'b0;
            since_first <= 4'd15;
        end else begin
            if (edge_valid && (!edge_seen || last_prev))
                since_first <= 4'd1;
            else if (since_first != 4'd15)
                since_first <= since_first + 4'd1;
            if (edge_valid) begin
                edge_seen <= 1'b1;
                edge_prev <= edge_index;
                fetch_prev <= edge_fetch;
                last_prev <= edge_last;
                if (!edge_seen || last_prev) begin
                    layer_size <= 4'd1;
                    layer_first <= edge_index;
                end else if (layer_size != 4'd15) begin
                    layer_size <= layer_size + 4'd1;
                end
            end
        end
    end
    assign lemma_edge_seen = edge_seen;
    assign lemma_slot_prev = edge_prev[1:0];
    wire edge_wrap = edge_index == 8'd0 && (!edge_seen || last_prev && edge_prev >= 8'd68);
    wire layer_start = !edge_seen || last_prev;
    wire [3:0] size_now = layer_start ? 4'd1 : (layer_size == 4'd15 ? 4'd15 : layer_size + 4'd1);

    // phase-2 runs
    // A run starts exactly six cycles after its layer's last entry, with the
    // layer's first entry and p2_first, and then takes entries in order,
    // with gaps. The run before it has then ended with the entry before
    // (layers follow each other), or with an entry of 68 or more before a
    // run of entry 0; after a reset the first run starts at entry 0.
    reg [6:1] start_pipe = 6'd0;
    reg [7:0] start_entry = 8'd0;
    reg       p2_seen = 1'b0;
    reg [7:0] p2_prev = 8'd0;
    wire      p2_start = start_pipe[6];
    always @(posedge clk) begin
        if (!rst_n) begin
            start_pipe <= 6'd0;
            p2_seen <= 1'b0;
        end else begin
            start_pipe <= {start_pipe[5:1], edge_valid && edge_last};
            if (edge_valid && edge_last)
                start_entry <= layer_start ? edge_index : layer_first;
            if (p2_valid) begin
                p2_seen <= 1'b1;
                p2_prev <= p2_edge;
            end
        end
    end

    // the tracked edge against phase 2: a run that takes it starts six or
    // more cycles after the edge's last phase-1 command, and the edge has no
    // phase-1 command between that start and its phase-2 command
    reg [2:0] since_track = 3'd7;
    reg       run_fresh = 1'b0;
    reg       put_seen = 1'b0;
    wire      track_edge = edge_valid && edge_index == track;
    always @(posedge clk) begin
        if (!rst_n) begin
            since_track <= 3'd7;
            run_fresh <= 1'b0;
        end else begin
            if (track_edge)
                since_track <= 3'd1;
            else if (since_track != 3'd7)
                since_track <= since_track + 3'd1;
            if (p2_valid && p2_first)
                run_fresh <= since_track >= 3'd6 && !track_edge;
            else if (track_edge)
                run_fresh <= 1'b0;
        end
    end

    // data checks only
    // The iterations of a codeword have one entry count of 256 or less, so a
    // fetching iteration ends where the one before it ended and entry 255 is
    // always the last. The tracked entry has one phase-2 command after each
    // phase-1 command. An iteration that does not fetch does not reach the
    // tracked entry's word, up to the entry, before that phase-2 command.
    reg [7:0] iter_last = 8'd0;
    reg       iter_known = 1'b0;
    reg       p2_due = 1'b0;
    always @(posedge clk) begin
        if (!rst_n) begin
            iter_known <= 1'b0;
            p2_due <= 1'b0;
        end else begin
            if (run && edge_valid && edge_wrap && edge_seen) begin
                iter_last <= edge_prev;
                iter_known <= 1'b1;
            end
            if (track_edge)
                p2_due <= 1'b1;
            else if (p2_valid && p2_edge == track)
                p2_due <= 1'b0;
        end
    end

    always @(*) begin
        if (!started) assume (!rst_n);
        if (reset_q == 2'b01) assume (!rst_n);
        if (rst_n && !run) assume (!edge_valid && !p2_valid);
        if (run && edge_valid) begin
            assume (edge_index == edge_prev + 8'd1 && edge_seen || edge_wrap);
            if (!edge_wrap) assume (edge_fetch == fetch_prev);
            if (layer_start) assume (since_first >= 4'd12);
            if (edge_last) assume (size_now >= 4'd12);
        end
`ifdef FREE_P2
        if (run && p2_valid && !p2_first) assume (p2_seen);
`else
        if (run) assume ((p2_valid && p2_first) == p2_start);
        if (run && p2_start) assume (p2_valid && p2_edge == start_entry
                                     && (p2_seen ? p2_prev + 8'd1 == start_entry || start_entry == 8'd0 && p2_prev >= 8'd68
                                                 : start_entry == 8'd0));
        if (run && p2_valid && !p2_first) assume (p2_seen && p2_edge == p2_prev + 8'd1);
`endif
`ifndef FORCED
`ifndef VIEW
        if (run && edge_valid && iter_known && (edge_wrap ? fetch_prev : edge_fetch)) begin
            if (edge_wrap) assume (edge_prev == iter_last);
            else assume (edge_index <= iter_last);
        end
        if (run && edge_valid && !edge_wrap) assume (edge_prev != 8'd255);
        if (run && edge_valid && p2_due && !edge_fetch) assume (!(edge_index[7:2] == track[7:2] && edge_index <= track));
        if (run && p2_valid && p2_edge == track) assume (p2_due);
`endif
        if (run && edge_valid && edge_index == track && edge_fetch) assume (put_seen);
        if (run && p2_valid && p2_edge == track)
            assume (put_seen && (p2_first ? since_track >= 3'd6 : run_fresh));
`endif
    end

    // reference: the last new sign of the tracked edge, taken where the unit
    // takes it (stage 6, five cycles after the edge)
    reg [5:1] put_pipe = 5'd0;
    reg [4:1] fetch_pipe = 4'd0;
    reg       reference = 1'b0;
    reg       p2_check = 1'b0;
    reg       p2_expect = 1'b0;
    always @(posedge clk) begin
        if (!rst_n) begin
            put_pipe <= 5'd0;
            fetch_pipe <= 4'd0;
            p2_check <= 1'b0;
        end else begin
            put_pipe <= {put_pipe[4:1], edge_valid && edge_index == track};
            fetch_pipe <= {fetch_pipe[3:1], edge_valid && edge_index == track && edge_fetch};
            p2_check <= p2_valid && p2_edge == track;
        end
        if (rst_n && put_pipe[5])
            reference <= new_sign[lane];
        if (!rst_n)
            put_seen <= 1'b0;
        else if (put_pipe[5])
            put_seen <= 1'b1;
        p2_expect <= reference;
    end

    `UNIT u_unit (
`ifdef ASSUMED
        .view_edge_seen(lemma_edge_seen), .view_slot_prev(lemma_slot_prev),
`endif
`ifdef DATA
        .view_edge_seen(lemma_edge_seen), .view_slot_prev(lemma_slot_prev),
        .data_track(track), .data_reference(reference), .data_memory(memory_bit), .data_read_hit(read_hit),
        .data_read_bit(read_bit), .data_put_pipe(put_pipe), .data_fetch_pipe(fetch_pipe), .data_put_seen(put_seen),
        .data_edge_seen(edge_seen), .data_edge_prev(edge_prev), .data_fetch_prev(fetch_prev),
        .data_iter_known(iter_known), .data_iter_last(iter_last), .data_p2_due(p2_due),
        .data_since_track(since_track), .data_run_fresh(run_fresh), .data_p2_check(p2_check),
        .data_p2_expect(p2_expect), .data_lane(lane),
`endif
        .ram_ce(ram_ce), .ram_we(ram_we), .ram_addr(ram_addr), .ram_wdata(ram_wdata),
        .ram_rdata(ram_rdata), .probe_forced(forced), .probe_held(held),
        .probe_new_word(new_word), .probe_p2_need(p2_need), .probe_cur_valid(cur_valid),
        .probe_p2_word_valid(p2_word_valid),
        .clk(clk), .rst_n(rst_n), .scan_enable(1'b0), .edge_valid(edge_valid), .edge_index(edge_index),
        .edge_fetch(edge_fetch), .new_sign(new_sign), .old_sign(old_sign), .p2_valid(p2_valid),
        .p2_edge(p2_edge), .p2_first(p2_first), .p2_sign(p2_sign), .miss(miss));

    // checks: the lanes take old_sign at stage 5 of an edge of iterations 2
    // to 4 and p2_sign in the cycle after a phase-2 command
    always @(*) begin
        if (started && rst_n) begin
`ifdef FORCED
            assert (!held);
`elsif VIEW
            assert (new_word == (edge_valid && edge_index[1:0] == 2'd0));
            assert (p2_need == (p2_valid && (p2_first || p2_edge[1:0] == 2'd0)));
`elsif REACH_OLD
            assert (!fetch_pipe[4]);
`elsif REACH_P2
            assert (!p2_check);
`else
            if (fetch_pipe[4]) assert (old_sign[lane] == reference);
            if (p2_check) assert (p2_sign[lane] == p2_expect);
`endif
        end
    end
endmodule
