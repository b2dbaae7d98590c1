    // lemmas of the data proof. A ghost flag is set where its place is known
    // to hold the last new sign of the tracked entry (data_reference).
    wire [5:0] data_word = data_track[7:2];
    wire [1:0] data_slot = data_track[1:0];
    wire       data_put = st_valid[6] && st_word[6] == data_word && st_slot[6] == data_slot;
    wire       data_change = rst_n && data_put;
    wire [3:0] data_bit;

    genvar data_g;
    generate
        for (data_g = 0; data_g < 4; data_g = data_g + 1) begin : g_data_bit
            assign data_bit[data_g] = word_all[256*data_g + 64*data_slot + data_lane];
        end
    endgenerate

    reg [3:0] fresh_reg = 4'd0;
    reg       fresh_memory = 1'b0;
    reg       fresh_read = 1'b0;
    reg       fresh_p2 = 1'b0;
    integer   data_r;
    integer   data_k;

    always @(posedge clk) begin
        for (data_r = 0; data_r < 4; data_r = data_r + 1) begin
            if (land_valid && land_index == data_r)
                fresh_reg[data_r] <= fresh_read && !data_change;
            else if (st_valid[6] && st_index[6] == data_r && st_slot[6] == data_slot)
                fresh_reg[data_r] <= data_change;
            else if (data_change)
                fresh_reg[data_r] <= 1'b0;
        end
        if (ram_ce && ram_we && ram_addr == data_word)
            fresh_memory <= fresh_reg[do_write_index] && !data_change;
        else if (data_change)
            fresh_memory <= 1'b0;
        if (ram_ce && !ram_we)
            fresh_read <= ram_addr == data_word && fresh_memory && !data_change;
        else if (data_change)
            fresh_read <= 1'b0;
        if (p2_load)
            fresh_p2 <= (p2_copy ? fresh_reg[hit_index] : fresh_read) && !data_change;
        else if (data_change)
            fresh_p2 <= 1'b0;
    end

    // the tracked word's latest register. Live means that the memory or that
    // register holds the reference. An occupancy that does not fetch clears
    // it until the tracked entry's new sign comes.
    reg       data_live = 1'b0;
    reg       word_open = 1'b0;
    reg [1:0] word_reg = 2'd0;
    reg       word_fetch = 1'b0;
    reg [3:0] word_count = 4'd8;
    reg       word_put = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            data_live <= 1'b0;
            word_open <= 1'b0;
            word_count <= 4'd8;
            word_put <= 1'b0;
        end else begin
            if (new_word && edge_word == data_word) begin
                word_open <= 1'b1;
                word_reg <= edge_reg;
                word_fetch <= edge_fetch;
                word_count <= 4'd0;
                word_put <= 1'b0;
                if (!edge_fetch)
                    data_live <= 1'b0;
            end else if (new_word) begin
                if (edge_reg == word_reg)
                    word_open <= 1'b0;
                if (word_count != 4'd8)
                    word_count <= word_count + 4'd1;
            end
            if (data_put) begin
                data_live <= 1'b1;
                word_open <= 1'b0;
                word_put <= 1'b1;
            end
        end
    end

    wire data_pipe_any = |data_put_pipe;
    wire [6:0] data_cur = {1'b0, cur_word};
    wire [6:0] data_tw = {1'b0, data_word};
    wire [6:0] data_count = {3'd0, word_count};

    always @(*) begin
        // places and their flags
        for (data_r = 0; data_r < 4; data_r = data_r + 1)
            if (fresh_reg[data_r]) assert (data_bit[data_r] == data_reference);
        if (fresh_memory) assert (data_memory == data_reference);
        if (fresh_read) assert (data_read_hit && data_read_bit == data_reference);
        if (fresh_p2) assert (p2_data[64*data_slot + data_lane] == data_reference);

        // the harness's pipeline of the tracked entry
        for (data_k = 2; data_k <= 6; data_k = data_k + 1)
            assert (data_put_pipe[data_k-1] == (st_valid[data_k] && st_word[data_k] == data_word && st_slot[data_k] == data_slot));
        for (data_k = 2; data_k <= 5; data_k = data_k + 1)
            if (data_fetch_pipe[data_k-1]) assert (data_put_pipe[data_k-1]);

        if (rst_n) begin
            if (cur_valid) assert (data_edge_seen && cur_word == data_edge_prev[7:2] && alloc_tag[cur_index] == cur_word);
            if (data_put_seen && !data_iter_known) assert (data_edge_seen && data_edge_prev >= data_track);
            assert (cur_valid == data_edge_seen);
            if (!cur_valid) assert (word_count == 4'd8 && !word_open && !word_put && !data_live);
            if (!data_edge_seen) assert (!data_iter_known && !data_put_seen);
            for (data_k = 1; data_k <= 5; data_k = data_k + 1)
                if (data_put_pipe[data_k])
                    assert (data_edge_prev >= data_track && data_edge_prev - data_track < data_k
                            || data_edge_prev < data_k && {1'b0, data_track} + data_k >= 9'd69 + data_edge_prev);

            // position of the current word after the tracked word
            assert (word_count <= 4'd8);
            if (word_count <= 4'd7) begin
                assert (data_cur == data_tw + data_count
                        || data_cur < data_count && data_tw + data_count >= 7'd18 + data_cur);
                assert (cur_index == word_reg + word_count[1:0]);
            end
            if (word_open)
                assert (word_count <= 4'd3);
            if (cur_valid && cur_word == data_word)
                assert (word_count == 4'd0 && word_reg == cur_index);
            if (cur_valid && cur_word == data_word && (data_edge_prev < data_track || data_pipe_any))
                assert (word_open && !word_put);
            if (cur_valid && cur_word == data_word && data_edge_prev >= data_track && !data_pipe_any)
                assert (word_put);
            if (word_put && word_count <= 4'd3)
                assert (fresh_reg[word_reg] && word_tag[word_reg] == data_word && data_live && !word_open);
            if (data_iter_known)
                assert (data_iter_last >= 8'd68);
            if (word_count <= 4'd3 && data_cur == data_tw + data_count)
                assert (word_fetch == data_fetch_prev);
            for (data_k = 2; data_k <= 5; data_k = data_k + 1)
                if (data_put_pipe[data_k-1])
                    assert (data_fetch_pipe[data_k-1] == word_fetch);

            // live: the tracked entry was put in this iteration, or in the
            // one before it and this one fetches or has not reached the word
            if (data_edge_seen && data_edge_prev >= data_track)
                assert (data_live || data_pipe_any);
            if (data_iter_known && data_track <= data_iter_last && (data_edge_prev[7:2] < data_word || data_fetch_prev))
                assert (data_live || data_pipe_any);
            if (data_p2_due)
                assert (data_live || data_pipe_any);
            for (data_k = 1; data_k <= 4; data_k = data_k + 1)
                if (data_fetch_pipe[data_k]) assert (data_live);
            if (word_open && !word_fetch)
                assert (!data_live);

            // registers that hold the tracked word and can be written
            for (data_r = 0; data_r < 4; data_r = data_r + 1) begin
                if (dirty[data_r] && word_tag[data_r] == data_word)
                    assert (data_r == word_reg && word_count <= 4'd3);
                if ((dirty[data_r] || complete[data_r] || last_valid && last_index == data_r) && word_tag[data_r] == data_word)
                    assert (data_r == word_reg
                            && (word_count <= 4'd3
                                || word_count <= 4'd6 && (st_valid[2] && st_new[2] && st_index[2] == data_r
                                                          || st_valid[3] && st_new[3] && st_index[3] == data_r
                                                          || st_valid[4] && st_new[4] && st_index[4] == data_r
                                                          || st_valid[5] && st_new[5] && st_index[5] == data_r
                                                          || st_valid[6] && st_new[6] && st_index[6] == data_r)));
            end

            // the memory or the word's dirty register holds the reference,
            // and so does every register that can be written at the word
            if (data_live) begin
                assert (fresh_memory || (dirty[word_reg] && word_tag[word_reg] == data_word && fresh_reg[word_reg]));
                for (data_r = 0; data_r < 4; data_r = data_r + 1)
                    if ((dirty[data_r] || complete[data_r] || last_valid && last_index == data_r) && word_tag[data_r] == data_word)
                        assert (fresh_reg[data_r]);
            end

            // an old-sign read of the tracked word
            for (data_r = 0; data_r < 4; data_r = data_r + 1) begin
                if (read_pending[data_r] && alloc_tag[data_r] == data_word)
                    assert (word_open && word_reg == data_r && word_fetch);
                if (read_pending[data_r])
                    assert (st_valid[2] && st_new[2] && st_index[2] == data_r
                            || st_valid[3] && st_new[3] && st_index[3] == data_r
                            || st_valid[4] && st_new[4] && st_index[4] == data_r);
            end
            if (land_valid && alloc_tag[land_index] == data_word)
                assert (word_open && word_reg == land_index && word_fetch);
            if (land_valid)
                assert (!(st_valid[6] && st_index[6] == land_index));
            if (word_open && word_fetch && data_live) begin
                if (read_pending[word_reg])
                    assert (fresh_memory && alloc_tag[word_reg] == data_word);
                else if (land_valid && land_index == word_reg)
                    assert (fresh_read && alloc_tag[word_reg] == data_word);
                else
                    assert (fresh_reg[word_reg]);
            end

            // edges in the pipeline
            for (data_k = 2; data_k <= 6; data_k = data_k + 1)
                if (st_valid[data_k]) begin
                    assert (alloc_tag[st_index[data_k]] == st_word[data_k]);
                    if (word_open && st_index[data_k] == word_reg)
                        assert (st_word[data_k] == data_word);
                end
            for (data_k = 2; data_k <= 6; data_k = data_k + 1)
                if (data_put_pipe[data_k-1])
                    assert (word_open && word_reg == st_index[data_k]);

            // the old sign that the lanes take
            if (data_fetch_pipe[4])
                assert (word_fetch && data_live
                        && ((land_valid && land_index == st_index[5]) ? fresh_read : fresh_reg[st_index[5]]));

            // phase 2
            assert (data_since_track != 3'd0);
            if (data_put_pipe[1]) assert (data_since_track == 3'd1);
            if (data_since_track >= 3'd6) assert (!data_pipe_any);
            if (data_run_fresh) assert (!data_pipe_any);
            if (data_p2_due && data_run_fresh && p2_word_valid && p2_word_q == data_word)
                assert (p2_from_rdata ? fresh_read : fresh_p2);
            if (p2_valid && p2_edge == data_track && data_put_seen)
                assert (p2_need ? (hit_any ? fresh_reg[hit_index] : fresh_memory) : (p2_from_rdata ? fresh_read : fresh_p2));
            if (data_p2_check)
                assert (data_p2_expect == data_reference && (p2_from_rdata ? fresh_read : fresh_p2));
        end
    end
