`timescale 1ns/1ps

module tb_sequencer;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;
    reg rst_n = 1'b0;

    integer cyc = 0;
    integer errors = 0;
    integer fault = 0;
    integer seed = 1;
    integer ncw = 6;
    integer mode = 0;
    integer drain_cycles = 114;
    integer fault_at = 3000;
    integer fault_armed = 0;
    integer fault_fired = 0;

    // register block side
    reg         mx_req = 1'b0;
    reg         mx_write = 1'b0;
    reg  [7:0]  mx_addr = 8'd0;
    reg  [31:0] mx_wdata = 32'd0;
    reg         commit = 1'b0;
    wire        mx_ack;
    wire [31:0] mx_rdata;
    wire        chk_busy;
    wire        mx_error;
    wire [3:0]  mx_error_code;
    wire        matrix_valid;
    wire        seq_idle;
    wire        iter_len_valid;
    wire [15:0] iter_len;
    wire        cw_cycles_valid;
    wire [15:0] cw_cycles;

    // input side
    reg  [2:0]   cwq_count = 3'd0;
    reg  [1:0]   cwq_head = 2'd0;
    reg  [27:0]  cw_base_slot = 28'd0;
    reg  [27:0]  cw_arrived = 28'd0;
    reg  [3:0]   cw_complete = 4'd0;
    reg  [3:0]   cw_cancelled = 4'd0;
    reg  [3:0]   cw_first = 4'd0;
    reg  [243:0] cw_settings = 244'd0;
    wire         cwq_pop;

    // loader side
    wire        ld_req;
    wire [6:0]  ld_req_col;
    wire [6:0]  ld_req_slot;
    wire [1:0]  ld_req_tag;
    reg         ld_ready = 1'b1;
    reg         ld_full = 1'b0;
    wire        ld_take;
    wire        ld_inject;
    wire        iss_valid;
    wire [7:0]  iss_delta;

    // payload side
    wire        pl_wr;
    wire [5:0]  pl_col;
    wire        pl_status_valid;
    wire        pl_fail;
    wire        pl_unconf;
    wire        pl_first;
    reg         pl_empty = 1'b1;

    // mover side
    wire [69*7-1:0] sp_order;
    wire        sp_valid;
    wire        mv_allow;
    wire        mv_ack;
    reg         mv_done = 1'b0;
    reg  [1:0]  mv_tag = 2'd0;
    wire [6:0]  bt_col;

    // partition side
    wire        seq_rd_valid;
    wire [6:0]  seq_rd_addr;
    wire [1:0]  seq_op;
    wire [7:0]  seq_edge;
    wire [5:0]  seq_pos;
    wire [3:0]  seq_layer;
    wire        seq_first;
    wire        seq_last;
    wire [1:0]  seq_iter;
    wire [6:0]  seq_col;
    wire        seq_p2_valid;
    wire [5:0]  seq_p2_pos;
    wire [7:0]  seq_p2_edge;
    wire        seq_p2_first;
    wire [1:0]  seq_p2_iter;
    wire [6:0]  seq_p2_addr;
    wire        seq_wr_valid;
    wire        seq_wr_src;
    wire [6:0]  seq_wr_addr;
    wire        seq_smp_valid;
    wire [7:0]  seq_smp_addr;
    wire [2:0]  seq_smp_slot;
    wire        seq_smp_done;
    wire        seq_stat_clear;
    wire [5:0]  cfg_tap1;
    wire [5:0]  cfg_tap2;
    wire [5:0]  cfg_scale;
    wire [2:0]  cfg_offset;
    wire [39:0] cfg_table;
    reg  [3:0]  stat_fail = 4'd0;
    reg  [3:0]  stat_unconf = 4'd0;

    ldpc_sequencer dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .mx_req          (mx_req),
        .mx_write        (mx_write),
        .mx_addr         (mx_addr),
        .mx_wdata        (mx_wdata),
        .commit          (commit),
        .mx_ack          (mx_ack),
        .mx_rdata        (mx_rdata),
        .chk_busy        (chk_busy),
        .mx_error        (mx_error),
        .mx_error_code   (mx_error_code),
        .matrix_valid    (matrix_valid),
        .seq_idle        (seq_idle),
        .iter_len_valid  (iter_len_valid),
        .iter_len        (iter_len),
        .cw_cycles_valid (cw_cycles_valid),
        .cw_cycles       (cw_cycles),
        .cwq_count       (cwq_count),
        .cwq_head        (cwq_head),
        .cw_base_slot    (cw_base_slot),
        .cw_arrived      (cw_arrived),
        .cw_complete     (cw_complete),
        .cw_cancelled    (cw_cancelled),
        .cw_first        (cw_first),
        .cw_settings     (cw_settings),
        .cwq_pop         (cwq_pop),
        .ld_req          (ld_req),
        .ld_req_col      (ld_req_col),
        .ld_req_slot     (ld_req_slot),
        .ld_req_tag      (ld_req_tag),
        .ld_ready        (ld_ready),
        .ld_full         (ld_full),
        .ld_take         (ld_take),
        .ld_inject       (ld_inject),
        .iss_valid       (iss_valid),
        .iss_delta       (iss_delta),
        .pl_wr           (pl_wr),
        .pl_col          (pl_col),
        .pl_status_valid (pl_status_valid),
        .pl_fail         (pl_fail),
        .pl_unconf       (pl_unconf),
        .pl_first        (pl_first),
        .pl_empty        (pl_empty),
        .sp_order        (sp_order),
        .sp_valid        (sp_valid),
        .mv_allow        (mv_allow),
        .mv_ack          (mv_ack),
        .mv_done         (mv_done),
        .mv_tag          (mv_tag),
        .bt_col          (bt_col),
        .seq_rd_valid    (seq_rd_valid),
        .seq_rd_addr     (seq_rd_addr),
        .seq_op          (seq_op),
        .seq_edge        (seq_edge),
        .seq_pos         (seq_pos),
        .seq_layer       (seq_layer),
        .seq_first       (seq_first),
        .seq_last        (seq_last),
        .seq_iter        (seq_iter),
        .seq_col         (seq_col),
        .seq_p2_valid    (seq_p2_valid),
        .seq_p2_pos      (seq_p2_pos),
        .seq_p2_edge     (seq_p2_edge),
        .seq_p2_first    (seq_p2_first),
        .seq_p2_iter     (seq_p2_iter),
        .seq_p2_addr     (seq_p2_addr),
        .seq_wr_valid    (seq_wr_valid),
        .seq_wr_src      (seq_wr_src),
        .seq_wr_addr     (seq_wr_addr),
        .seq_smp_valid   (seq_smp_valid),
        .seq_smp_addr    (seq_smp_addr),
        .seq_smp_slot    (seq_smp_slot),
        .seq_smp_done    (seq_smp_done),
        .seq_stat_clear  (seq_stat_clear),
        .cfg_tap1        (cfg_tap1),
        .cfg_tap2        (cfg_tap2),
        .cfg_scale       (cfg_scale),
        .cfg_offset      (cfg_offset),
        .cfg_table       (cfg_table),
        .stat_fail       (stat_fail),
        .stat_unconf     (stat_unconf)
    );

    integer rq_rec_delta;
    integer last_first_cyc;
    integer fifo_peak = 0;
    integer status_idx = 0;
    integer alloc_enable = 0;
    integer no_end = 0;
    integer sp_seen_k = 0;
    reg [6:0] sp_col_prev = 7'd0;

    // injected faults act on the view that the checkers and stand-ins see
    wire arm = (fault_armed != 0) && (fault_fired == 0);
    wire inj_write = arm && (fault == 1) && seq_p2_valid;
    wire inj_p2 = arm && (fault == 4) && seq_p2_valid && (seq_p2_pos == 6'd5);
    wire inj_first = arm && (fault == 5) && (seq_op == 2'd1) && (seq_pos != 6'd0) && (cyc - last_first_cyc < 12);
    wire inj_edge = arm && (fault == 8) && (seq_op == 2'd1);
    wire inj_delta = arm && (fault == 9) && (seq_op == 2'd1);
    wire inj_sp = arm && (fault == 11) && (seq_op == 2'd2) && (sp_seen_k > 0) && (sp_seen_k < 69);
    wire inj_pl = arm && (fault == 12) && pl_wr && (pl_col != 6'd0);
    wire inj_smp = arm && (fault == 13) && seq_smp_done;
    wire inj_any = inj_write || inj_p2 || inj_first || inj_edge || inj_delta || inj_sp || inj_pl || inj_smp;

    wire       v_wr_valid = seq_wr_valid | inj_write;
    wire [6:0] v_wr_addr = inj_write ? seq_p2_addr : seq_wr_addr;
    wire       v_p2_valid = seq_p2_valid & !inj_p2;
    wire       v_first = seq_first | inj_first;
    wire [7:0] v_edge = seq_edge + {7'd0, inj_edge};
    wire [7:0] v_delta = iss_delta + {7'd0, inj_delta};
    wire [6:0] v_col = inj_sp ? sp_col_prev : seq_col;
    wire [5:0] v_pl_col = pl_col - {5'd0, inj_pl};
    wire       v_smp_done = seq_smp_done & !inj_smp;

    // matrix under test
    integer m_col [0:255];
    integer m_shift [0:255];
    integer m_lend [0:255];
    integer m_pos [0:255];
    integer m_layer [0:255];
    integer m_deg [0:16];
    integer m_use_index [0:255];
    integer m_uses [0:68];
    integer m_last_use [0:68];
    integer m_sp_order [0:68];
    integer m_edges;
    integer m_layers;
    integer degrees [0:16];

    // codewords
    integer cw_cancel [0:63];
    integer cw_cancel_at [0:63];
    integer cw_arr [0:63];
    integer cw_is_cancelled [0:63];
    integer cw_base [0:63];
    integer cw_fail_bits [0:63];
    integer cw_unconf_bits [0:63];
    integer cw_first_flag [0:63];
    reg [60:0] cw_set [0:63];
    integer cw_loads [0:63][0:68];
    integer cw_sps [0:63][0:68];
    integer cw_pls [0:63][0:56];
    integer cw_status_count [0:63];
    integer cw_popped [0:63];
    integer cw_delivered [0:63];
    integer cw_edges [0:63];
    integer head_n = 0;

    function integer cw_pls_total;
        input integer q;
        integer z;
        begin
            cw_pls_total = 0;
            for (z = 0; z < 57; z = z + 1)
                cw_pls_total = cw_pls_total + cw_pls[q][z];
        end
    endfunction

    integer alloc_n = 0;
    integer arrive_timer = 0;

    integer i;
    integer j;
    integer k;
    integer l;
    integer n;
    integer t;

    task fail;
        input [8*24-1:0] name;
        input [8*96-1:0] text;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ASSERT %0s cycle %0d: %0s", name, cyc, text);
            if (errors == 200)
                $finish;
        end
    endtask

    // random matrix with all columns used
    task make_matrix;
        input integer nlayers;
        integer c;
        integer pick;
        integer tries;
        integer e;
        integer perm [0:68];
        integer tmp;
        reg [68:0] member [0:16];
        integer count [0:16];
        begin
            for (l = 0; l < nlayers; l = l + 1) begin
                member[l] = 69'd0;
                count[l] = 0;
            end
            for (c = 0; c < 69; c = c + 1)
                perm[c] = c;
            for (c = 68; c > 0; c = c - 1) begin
                pick = $urandom % (c + 1);
                tmp = perm[c];
                perm[c] = perm[pick];
                perm[pick] = tmp;
            end
            for (c = 0; c < 69; c = c + 1) begin
                tries = 0;
                pick = $urandom % nlayers;
                while (count[pick] >= degrees[pick]) begin
                    pick = (pick + 1) % nlayers;
                end
                member[pick][perm[c]] = 1'b1;
                count[pick] = count[pick] + 1;
            end
            for (l = 0; l < nlayers; l = l + 1) begin
                while (count[l] < degrees[l]) begin
                    pick = $urandom % 69;
                    if (!member[l][pick]) begin
                        member[l][pick] = 1'b1;
                        count[l] = count[l] + 1;
                    end
                end
            end
            e = 0;
            for (l = 0; l < nlayers; l = l + 1) begin
                k = 0;
                for (c = 0; c < 69; c = c + 1)
                    if (member[l][c]) begin
                        perm[k] = c;
                        k = k + 1;
                    end
                for (c = k - 1; c > 0; c = c - 1) begin
                    pick = $urandom % (c + 1);
                    tmp = perm[c];
                    perm[c] = perm[pick];
                    perm[pick] = tmp;
                end
                m_deg[l] = k;
                for (c = 0; c < k; c = c + 1) begin
                    m_col[e] = perm[c];
                    m_shift[e] = $urandom % 256;
                    m_lend[e] = (c == k - 1);
                    m_pos[e] = c;
                    m_layer[e] = l;
                    e = e + 1;
                end
            end
            m_edges = e;
            m_layers = nlayers;
            for (c = 0; c < 69; c = c + 1) begin
                m_uses[c] = 0;
                m_sp_order[c] = -1;
            end
            k = 0;
            for (e = 0; e < m_edges; e = e + 1) begin
                if (m_uses[m_col[e]] == 0) begin
                    m_sp_order[k] = m_col[e];
                    k = k + 1;
                end
                m_use_index[e] = m_uses[m_col[e]];
                m_uses[m_col[e]] = m_uses[m_col[e]] + 1;
                m_last_use[m_col[e]] = e;
            end
        end
    endtask

    // order each layer so that columns shared with the previous layer come last, in that layer's order
    task order_matrix;
        integer start;
        integer prev_start;
        integer a;
        integer b;
        integer tmp;
        integer key [0:63];
        integer prev_pos [0:68];
        integer e;
        begin
            start = m_deg[0];
            prev_start = 0;
            for (l = 1; l < m_layers; l = l + 1) begin
                for (a = 0; a < 69; a = a + 1)
                    prev_pos[a] = -1;
                for (a = 0; a < m_deg[l - 1]; a = a + 1)
                    prev_pos[m_col[prev_start + a]] = a;
                for (a = 0; a < m_deg[l]; a = a + 1)
                    key[a] = (prev_pos[m_col[start + a]] >= 0) ? 1000 + prev_pos[m_col[start + a]] : $urandom % 1000;
                for (a = 0; a < m_deg[l]; a = a + 1)
                    for (b = 0; b + 1 < m_deg[l] - a; b = b + 1)
                        if (key[b] > key[b + 1]) begin
                            tmp = key[b];
                            key[b] = key[b + 1];
                            key[b + 1] = tmp;
                            tmp = m_col[start + b];
                            m_col[start + b] = m_col[start + b + 1];
                            m_col[start + b + 1] = tmp;
                            tmp = m_shift[start + b];
                            m_shift[start + b] = m_shift[start + b + 1];
                            m_shift[start + b + 1] = tmp;
                        end
                prev_start = start;
                start = start + m_deg[l];
            end
            for (a = 0; a < 69; a = a + 1) begin
                m_uses[a] = 0;
                m_sp_order[a] = -1;
            end
            k = 0;
            for (e = 0; e < m_edges; e = e + 1) begin
                if (m_uses[m_col[e]] == 0) begin
                    m_sp_order[k] = m_col[e];
                    k = k + 1;
                end
                m_use_index[e] = m_uses[m_col[e]];
                m_uses[m_col[e]] = m_uses[m_col[e]] + 1;
                m_last_use[m_col[e]] = e;
            end
        end
    endtask

    // matrix from MATRIX register words
    reg [31:0] hex_words [0:255];
    task load_matrix;
        integer e;
        integer a;
        begin
            $readmemh("build/sequencer/test_matrix.hex", hex_words);
            e = 0;
            l = 0;
            k = 0;
            m_edges = 0;
            while (m_edges == 0 && e < 256) begin
                m_col[e] = hex_words[e][6:0];
                m_shift[e] = hex_words[e][15:8];
                m_lend[e] = hex_words[e][16];
                m_pos[e] = k;
                m_layer[e] = l;
                k = k + 1;
                if (hex_words[e][16]) begin
                    m_deg[l] = k;
                    l = l + 1;
                    k = 0;
                end
                if (hex_words[e][17])
                    m_edges = e + 1;
                e = e + 1;
            end
            m_layers = l;
            for (a = 0; a < 69; a = a + 1) begin
                m_uses[a] = 0;
                m_sp_order[a] = -1;
            end
            k = 0;
            for (e = 0; e < m_edges; e = e + 1) begin
                if (m_uses[m_col[e]] == 0) begin
                    m_sp_order[k] = m_col[e];
                    k = k + 1;
                end
                m_use_index[e] = m_uses[m_col[e]];
                m_uses[m_col[e]] = m_uses[m_col[e]] + 1;
                m_last_use[m_col[e]] = e;
            end
        end
    endtask

    // register block accesses
    task mx_access;
        input        write;
        input [7:0]  addr;
        input [31:0] data;
        output [31:0] rdata;
        begin
            @(negedge clk);
            mx_req = 1'b1;
            mx_write = write;
            mx_addr = addr;
            mx_wdata = data;
            @(negedge clk);
            mx_req = 1'b0;
            while (!mx_ack)
                @(negedge clk);
            rdata = mx_rdata;
        end
    endtask

    reg [31:0] rd_word;

    task write_matrix;
        integer e;
        begin
            for (e = 0; e < 256; e = e + 1) begin
                if (e < m_edges)
                    mx_access(1'b1, e[7:0], {14'd0, (e == m_edges - 1 && !no_end) ? 1'b1 : 1'b0,
                              m_lend[e] ? 1'b1 : 1'b0, m_shift[e][7:0], 1'b0, m_col[e][6:0]}, rd_word);
                else
                    mx_access(1'b1, e[7:0], 32'd0, rd_word);
            end
        end
    endtask

    task run_commit;
        begin
            @(negedge clk);
            commit = 1'b1;
            @(negedge clk);
            commit = 1'b0;
            @(negedge clk);
            while (chk_busy)
                @(negedge clk);
        end
    endtask

    // matrix check error cases
    task check_error;
        input [3:0] expect_code;
        input [8*32-1:0] what;
        begin
            write_matrix;
            run_commit;
            if (expect_code == 4'd0) begin
                if (!matrix_valid || mx_error)
                    fail("matrix_check", what);
            end else if (matrix_valid || !mx_error || mx_error_code != expect_code) begin
                fail("matrix_check", what);
                $display("  code %0d expected %0d", mx_error_code, expect_code);
            end
        end
    endtask

    task matrix_check_cases;
        integer saved;
        begin
            for (l = 0; l < 17; l = l + 1)
                degrees[l] = 23;
            make_matrix(3);
            check_error(4'd0, "three layers of 23");
            saved = m_col[5];
            m_col[5] = 70;
            check_error(4'd4, "column over 68");
            m_col[5] = m_col[6];
            check_error(4'd3, "column repeated in a layer");
            m_col[5] = saved;
            degrees[0] = 11;
            degrees[1] = 29;
            degrees[2] = 29;
            make_matrix(3);
            check_error(4'd2, "layer of 11");
            degrees[0] = 65;
            degrees[1] = 12;
            make_matrix(2);
            check_error(4'd1, "layer of 65");
            degrees[0] = 64;
            degrees[1] = 12;
            make_matrix(2);
            check_error(4'd0, "layer of 64");
            for (i = 0; i < 64; i = i + 1) begin
                m_col[i] = i;
                m_lend[i] = (i == 63);
            end
            m_edges = 64;
            check_error(4'd6, "one layer");
            for (l = 0; l < 17; l = l + 1)
                degrees[l] = 12;
            make_matrix(16);
            check_error(4'd0, "sixteen layers of 12");
            make_matrix(17);
            check_error(4'd6, "seventeen layers");
            for (i = 0; i < 60; i = i + 1) begin
                m_col[i] = i;
                m_lend[i] = (i == 29);
            end
            m_edges = 60;
            check_error(4'd7, "columns 60 to 68 unused");
            for (l = 0; l < 17; l = l + 1)
                degrees[l] = 16;
            make_matrix(16);
            no_end = 1;
            check_error(4'd5, "no matrix_end within 256 entries");
            no_end = 0;
        end
    endtask

    // command history kept by the checkers
    integer exp_cw;
    integer exp_iter;
    integer exp_edge;
    integer dec_list [0:63];
    integer dec_count;
    integer dec_idx;
    integer last_last_cyc;
    integer last_last_deg;
    integer iter_first_cyc;
    integer cw_last_cyc;
    integer iter_cycles_max;
    integer cw_cycles_seen;
    integer figure_iter [0:3];
    integer figure_count;
    integer figure_cw;

    // bank tokens {seq, col, version, rotation}
    integer bank_seq [0:127];
    integer bank_col [0:127];
    integer bank_ver [0:127];
    integer bank_rot [0:127];
    integer sb_pending [0:127];
    integer sb_last_write [0:127];
    integer rot_entry [0:127];

    // phase-2 records, one per issued edge
    integer rec_addr [0:1023];
    integer rec_seq [0:1023];
    integer rec_col [0:1023];
    integer rec_ver [0:1023];
    integer rec_s [0:1023];
    integer rec_e [0:1023];
    integer rec_pos [0:1023];
    integer rec_iter [0:1023];
    integer rec_last [0:1023];
    integer rec_issue [0:1023];
    integer rec_wp = 0;
    integer rec_rp = 0;
    integer run_pos = -1;
    integer run_start = 0;
    integer run_last_issue = 0;
    integer finish_by = -1;
    integer finish_index = 0;
    integer gap_count = 0;

    // write cycles reserved by second-pass reads (I+14) and load slots (I+5)
    integer reserved_at [0:63];

    // read pipeline stage (command in the previous cycle)
    integer rq_valid = 0;
    integer rq_op;
    integer rq_addr;
    integer rq_rec;
    integer rq_col;
    integer rq_seq_exp;
    integer rq_ver_exp;

    // write pipeline, command at n-1, n-2, n-3
    integer w_valid [1:3];
    integer w_addr [1:3];
    integer w_seq [1:3];
    integer w_col [1:3];
    integer w_ver [1:3];
    integer w_rot [1:3];

    // second pass and load staging
    integer sp_issue = -100;
    integer sp_seq;
    integer sp_colr;
    integer sp_ver;
    integer sp_addr;
    integer sp_pos_k = 0;
    integer spf_issue [0:7];
    integer spf_seq [0:7];
    integer spf_col [0:7];
    integer spf_addr [0:7];
    integer spf_ver [0:7];
    integer spf_wp = 0;
    integer spf_rp = 0;
    integer sp_write_cyc [0:68];
    integer sp_write_seq [0:68];
    integer ld_issue = -100;
    integer ldf_issue [0:7];
    integer ldf_seq [0:7];
    integer ldf_col [0:7];
    integer ldf_wp = 0;
    integer ldf_rp = 0;
    integer span_wait = 0;
    integer stage_seq = -1;
    integer stage_col;
    integer stage_valid_from = 0;
    integer ld_tok_seq;
    integer ld_tok_col;
    integer ld_cmd_pending = 0;

    // sample reads: expected words of second-pass position k
    integer smp_k = 0;
    integer smp_w = 0;
    integer smp_done_cyc [0:68];
    integer sp_read_cyc [0:68];

    // status model
    integer st_set_cyc = -1;
    integer st_set_seq;
    integer st_clear_cyc = -1;

    // payload stand-in
    integer pb_seq = -1;
    integer pb_cols = 0;
    integer pb_status = 0;
    integer pb_fail;
    integer pb_unconf;
    integer pb_first;
    integer pb_drain = -1;
    integer pl_pipe_seq [0:7];
    integer pl_pipe_col [0:7];
    integer pl_pipe_cyc [0:7];
    integer pl_pipe_n = 0;
    integer delivered = 0;
    integer deliver_next = 0;

    // loader stand-in
    integer ldr_busy = 0;
    integer ldr_timer = 0;
    integer ldr_seq;
    integer ldr_col;
    integer ldr_hold = 0;
    integer ldr_hold_seq;
    integer ldr_hold_col;
    integer ldr_requests = 0;
    integer ldr_fill = 0;
    integer ldr_fill_seq;
    integer ldr_fill_col;
    integer ldr_out = 0;

    // mover stand-in
    integer mv_n = 0;
    integer mv_timer = 0;

    // settings view
    function integer live_seq;
        input integer tag;
        integer q;
        begin
            live_seq = -1;
            for (q = head_n; q < alloc_n; q = q + 1)
                if (q % 4 == tag)
                    live_seq = q;
        end
    endfunction

    integer tok_seq;
    integer tok_col;
    integer tok_ver;
    integer tok_rot;
    integer exp_ver;
    integer x;
    integer e;
    integer c;

    always @(posedge clk) begin
        cyc <= cyc + 1;
    end


    // checkers and the partition bank model
    always @(posedge clk) if (rst_n) begin
        if (fault != 0 && cyc >= fault_at && fault_armed == 0)
            fault_armed = 1;
        if (inj_any)
            fault_fired = 1;

        // bank read of the previous cycle's command
        if (rq_valid) begin
            x = rq_addr;
            tok_seq = bank_seq[x];
            tok_col = bank_col[x];
            tok_ver = bank_ver[x];
            tok_rot = bank_rot[x];
            if (rq_op == 0) begin
                rq_seq_exp = tok_seq;
                if (tok_seq < 0 || tok_seq > 63) begin
                    fail("payload_once", "payload read of an entry with no codeword");
                end else begin
                    cw_pls[tok_seq][rq_col] = cw_pls[tok_seq][rq_col] + 1;
                    if (cw_pls[tok_seq][rq_col] > 1)
                        fail("payload_once", "column read for the payload twice");
                    pl_pipe_seq[pl_pipe_n] = tok_seq;
                    pl_pipe_col[pl_pipe_n] = rq_col;
                    pl_pipe_cyc[pl_pipe_n] = cyc + 4;
                    pl_pipe_n = pl_pipe_n + 1;
                end
            end
            if (tok_seq != rq_seq_exp || tok_col != rq_col || tok_ver != rq_ver_exp) begin
                fail("token", "bank entry read does not hold the expected column version");
                $display("  op %0d entry %0d holds cw %0d col %0d ver %0d, expected cw %0d col %0d ver %0d",
                         rq_op, x, tok_seq, tok_col, tok_ver, rq_seq_exp, rq_col, rq_ver_exp);
            end
            if (rq_op == 1) begin
                rec_ver[rq_rec] = tok_ver;
                if (((tok_rot + rq_rec_delta) % 256) != rec_s[rq_rec])
                    fail("data_rotation", "lanes see a rotation other than the shift");
            end else if (rq_op == 2) begin
                spf_ver[(spf_wp + 7) % 8] = tok_ver;
                if (((tok_rot + rq_rec_delta) % 256) != 0)
                    fail("data_rotation", "second pass not in natural order");
            end else begin
                if (((tok_rot + rq_rec_delta) % 256) != 0)
                    fail("data_rotation", "payload not in natural order");
            end
            rq_valid = 0;
        end

        // bank writes commanded 3 cycles ago
        if (w_valid[3]) begin
            x = w_addr[3];
            bank_seq[x] = w_seq[3];
            bank_col[x] = w_col[3];
            bank_ver[x] = w_ver[3];
            bank_rot[x] = w_rot[3];
        end
        for (k = 3; k > 1; k = k - 1) begin
            w_valid[k] = w_valid[k-1];
            w_addr[k] = w_addr[k-1];
            w_seq[k] = w_seq[k-1];
            w_col[k] = w_col[k-1];
            w_ver[k] = w_ver[k-1];
            w_rot[k] = w_rot[k-1];
        end
        w_valid[1] = 0;

        // reserved write cycles
        if (seq_op == 2'd2)
            reserved_at[(cyc + 14) % 64] = cyc + 14;
        if (seq_op == 2'd3)
            reserved_at[(cyc + 5) % 64] = cyc + 5;

        // the previous layer's phase 2 ends by I_last + 5 of the next layer
        if (finish_by >= 0 && rec_rp >= finish_index)
            finish_by = -1;
        if (finish_by >= 0 && cyc > finish_by) begin
            fail("layer_last", "phase 2 of a layer not finished by I_last + 5 of the next layer");
            finish_by = -1;
        end

        // phase-2 entry list occupancy inside the sequencer
        k = dut.fifo_wp - dut.fifo_rp;
        if (k < 0)
            k = k + 80;
        if (k > fifo_peak)
            fifo_peak = k;
        if (rec_wp - rec_rp > 79)
            fail("p2_run", "more than 79 edges wait for phase 2");

        // one write per cycle
        if (v_p2_valid && v_wr_valid)
            fail("write_port", "phase-2 and staging writes in one cycle");

        // cycles in which iteration 3 waits for a second-pass column
        if (seq_op != 2'd1 && exp_iter == 2 && exp_cw >= 0) begin
            c = m_col[exp_edge];
            if (sp_write_seq[c] != exp_cw || cyc <= sp_write_cyc[c] + 4)
                span_wait = span_wait + 1;
        end

        // iteration edge
        if (seq_op == 2'd1) begin
            if (!seq_rd_valid || !iss_valid)
                fail("edge_order", "edge without bank read or crossbar slot");
            if (exp_edge == 0 && exp_iter == 0) begin
                if (dec_idx >= dec_count)
                    fail("edge_order", "edge issued with no codeword to decode");
                exp_cw = dec_list[dec_idx];
            end
            if (cfg_tap1 != cw_set[exp_cw][5:0] || cfg_tap2 != cw_set[exp_cw][11:6]
                || cfg_scale != cw_set[exp_cw][17:12] || cfg_offset != cw_set[exp_cw][20:18]
                || cfg_table != cw_set[exp_cw][60:21])
                fail("settings", "cfg_ is not the decoding codeword's");
            if (exp_edge == 0 && exp_iter == 0) begin
            end
            e = exp_edge;
            if (v_edge != e || seq_iter != exp_iter || seq_pos != m_pos[e] || seq_layer != m_layer[e]
                || v_first != (m_pos[e] == 0) || seq_last != m_lend[e]) begin
                fail("edge_order", "edge out of matrix order or with wrong fields");
                $display("  got edge %0d iter %0d pos %0d, expected edge %0d iter %0d pos %0d",
                         v_edge, seq_iter, seq_pos, e, exp_iter, m_pos[e]);
            end
            x = seq_rd_addr;
            c = m_col[e];
            // scoreboard
            if (sb_pending[x])
                fail("pending", "read of an entry with a pending write");
            if (cyc - sb_last_write[x] < 3)
                fail("recent_write", "read within 3 cycles of the entry's write command");
            sb_pending[x] = 1;
            if (exp_iter == 2 && cw_sps[exp_cw][c] == 0)
                fail("it3_sp", "iteration 3 reads a column before its second pass");
            // rotation per entry
            if (v_delta != ((m_shift[e] - rot_entry[x] + 512) % 256))
                fail("delta", "rotation delta is not (s - rot) mod 256");
            rot_entry[x] = m_shift[e];
            // layer rules
            if (v_first) begin
                if (cyc - last_first_cyc < 12)
                    fail("layer_first", "first edge within 12 cycles of the previous layer's");
                last_first_cyc = cyc;
            end
            if (seq_last) begin
                if (rec_rp < rec_wp - m_pos[e]) begin
                    finish_by = cyc + 5;
                    finish_index = rec_wp - m_pos[e];
                end
                if (cyc - last_last_cyc < last_last_deg)
                    fail("layer_last", "last edge earlier than deg(previous) after the previous last edge");
                last_last_cyc = cyc;
                last_last_deg = m_deg[m_layer[e]];
            end
            // figures
            if (e == 0) begin
                if (exp_iter != 0) begin
                    // cycles spent waiting for second-pass columns leave the figure
                    if (!iter_len_valid || iter_len > cyc - iter_first_cyc
                        || iter_len < cyc - iter_first_cyc - span_wait - ((span_wait > 0) ? 3 : 0))
                        fail("figures", "iter_len does not match the issue times");
                    $display("ITER codeword %0d iteration %0d: iter_len %0d, issue span %0d, second-pass wait seen %0d",
                             exp_cw, exp_iter, iter_len, cyc - iter_first_cyc, span_wait);
                    figure_iter[exp_iter - 1] = figure_iter[exp_iter - 1] + iter_len;
                end
                iter_first_cyc = cyc;
                span_wait = 0;
            end
            if (exp_iter == 3 && e == m_edges - 1) begin
                if (!iter_len_valid || iter_len != cyc - iter_first_cyc + 1)
                    fail("figures", "iteration 4 length does not match the issue times");
                figure_iter[3] = figure_iter[3] + (cyc - iter_first_cyc + 1);
                $display("ITER codeword %0d iteration 4: iter_len %0d", exp_cw, iter_len);
                if (cw_last_cyc >= 0 && (!cw_cycles_valid || cw_cycles != cyc - cw_last_cyc))
                    fail("figures", "cw_cycles does not match the completions");
                if (cw_last_cyc >= 0)
                    figure_cw = cyc - cw_last_cyc;
                if (cw_last_cyc >= 0)
                    $display("codeword %0d completes at cycle %0d, %0d cycles after the previous",
                             exp_cw, cyc, cyc - cw_last_cyc);
                else
                    $display("codeword %0d completes at cycle %0d", exp_cw, cyc);
                cw_last_cyc = cyc;
                figure_count = figure_count + 1;
            end
            // record for phase 2
            rec_addr[rec_wp % 1024] = x;
            rec_seq[rec_wp % 1024] = exp_cw;
            rec_col[rec_wp % 1024] = c;
            rec_s[rec_wp % 1024] = m_shift[e];
            rec_e[rec_wp % 1024] = e;
            rec_pos[rec_wp % 1024] = m_pos[e];
            rec_iter[rec_wp % 1024] = exp_iter;
            rec_last[rec_wp % 1024] = m_lend[e];
            rec_issue[rec_wp % 1024] = cyc;
            rq_valid = 1;
            rq_op = 1;
            rq_addr = x;
            rq_rec = rec_wp % 1024;
            rq_col = c;
            rq_rec_delta = v_delta;
            rq_seq_exp = exp_cw;
            rq_ver_exp = exp_iter * m_uses[c] + m_use_index[e] + ((exp_iter >= 2) ? 1 : 0);
            rec_wp = rec_wp + 1;
            cw_edges[exp_cw] = cw_edges[exp_cw] + 1;
            // next expected edge
            if (exp_edge == m_edges - 1) begin
                exp_edge = 0;
                if (exp_iter == 3) begin
                    exp_iter = 0;
                    if (cw_edges[exp_cw] != 4 * m_edges)
                        fail("edge_order", "codeword did not issue every edge of every iteration once");
                    dec_idx = dec_idx + 1;
                end else begin
                    exp_iter = exp_iter + 1;
                end
            end else begin
                exp_edge = exp_edge + 1;
            end
        end else if (iter_len_valid && !(seq_op == 2'd1)) begin
            fail("figures", "iter_len pulse without an iteration boundary");
        end

        // second-pass read
        if (seq_op == 2'd2) begin
            x = seq_rd_addr;
            c = v_col;
            if (!seq_rd_valid || !iss_valid)
                fail("sp_once", "second-pass slot without bank read");
            if (cyc - sp_issue < 4)
                fail("sp_spacing", "second-pass reads less than 4 cycles apart");
            if (bt_col != c)
                fail("bt_col", "boundary column not presented in the second-pass read cycle");
            if (sb_pending[x])
                fail("pending", "second-pass read of an entry with a pending write");
            if (cyc - sb_last_write[x] < 3)
                fail("recent_write", "second-pass read within 3 cycles of a write command");
            sb_pending[x] = 1;
            if (v_delta != ((512 - rot_entry[x]) % 256))
                fail("delta", "second-pass delta is not (0 - rot) mod 256");
            rot_entry[x] = 0;
            if (sp_seen_k == 69) begin
                if (smp_k != 69)
                    fail("smp", "second pass ended with samples unread");
                sp_seen_k = 0;
                smp_k = 0;
                smp_w = 0;
            end
            if (c != m_sp_order[sp_seen_k])
                fail("sp_order", "second pass out of first-use order");
            if (smp_k < sp_seen_k || (smp_k == sp_seen_k && smp_w == 0))
                fail("smp", "column samples not complete by I+2 of its second-pass read");
            sp_read_cyc[sp_seen_k] = cyc;
            sp_seq = dec_list[dec_idx];
            if (exp_iter != 1 && exp_iter != 2)
                fail("sp_window", "second pass outside iterations 2 and 3");
            cw_sps[sp_seq][c] = cw_sps[sp_seq][c] + 1;
            if (cw_sps[sp_seq][c] > 1)
                fail("sp_once", "column second-passed twice");
            sp_issue = cyc;
            spf_issue[spf_wp % 8] = cyc;
            spf_seq[spf_wp % 8] = sp_seq;
            spf_col[spf_wp % 8] = c;
            spf_addr[spf_wp % 8] = x;
            spf_wp = spf_wp + 1;
            sp_col_prev = c;
            sp_seen_k = sp_seen_k + 1;
            rq_valid = 1;
            rq_op = 2;
            rq_addr = x;
            rq_col = c;
            rq_rec_delta = v_delta;
            rq_seq_exp = sp_seq;
            rq_ver_exp = 2 * m_uses[c];
        end

        // payload read
        if (pl_wr) begin
            x = seq_rd_addr;
            c = v_pl_col;
            if (!seq_rd_valid || !iss_valid || seq_op != 2'd0)
                fail("payload_once", "payload read without bank read");
            if (sb_pending[x])
                fail("pending", "payload read of an entry with a pending write");
            if (cyc - sb_last_write[x] < 3)
                fail("recent_write", "payload read within 3 cycles of a write command");
            if (v_delta != ((512 - rot_entry[x]) % 256))
                fail("delta", "payload delta is not (0 - rot) mod 256");
            rq_valid = 1;
            rq_op = 0;
            rq_addr = x;
            rq_col = c;
            rq_rec_delta = v_delta;
            rq_seq_exp = -2;
            rq_ver_exp = 4 * m_uses[c] + 1;
        end

        // load slot
        if (seq_op == 2'd3) begin
            if (seq_rd_valid || iss_valid || !ld_inject || !ld_take)
                fail("load_once", "load slot with a bank read or without inject");
            if (cyc - ld_issue < 4)
                fail("load_once", "load slots less than 4 cycles apart");
            if (!ld_full)
                fail("load_once", "load slot while the loader is empty");
            ld_issue = cyc;
            ldf_issue[ldf_wp % 8] = cyc;
            ldf_seq[ldf_wp % 8] = ldr_hold_seq;
            ldf_col[ldf_wp % 8] = ldr_hold_col;
            ldf_wp = ldf_wp + 1;
            stage_valid_from = cyc + 7;
        end else if (ld_inject) begin
            fail("load_once", "inject outside a load slot");
        end

        // phase-2 command
        if (v_p2_valid) begin
            if (rec_rp >= rec_wp) begin
                fail("p2_run", "phase-2 command without an issued edge");
            end else begin
                k = rec_rp % 1024;
                if (seq_p2_addr != rec_addr[k] || seq_p2_edge != rec_e[k] || seq_p2_pos != rec_pos[k]
                    || seq_p2_iter != rec_iter[k] || seq_p2_first != (rec_pos[k] == 0))
                    fail("p2_run", "phase-2 command does not match its edge");
                if (rec_pos[k] == 0) begin
                    if (run_pos >= 0)
                        fail("p2_run", "phase-2 run started inside another");
                    j = rec_rp;
                    while (j < rec_wp && !rec_last[j % 1024])
                        j = j + 1;
                    run_last_issue = rec_issue[j % 1024];
                    if (j >= rec_wp || cyc < run_last_issue + 6)
                        fail("p2_run", "phase-2 run starts before I_last + 6");
                    else if (cyc != run_last_issue + 6)
                        fail("p2_start", "phase-2 run starts after I_last + 6");
                    run_start = cyc;
                    run_pos = 0;
                end else if (run_pos < 0 || rec_pos[k] != run_pos + 1) begin
                    fail("p2_run", "phase-2 command outside its run");
                end
                if (reserved_at[cyc % 64] == cyc)
                    fail("p2_reserved", "phase-2 command in a reserved write cycle");
                run_pos = rec_last[k] ? -1 : rec_pos[k];
                x = rec_addr[k];
                if (!sb_pending[x])
                    fail("pending", "phase-2 write without an outstanding read");
                sb_pending[x] = 0;
                sb_last_write[x] = cyc;
                w_valid[1] = 1;
                w_addr[1] = x;
                w_seq[1] = rec_seq[k];
                w_col[1] = rec_col[k];
                w_ver[1] = rec_ver[k] + 1;
                w_rot[1] = rec_s[k];
                if (rec_iter[k] == 3 && rec_e[k] == m_edges - 1) begin
                    st_set_cyc = cyc + 3;
                    if (fault == 14)
                        st_set_cyc = cyc + 9;
                    st_set_seq = rec_seq[k];
                end
                rec_rp = rec_rp + 1;
            end
        end else if (run_pos >= 0) begin
            if (reserved_at[cyc % 64] != cyc) begin
                fail("p2_run", "phase-2 run skips a free write cycle");
                run_pos = -1;
            end else begin
                gap_count = gap_count + 1;
            end
        end

        // staging and second-pass writes
        if (v_wr_valid) begin
            x = v_wr_addr;
            if (!seq_wr_valid) begin
                w_valid[1] = 1;
                w_addr[1] = x;
            end else if (seq_wr_src) begin
                k = spf_rp % 8;
                if (spf_rp >= spf_wp || x != spf_addr[k])
                    fail("sp_once", "second-pass write without its read");
                else if (cyc != spf_issue[k] + 14)
                    fail("sp_write_time", "second-pass write not at I+14");
                sb_pending[x] = 0;
                sb_last_write[x] = cyc;
                w_valid[1] = 1;
                w_addr[1] = x;
                w_seq[1] = spf_seq[k];
                w_col[1] = spf_col[k];
                w_ver[1] = spf_ver[k] + 1;
                w_rot[1] = 0;
                sp_write_cyc[spf_col[k]] = cyc;
                sp_write_seq[spf_col[k]] = spf_seq[k];
                spf_rp = spf_rp + 1;
            end else begin
                k = ldf_rp % 8;
                if (ldf_rp >= ldf_wp)
                    fail("load_once", "staging write without a load slot");
                else if (cyc != ldf_issue[k] + 5)
                    fail("load_write_time", "staging write not at I+5");
                ld_tok_seq = ldf_seq[k];
                ld_tok_col = ldf_col[k];
                ldf_rp = ldf_rp + 1;
                if (sb_pending[x])
                    fail("pending", "staging write into an entry with a pending read");
                sb_last_write[x] = cyc;
                rot_entry[x] = 0;
                w_valid[1] = 1;
                w_addr[1] = x;
                w_seq[1] = ld_tok_seq;
                w_col[1] = ld_tok_col;
                w_ver[1] = 0;
                w_rot[1] = 0;
                if (ld_tok_seq >= 0 && ld_tok_seq < 64) begin
                    cw_loads[ld_tok_seq][ld_tok_col] = cw_loads[ld_tok_seq][ld_tok_col] + 1;
                    if (cw_loads[ld_tok_seq][ld_tok_col] > 1)
                        fail("load_once", "column loaded twice");
                end
            end
        end

        // sample-memory reads
        if (seq_smp_valid) begin
            if (smp_k == 69 && sp_seen_k == 69) begin
                sp_seen_k = 0;
                smp_k = 0;
                smp_w = 0;
            end
            c = (smp_k <= 68) ? m_sp_order[smp_k] : 0;
            j = 7 * (c / 2) + ((c % 2) ? 3 : 0) + smp_w;
            if (smp_k > 68 || seq_smp_addr != j || seq_smp_slot != ((c % 2) ? 4 : 0) + smp_w)
                fail("smp", "sample word or slot out of order");
            if (v_smp_done != (smp_w == 3))
                fail("smp", "sample done flag on the wrong word");
            if (smp_w == 3) begin
                smp_done_cyc[smp_k] = cyc;
                if (smp_k > 0 && (sp_seen_k < smp_k || cyc < sp_read_cyc[smp_k - 1] + 3))
                    fail("smp", "column done before the previous column's read + 3");
                if (sp_seen_k > smp_k && cyc > sp_read_cyc[smp_k] + 2)
                    fail("smp", "column samples not complete by I+2 of its second-pass read");
                smp_k = smp_k + 1;
                smp_w = 0;
            end else begin
                smp_w = smp_w + 1;
            end
        end

        // status sampling model
        if (cyc == st_set_cyc) begin
            stat_fail <= cw_fail_bits[st_set_seq];
            stat_unconf <= cw_unconf_bits[st_set_seq];
        end
        if (seq_stat_clear)
            st_clear_cyc = cyc + 1;
        if (cyc == st_clear_cyc) begin
            stat_fail <= 4'd0;
            stat_unconf <= 4'd0;
        end

        // payload stand-in
        if (pl_status_valid) begin
            if (pb_status)
                fail("status", "status delivered twice for one buffer fill");
            pb_status = 1;
            pb_fail = pl_fail;
            pb_unconf = pl_unconf;
            pb_first = pl_first;
        end
        for (k = 0; k < pl_pipe_n; k = k + 1)
            if (pl_pipe_cyc[k] == cyc) begin
                if (pb_seq >= 0 && pb_seq != pl_pipe_seq[k])
                    fail("payload_once", "payload columns of two codewords mixed in the buffer");
                pb_seq = pl_pipe_seq[k];
                pb_cols = pb_cols + 1;
            end
        k = 0;
        for (j = 0; j < pl_pipe_n; j = j + 1)
            if (pl_pipe_cyc[j] > cyc) begin
                pl_pipe_seq[k] = pl_pipe_seq[j];
                pl_pipe_col[k] = pl_pipe_col[j];
                pl_pipe_cyc[k] = pl_pipe_cyc[j];
                k = k + 1;
            end
        pl_pipe_n = k;
        if (pb_drain < 0 && pb_cols == 57 && pb_status)
            pb_drain = drain_cycles;
        if (pb_drain == 0) begin
            n = pb_seq;
            if (n != dec_list[deliver_next])
                fail("payload_once", "codewords delivered out of order");
            if (pb_fail != ((cw_fail_bits[n] != 0) ? 1 : 0) || pb_unconf != ((cw_unconf_bits[n] != 0) ? 1 : 0)
                || pb_first != cw_first_flag[n])
                fail("status", "status does not match the codeword's");
            for (c = 0; c < 57; c = c + 1)
                if (cw_pls[n][c] != 1)
                    fail("payload_once", "information column not read exactly once");
            for (c = 0; c < 69; c = c + 1) begin
                if (cw_loads[n][c] != 1)
                    fail("load_once", "column not loaded exactly once");
                if (cw_sps[n][c] != 1)
                    fail("sp_once", "column not second-passed exactly once");
            end
            cw_delivered[n] = 1;
            deliver_next = deliver_next + 1;
            delivered = delivered + 1;
            pb_seq = -1;
            pb_cols = 0;
            pb_status = 0;
            pb_drain = -1;
        end else if (pb_drain > 0) begin
            pb_drain = pb_drain - 1;
        end
        pl_empty <= (pb_seq < 0) && (pl_pipe_n == 0) && !pb_status && !pl_wr;

        // loader stand-in: a fill buffer behind the output buffer; the output
        // buffer reloads no earlier than 5 cycles after a take
        if (ld_req) begin
            if (!ld_ready)
                fail("loader", "request while not ready");
            n = live_seq(ld_req_tag);
            if (n < 0)
                fail("loader", "request for a tag with no codeword");
            if (ld_req_col != 0 && ld_req_slot != (cw_base[n] + ld_req_col - 1) % 85)
                fail("loader", "request with the wrong column slot");
            if (ld_req_col != 0 && cw_arr[n] < ld_req_col)
                fail("loader", "request for a column not yet arrived");
            ldr_busy = 1;
            ldr_timer = 3 + ($urandom % 4);
            ldr_seq = n;
            ldr_col = ld_req_col;
            if (fault == 10 && cyc >= fault_at && fault_fired == 0 && ld_req_col == 7'd5) begin
                ldr_col = 6;
                fault_fired = 1;
            end
        end
        if (ld_take) begin
            if (!ldr_out)
                fail("loader", "take while empty");
            ldr_out = 0;
            ldr_hold = 5;
        end else if (ldr_hold > 0) begin
            ldr_hold = ldr_hold - 1;
        end
        if (ldr_fill && !ldr_out && ldr_hold == 0 && !ld_take) begin
            ldr_fill = 0;
            ldr_out = 1;
            ldr_hold_seq = ldr_fill_seq;
            ldr_hold_col = ldr_fill_col;
        end
        // a fetch completes only into a free fill buffer
        if (ldr_busy && !ld_req) begin
            if (ldr_timer > 1) begin
                ldr_timer = ldr_timer - 1;
            end else if (!ldr_fill) begin
                ldr_busy = 0;
                ldr_fill = 1;
                ldr_fill_seq = ldr_seq;
                ldr_fill_col = ldr_col;
            end
        end
        ld_full <= ldr_out;
        ld_ready <= !ldr_busy && !ld_req && !(ldr_out && ldr_fill);

        // mover stand-in
        while (mv_n < ncw && mv_n < alloc_n && cw_is_cancelled[mv_n])
            mv_n = mv_n + 1;
        if (mv_ack) begin
            if (!mv_done)
                fail("mover", "acknowledge while not done");
            mv_done <= 1'b0;
            mv_n = mv_n + 1;
            mv_timer = 0;
        end else if (!mv_done && mv_n < alloc_n && mv_n < ncw && cw_arr[mv_n] == 68 && mv_allow) begin
            mv_timer = mv_timer + 1;
            if (mv_timer == 10) begin
                mv_done <= 1'b1;
                mv_tag <= mv_n % 4;
            end
        end

        // queue pops
        if (cwq_pop) begin
            if (alloc_n <= head_n)
                fail("queue", "pop of an empty queue");
            else if (!cw_is_cancelled[head_n] && !(cw_status_count[head_n] == 1 && cw_pls_total(head_n) == 57))
                fail("queue", "pop of a codeword that is not finished");
            cw_popped[head_n] = 1;
            head_n = head_n + 1;
        end
        if (pl_status_valid) begin
            cw_status_count[dec_list[status_idx]] = cw_status_count[dec_list[status_idx]] + 1;
            status_idx = status_idx + 1;
        end

        // input stand-in: allocation and arrival
        if (alloc_enable && alloc_n < ncw && alloc_n - head_n < 4
            && (mode == 0 || mode == 4 || alloc_n == 0 || cw_arr[alloc_n - 1] == 68 || cw_is_cancelled[alloc_n - 1])) begin
            alloc_n = alloc_n + 1;
            arrive_timer = 0;
        end
        for (n = head_n; n < alloc_n; n = n + 1) begin
            if (mode == 0 || mode == 4) begin
                if (!cw_cancel[n])
                    cw_arr[n] = 68;
            end
        end
        if (mode != 0 && mode != 4) begin
            n = alloc_n - 1;
            if (n >= 0 && cw_arr[n] < 68 && !cw_is_cancelled[n]) begin
                arrive_timer = arrive_timer + 1;
                if (arrive_timer >= 20) begin
                    arrive_timer = 0;
                    cw_arr[n] = cw_arr[n] + 1;
                    if (cw_cancel[n] && cw_arr[n] >= cw_cancel_at[n])
                        cw_is_cancelled[n] = 1;
                end
            end
        end
        if (mode == 0 || mode == 4)
            for (n = head_n; n < alloc_n; n = n + 1)
                if (cw_cancel[n] && !cw_is_cancelled[n]) begin
                    cw_arr[n] = cw_cancel_at[n];
                    cw_is_cancelled[n] = 1;
                end
        cwq_count <= alloc_n - head_n;
        cwq_head <= head_n % 4;
        for (t = 0; t < 4; t = t + 1) begin
            n = live_seq(t);
            if (n >= 0) begin
                cw_base_slot[7*t +: 7] <= cw_base[n];
                cw_arrived[7*t +: 7] <= cw_arr[n];
                cw_complete[t] <= (cw_arr[n] == 68);
                cw_cancelled[t] <= cw_is_cancelled[n];
                cw_first[t] <= cw_first_flag[n];
                cw_settings[61*t +: 61] <= cw_set[n];
            end else begin
                cw_arrived[7*t +: 7] <= 7'd0;
                cw_complete[t] <= 1'b0;
                cw_cancelled[t] <= 1'b0;
            end
        end
    end


    initial begin
        for (k = 0; k < 64; k = k + 1)
            reserved_at[k] = -1;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("ncw=%d", ncw))
            ncw = 6;
        if (!$value$plusargs("mode=%d", mode))
            mode = 0;
        if (!$value$plusargs("fault=%d", fault))
            fault = 0;
        if (!$value$plusargs("fault_at=%d", fault_at))
            fault_at = 3000;
        if (!$value$plusargs("drain=%d", drain_cycles))
            drain_cycles = 114;
        i = $urandom(seed);

        for (i = 0; i < 128; i = i + 1) begin
            bank_seq[i] = -1;
            bank_col[i] = -1;
            bank_ver[i] = -1;
            bank_rot[i] = 0;
            sb_pending[i] = 0;
            sb_last_write[i] = -100;
            rot_entry[i] = 0;
        end
        for (k = 1; k <= 3; k = k + 1)
            w_valid[k] = 0;
        for (n = 0; n < 64; n = n + 1) begin
            cw_cancel[n] = 0;
            cw_cancel_at[n] = 0;
            cw_arr[n] = 0;
            cw_is_cancelled[n] = 0;
            cw_base[n] = $urandom % 85;
            cw_fail_bits[n] = $urandom % 16;
            cw_unconf_bits[n] = $urandom % 16;
            if (fault == 14)
                cw_fail_bits[n] = 5;
            cw_first_flag[n] = (n == 0) || ($urandom % 3 == 0);
            cw_set[n] = {$urandom, $urandom};
            cw_status_count[n] = 0;
            cw_popped[n] = 0;
            cw_delivered[n] = 0;
            cw_edges[n] = 0;
            for (c = 0; c < 69; c = c + 1) begin
                cw_loads[n][c] = 0;
                cw_sps[n][c] = 0;
            end
            for (c = 0; c < 57; c = c + 1)
                cw_pls[n][c] = 0;
        end
        if (mode == 1) begin
            cw_cancel[2] = 1;
            cw_cancel_at[2] = 30;
        end
        dec_count = 0;
        for (n = 0; n < ncw; n = n + 1)
            if (!cw_cancel[n]) begin
                dec_list[dec_count] = n;
                dec_count = dec_count + 1;
            end
        dec_idx = 0;
        exp_iter = 0;
        exp_edge = 0;
        exp_cw = -1;
        last_first_cyc = -100;
        last_last_cyc = -100;
        last_last_deg = 0;
        iter_first_cyc = 0;
        cw_last_cyc = -1;
        figure_count = 0;
        figure_cw = 0;
        for (k = 0; k < 4; k = k + 1)
            figure_iter[k] = 0;
        for (k = 0; k < 69; k = k + 1) begin
            smp_done_cyc[k] = 0;
            sp_read_cyc[k] = 0;
            sp_write_cyc[k] = 0;
            sp_write_seq[k] = -1;
        end

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        if (mode == 0 && fault == 0)
            matrix_check_cases;

        if (mode == 2) begin
            degrees[0] = 12;
            degrees[1] = 64;
            degrees[2] = 30;
            degrees[3] = 13;
            degrees[4] = 20;
            make_matrix(5);
        end else if (mode == 4) begin
            load_matrix;
        end else begin
            for (l = 0; l < 12; l = l + 1)
                degrees[l] = (l % 3 == 0) ? 22 : 21;
            make_matrix(12);
            if (mode == 3)
                order_matrix;
        end
        write_matrix;
        mx_access(1'b0, 8'd7, 32'd0, rd_word);
        if (rd_word != {14'd0, 1'b0, m_lend[7] ? 1'b1 : 1'b0, m_shift[7][7:0], 1'b0, m_col[7][6:0]})
            fail("matrix_port", "matrix read-back differs");
        run_commit;
        if (!matrix_valid || mx_error)
            fail("matrix_check", "valid test matrix refused");
        for (k = 0; k < 69; k = k + 1)
            if (sp_order[7*k +: 7] != m_sp_order[k])
                fail("matrix_check", "second-pass order differs from first use");
        $display("matrix: %0d layers, %0d entries", m_layers, m_edges);

        // run the codewords
        alloc_enable = 1;
        t = 0;
        while (delivered < dec_count && t < 40000 * ncw && !(fault != 0 && errors > 0)) begin
            @(negedge clk);
            t = t + 1;
        end
        repeat (20) @(negedge clk);
        if (delivered < dec_count)
            fail("progress", "not every codeword was delivered");
        for (n = 0; n < ncw; n = n + 1)
            if (!cw_popped[n])
                fail("queue", "codeword never left the queue");
        if (!seq_idle)
            fail("idle", "sequencer not idle after the last codeword");
        if (fault != 0 && fault_fired == 0 && fault != 2 && fault != 3 && fault != 6 && fault != 7 && fault != 14
            && fault != 18 && fault != 19)
            $display("FAULT NOT INJECTED");
        if (figure_count > 0) begin
            $display("FIGURE iteration cycles (mean over %0d codewords): %0d %0d %0d %0d",
                     figure_count, figure_iter[0] / figure_count, figure_iter[1] / figure_count,
                     figure_iter[2] / figure_count, figure_iter[3] / figure_count);
            $display("FIGURE codeword cycles (last completion interval): %0d", figure_cw);
        end
        $display("phase-2 entry list peak occupancy: %0d", fifo_peak);
        $display("phase-2 run gaps at reserved write cycles: %0d", gap_count);
        if (errors == 0)
            $display("PASS %0d codewords delivered", delivered);
        else
            $display("FAIL %0d assertion failures", errors);
        $finish;
    end

    // timing faults: a write command or phase-2 start moved by one cycle
    always @(negedge clk) if (rst_n && fault_armed != 0 && fault_fired == 0) begin
        if (fault == 15 && dut.sp_pipe[12]) begin
            dut.sp_pipe = (dut.sp_pipe & 14'h2FFF) | 14'h2000;
            fault_fired = 1;
        end
        if (fault == 16 && dut.ld_pipe[3]) begin
            dut.ld_pipe = (dut.ld_pipe & 5'h17) | 5'h10;
            fault_fired = 1;
        end
        if (fault == 17 && dut.p2_pend && dut.p2_pend_count == 3'd4) begin
            dut.p2_pend_count = 3'd3;
            fault_fired = 1;
        end
    end

    // forced faults inside the sequencer
    initial begin
        if ($value$plusargs("fault=%d", fault)) begin
            if (!$value$plusargs("fault_at=%d", fault_at))
                fault_at = 3000;
            wait (cyc >= fault_at);
            if (fault == 2)
                force dut.pending = 128'd0;
            if (fault == 3) begin
                force dut.wh0_valid = 1'b0;
                force dut.wh1_valid = 1'b0;
            end
            if (fault == 6)
                force dut.h_p2_fits = 1'b1;
            if (fault == 18)
                force dut.p2_skip = 1'b0;
            if (fault == 19)
                force dut.p2_room = 3'd6;
            if (fault == 7)
                force dut.sp_done = {69{1'b1}};
        end
    end

endmodule
