    // lemmas of the control proof, checked with it
    integer lemma_r;
    integer lemma_k;
    reg     lemma_first;

    always @(*) begin
        if (rst_n) begin
            if (!cur_valid)
                assert (dirty == 4'd0 && complete == 4'd0 && alloc == 4'd0 && read_pending == 4'd0
                        && st_valid == 5'd0 && !last_valid && !land_valid);
            if (!last_valid) assert (dirty == 4'd0);
            for (lemma_r = 0; lemma_r < 4; lemma_r = lemma_r + 1) begin
                if (dirty[lemma_r] && lemma_r != last_index) assert (complete[lemma_r]);
                if (read_pending[lemma_r]) assert (alloc[lemma_r]);
                lemma_first = 1'b0;
                for (lemma_k = 2; lemma_k <= 6; lemma_k = lemma_k + 1)
                    if (st_valid[lemma_k] && st_new[lemma_k] && st_index[lemma_k] == lemma_r)
                        lemma_first = 1'b1;
                if (alloc[lemma_r]) assert (lemma_first);
                if (read_pending[lemma_r]) assert (lemma_first);
            end
            if (land_valid) assert (alloc[land_index]);
            for (lemma_k = 2; lemma_k <= 6; lemma_k = lemma_k + 1) begin
                if (st_new[lemma_k]) assert (st_valid[lemma_k]);
                if (st_valid[lemma_k]) assert (cur_index - st_index[lemma_k] <= 2'd2);
            end
            if (cur_valid && last_valid && st_valid == 5'd0) assert (last_index == cur_index);
            if (st_valid[2]) assert (st_index[2] == cur_index);
            if (last_valid) assert (cur_index - last_index <= 2'd2);
            if (view_edge_seen && last_valid && st_valid == 5'd0 && dirty[last_index])
                assert (complete[last_index] == (view_slot_prev == 2'd3));
            assert (!conflict);
            if (new_word) assert (!dirty[edge_reg] || do_write && !p2_read && do_write_index == edge_reg);
        end
    end

