module fetch_iter_miter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         edge_valid,
    input  wire         edge_first,
    input  wire         edge_last,
    input  wire [3:0]   edge_layer,
    input  wire         edge_fetch,
    input  wire [959:0] run_next,
    input  wire [2:0]   final_offset,
    input  wire [255:0] memory_word
);
    // the partition's edge pipeline: commands at c1, layer state taken at
    // c5 (old state), c6 (running minima) and c7 (final state)
    reg [7:2] valid_s = 6'd0;
    reg [7:2] first_s = 6'd0;
    reg [7:2] last_s = 6'd0;
    reg [7:2] fetch_s = 6'd0;
    reg [3:0] layer_s [2:7];
    integer k;
    initial for (k = 2; k <= 7; k = k + 1) layer_s[k] = 4'd0;
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_s <= 6'd0;
        end else begin
            valid_s <= {valid_s[6:2], edge_valid};
        end
        first_s <= {first_s[6:2], edge_first};
        last_s <= {last_s[6:2], edge_last};
        fetch_s <= {fetch_s[6:2], edge_fetch};
        layer_s[2] <= edge_layer;
        for (k = 3; k <= 7; k = k + 1) layer_s[k] <= layer_s[k-1];
    end

    wire fetch_orig = edge_valid && edge_first && edge_fetch;
    wire fetch_mut = edge_valid && edge_first;
    wire old_first = valid_s[5] && first_s[5];
    wire final_load = valid_s[7] && last_s[7];

    wire         ce_o, we_o, ce_m, we_m;
    wire [5:0]   addr_o, addr_m;
    wire [255:0] wdata_o, wdata_m;
    wire [2:0]   left_o, left_m;
    wire [3:0]   store_layer_o, store_layer_m;
    wire [959:0] old_o, old_m, run_o, run_m, final_o, final_m;
    wire [2:0]   land_o, land_m;
    wire [719:0] stage_o, stage_m;
    wire [959:0] active_o, active_m, run_q_o, run_q_m;

    // each copy's macro output register; a read returns memory_word, which
    // the assertions below justify for the reads of the original
    reg [255:0] rdata_o = 256'd0;
    reg [255:0] rdata_m = 256'd0;
    always @(posedge clk) begin
        if (ce_o && !we_o) rdata_o <= memory_word;
        if (ce_m && !we_m) rdata_m <= memory_word;
    end

    layer_orig u_orig (.ram_ce(ce_o), .ram_we(we_o), .ram_addr(addr_o), .ram_wdata(wdata_o), .ram_rdata(rdata_o),
        .probe_left(left_o), .probe_layer(store_layer_o), .probe_land(land_o), .probe_stage(stage_o),
        .probe_active(active_o), .probe_run(run_q_o),
        .clk(clk), .rst_n(rst_n), .scan_enable(1'b0), .fetch_start(fetch_orig), .fetch_layer(edge_layer),
        .old_first(old_first), .run_valid(valid_s[6]), .run_first(first_s[6]), .run_next(run_next),
        .final_load(final_load), .final_layer(layer_s[7]), .final_offset(final_offset),
        .old_state(old_o), .run_state(run_o), .final_state(final_o));
    layer_orig u_mut (.ram_ce(ce_m), .ram_we(we_m), .ram_addr(addr_m), .ram_wdata(wdata_m), .ram_rdata(rdata_m),
        .probe_left(left_m), .probe_layer(store_layer_m), .probe_land(land_m), .probe_stage(stage_m),
        .probe_active(active_m), .probe_run(run_q_m),
        .clk(clk), .rst_n(rst_n), .scan_enable(1'b0), .fetch_start(fetch_mut), .fetch_layer(edge_layer),
        .old_first(old_first), .run_valid(valid_s[6]), .run_first(first_s[6]), .run_next(run_next),
        .final_load(final_load), .final_layer(layer_s[7]), .final_offset(final_offset),
        .old_state(old_m), .run_state(run_m), .final_state(final_m));

    // the sequencer's edge stream: layers one after another, 12 entries or
    // more each, one edge a cycle at most, first edges 12 or more cycles
    // apart, layer and iteration fixed within a layer, and a layer other
    // than the one before (a matrix has 2 to 16 layers); the command
    // registers are reset with the unit
    reg        started = 1'b0;
    reg        in_layer = 1'b0;
    reg [3:0]  since_first = 4'd15;
    reg [3:0]  edges = 4'd0;
    reg [3:0]  layer_q = 4'd0;
    reg        fetch_q = 1'b0;
    reg        layer_seen = 1'b0;
    always @(posedge clk) begin
        started <= 1'b1;
        if (!rst_n) begin
            in_layer <= 1'b0;
            since_first <= 4'd15;
            edges <= 4'd0;
        end else begin
            if (since_first != 4'd15)
                since_first <= since_first + 4'd1;
            if (edge_valid && edge_first) begin
                in_layer <= 1'b1;
                since_first <= 4'd1;
                edges <= 4'd1;
                layer_q <= edge_layer;
                layer_seen <= 1'b1;
                fetch_q <= edge_fetch;
            end else if (edge_valid) begin
                if (edges != 4'd15)
                    edges <= edges + 4'd1;
                if (edge_last)
                    in_layer <= 1'b0;
            end
        end
    end
    always @(*) begin
        if (!started) assume (!rst_n);
        if (!rst_n) assume (!edge_valid);
`ifdef SHORT_LAYERS
        if (edge_valid && edge_first) assume (!in_layer && since_first >= 4'd4 && !edge_last);
        if (edge_valid && edge_last) assume (edges >= 4'd3);
`else
        if (edge_valid && edge_first) assume (!in_layer && since_first >= 4'd12 && !edge_last);
        if (edge_valid && edge_last) assume (edges >= 4'd11);
`endif
        if (edge_valid && edge_first && layer_seen) assume (edge_layer != layer_q);
        if (edge_valid && !edge_first) assume (in_layer && edge_layer == layer_q && edge_fetch == fetch_q);
    end

    // fetch flag of the layer at stage 5, taken from its first edge
    reg layer_fetch = 1'b0;
    always @(posedge clk) begin
        if (old_first)
            layer_fetch <= fetch_s[5];
    end

    // control checks: no store is cut short in either copy; the original
    // reads only where the mutant reads too, and never a word of a layer
    // whose store is still running in either copy; both copies run the
    // original's fetch in step, and the edges of a layer at stage 5 carry
    // its fetch flag. The data proof assumes them.
    wire read_o = ce_o && !we_o;
    wire read_m = ce_m && !we_m;
    always @(*) begin
`ifdef DATA
        assume (!(final_load && (left_o != 3'd0 || left_m != 3'd0)));
        assume (!read_o || (read_m && addr_m == addr_o));
        assume (!read_o || ((left_o == 3'd0 || store_layer_o != addr_o[5:2]) && (left_m == 3'd0 || store_layer_m != addr_o[5:2])));
        assume (land_o <= 3'd4 && land_m <= 3'd4 && (land_o == 3'd0 || land_m == land_o));
        assume (!(land_o == 3'd4 || land_o == 3'd3 || land_o == 3'd2) || (read_o && read_m));
        assume (!(old_first && fetch_s[5]) || land_o == 3'd1);
        assume (!(valid_s[5] && !first_s[5]) || fetch_s[5] == layer_fetch);
`else
        assert (!(final_load && (left_o != 3'd0 || left_m != 3'd0)));
        assert (!read_o || (read_m && addr_m == addr_o));
        assert (!read_o || ((left_o == 3'd0 || store_layer_o != addr_o[5:2]) && (left_m == 3'd0 || store_layer_m != addr_o[5:2])));
        assert (land_o <= 3'd4 && land_m <= 3'd4 && (land_o == 3'd0 || land_m == land_o));
        assert (!(land_o == 3'd4 || land_o == 3'd3 || land_o == 3'd2) || (read_o && read_m));
        assert (!(old_first && fetch_s[5]) || land_o == 3'd1);
        assert (!(valid_s[5] && !first_s[5]) || fetch_s[5] == layer_fetch);
`endif
    end

    // data checks: the outputs agree where the lanes use them (old_state
    // only in iterations 2 to 4), with the lemmas that make them inductive:
    // a running fetch holds the same words in both copies, and so does the
    // active state of a layer that fetched
`ifdef DATA
    always @(*) begin
        assert (run_o == run_m && final_o == final_m);
`ifdef EVERY_EDGE
        assert (!valid_s[5] || old_o == old_m);
`else
        assert (!(valid_s[5] && fetch_s[5]) || old_o == old_m);
`endif
        assert (run_q_o == run_q_m);
        assert (land_o == 3'd0 || rdata_o == rdata_m);
        assert (!(land_o == 3'd3 || land_o == 3'd2 || land_o == 3'd1) || stage_o[239:0] == stage_m[239:0]);
        assert (!(land_o == 3'd2 || land_o == 3'd1) || stage_o[479:240] == stage_m[479:240]);
        assert (land_o != 3'd1 || stage_o[719:480] == stage_m[719:480]);
        assert (!layer_fetch || active_o == active_m);
    end
`endif

    // reach: a fetching layer after one that only the mutant fetched, with
    // no reset between
`ifdef REACH
    reg extra_seen = 1'b0;
    reg fetch_after = 1'b0;
    reg reset_again = 1'b0;
    always @(posedge clk) begin
        if (fetch_mut && !fetch_orig)
            extra_seen <= 1'b1;
        if (extra_seen && old_first && fetch_s[5])
            fetch_after <= 1'b1;
        if (extra_seen && !rst_n)
            reset_again <= 1'b1;
    end
    always @(*) cover (fetch_after && !reset_again && valid_s[5] && fetch_s[5] && !first_s[5]);
`endif
endmodule
