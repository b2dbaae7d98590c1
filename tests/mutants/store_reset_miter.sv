module store_reset_miter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         fetch_start,
    input  wire [3:0]   fetch_layer,
    input  wire         old_first,
    input  wire         run_valid,
    input  wire         run_first,
    input  wire [959:0] run_next,
    input  wire         final_load,
    input  wire [3:0]   final_layer,
    input  wire [2:0]   final_offset,
    input  wire [255:0] ram_rdata
);
    wire         ce_o, we_o, ce_m, we_m;
    wire [5:0]   addr_o, addr_m;
    wire [255:0] wdata_o, wdata_m;
    wire [959:0] old_o, old_m, run_o, run_m, final_o, final_m;

    // one read data for both copies; the assertions below show that the two
    // minima memories hold the same word at every address that is read
    layer_orig u_orig (.ram_ce(ce_o), .ram_we(we_o), .ram_addr(addr_o), .ram_wdata(wdata_o), .ram_rdata(ram_rdata),
        .clk(clk), .rst_n(rst_n), .scan_enable(1'b0), .fetch_start(fetch_start), .fetch_layer(fetch_layer),
        .old_first(old_first), .run_valid(run_valid), .run_first(run_first), .run_next(run_next),
        .final_load(final_load), .final_layer(final_layer), .final_offset(final_offset),
        .old_state(old_o), .run_state(run_o), .final_state(final_o));
    layer_mut u_mut (.ram_ce(ce_m), .ram_we(we_m), .ram_addr(addr_m), .ram_wdata(wdata_m), .ram_rdata(ram_rdata),
        .clk(clk), .rst_n(rst_n), .scan_enable(1'b0), .fetch_start(fetch_start), .fetch_layer(fetch_layer),
        .old_first(old_first), .run_valid(run_valid), .run_first(run_first), .run_next(run_next),
        .final_load(final_load), .final_layer(final_layer), .final_offset(final_offset),
        .old_state(old_m), .run_state(run_m), .final_state(final_m));

    // the partition's command registers are reset with the unit, so no fetch
    // or store command comes in reset; layer ends are 12 or more cycles
    // apart (a layer has 12 entries or more, one read a cycle); every
    // codeword starts with iteration 1, which fetches nothing, and layer 0
    // of iteration 2 starts after the last layer of iteration 1, at least 7
    // cycles after the store command of layer 0
    reg        started = 1'b0;
    reg [3:0]  since_final = 4'd0;
    reg        final_seen = 1'b0;
    reg [2:0]  since_layer0 = 3'd0;
    reg        layer0_stored = 1'b0;
    always @(posedge clk) begin
        started <= 1'b1;
        if (final_load) begin
            since_final <= 4'd1;
            final_seen <= 1'b1;
        end else if (since_final != 4'd15) begin
            since_final <= since_final + 4'd1;
        end
        if (!rst_n) begin
            since_layer0 <= 3'd0;
            layer0_stored <= 1'b0;
        end else if (final_load && final_layer == 4'd0 && since_layer0 == 3'd0) begin
            since_layer0 <= 3'd1;
        end else if (since_layer0 != 3'd0 && since_layer0 != 3'd6) begin
            since_layer0 <= since_layer0 + 3'd1;
        end else if (since_layer0 == 3'd6) begin
            layer0_stored <= 1'b1;
        end
    end
    always @(*) begin
        if (!started) assume (!rst_n);
        if (!rst_n) assume (!fetch_start && !final_load);
        if (final_load && final_seen) assume (since_final >= 4'd12);
`ifndef EARLY_FETCH
        if (fetch_start) assume (layer0_stored);
`endif
    end

    // the memory pins agree, except for the mutant's write of word 3 of
    // layer 0 while the original leaves the memory idle; the word then
    // differs until both write it, and no read may meet it before
    wire pins_same = ce_o == ce_m && we_o == we_m && (!ce_o || addr_o == addr_m) && (!(ce_o && we_o) || wdata_o == wdata_m);
    wire extra_store = ce_m && we_m && addr_m == 6'd3 && !ce_o;
    reg  word3_differs = 1'b0;
    always @(posedge clk) begin
        if (extra_store)
            word3_differs <= 1'b1;
        else if (pins_same && ce_o && we_o && addr_o == 6'd3)
            word3_differs <= 1'b0;
    end
    always @(*) begin
        if (started) begin
            assert (pins_same || extra_store);
            assert (!(word3_differs && ce_o && !we_o && addr_o == 6'd3));
            assert (old_o == old_m && run_o == run_m && final_o == final_m);
        end
    end
endmodule
