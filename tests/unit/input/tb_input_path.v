`timescale 1ns/1ps

module tb_input_path;

    localparam MAX_CYCLES = 60000;
    localparam MAX_CODEWORDS = 32;

    reg clk;
    reg rst_n;

    // stimulus
    reg         rx_valid;
    reg         rx_first;
    reg         rx_last;
    reg [95:0]  rx_data;
    reg         enable;
    reg         matrix_valid;
    reg [60:0]  settings;
    reg         consumer;
    reg         mv_allow;

    // consumer side
    reg         ld_req;
    reg [6:0]   ld_req_col;
    reg [6:0]   ld_req_slot;
    reg [1:0]   ld_req_tag;
    reg         ld_take;
    reg         cwq_pop;
    reg         mv_ack;
    reg [6:0]   bt_col;

    wire [2:0]    cwq_count;
    wire [1:0]    cwq_head;
    wire [27:0]   cw_base_slot;
    wire [27:0]   cw_arrived;
    wire [3:0]    cw_complete;
    wire [3:0]    cw_cancelled;
    wire [3:0]    cw_first;
    wire [7:0]    cw_hist;
    wire [243:0]  cw_settings;
    wire          bb_wr_req;
    wire [1:0]    bb_wr_macro;
    wire [7:0]    bb_wr_addr;
    wire [255:0]  bb_wr_data;
    wire          cw_lost;
    wire          overrun;
    wire          truncated;
    wire          input_idle;
    wire          slot_loaded;
    wire [6:0]    slot_loaded_idx;
    wire [1:0]    slot_loaded_tag;
    wire          slot_moved;
    wire [6:0]    slot_moved_idx;
    wire [1:0]    slot_moved_tag;
    wire [3:0]    bb_ld_need;
    wire [7:0]    bb_ld_addr;
    wire [3:0]    bb_mv_need;
    wire [7:0]    bb_mv_addr;
    wire [3:0]    bb_ld_grant;
    wire [3:0]    bb_mv_grant;
    wire [3:0]    bb_ld_rvalid;
    wire [3:0]    bb_mv_rvalid;
    wire [1023:0] bb_rd_data;
    wire          ld_ready;
    wire          ld_full;
    wire [1535:0] ld_data;
    wire          mv_done;
    wire [1:0]    mv_tag;
    wire          smp_valid;
    wire [7:0]    smp_addr;
    wire [127:0]  smp_data0;
    wire [127:0]  smp_data1;
    wire [127:0]  smp_data2;
    wire [127:0]  smp_data3;
    wire [1:0]    bt_dec;

    // model data
    reg [163:0]  stim [0:MAX_CYCLES-1];
    reg [67:0]   info [0:MAX_CODEWORDS-1];
    reg [255:0]  bb_exp [0:MAX_CODEWORDS*816-1];
    reg [1535:0] ld_exp [0:MAX_CODEWORDS*69-1];
    reg [511:0]  smp_exp [0:MAX_CODEWORDS*242-1];
    reg [139:0]  bt_exp [0:MAX_CODEWORDS-1];
    reg [15:0]   summary [0:7];
    reg [511:0]  smp_image [0:255];
    reg [1023:0] vectors;

    integer cycles;
    integer codewords;
    integer errors;
    integer lost_count;
    integer overrun_count;
    integer truncated_count;
    integer verified;
    integer n;
    integer q;
    integer a;
    integer m;
    integer tag_q [0:3];
    reg [3:0] tag_loaded;
    reg [3:0] tag_moved;
    reg [3:0] tag_acked;
    reg [6:0] seen_arrived [0:3];
    reg [MAX_CODEWORDS-1:0] verified_flag;
    reg trace;

    ldpc_input u_input (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_enable     (1'b0),
        .rx_valid        (rx_valid),
        .rx_first        (rx_first),
        .rx_last         (rx_last),
        .rx_data         (rx_data),
        .enable          (enable),
        .matrix_valid    (matrix_valid),
        .set_tap1        (settings[5:0]),
        .set_tap2        (settings[11:6]),
        .set_scale       (settings[17:12]),
        .set_offset      (settings[20:18]),
        .set_table       (settings[60:21]),
        .slot_loaded     (slot_loaded),
        .slot_loaded_idx (slot_loaded_idx),
        .slot_loaded_tag (slot_loaded_tag),
        .slot_moved      (slot_moved),
        .slot_moved_idx  (slot_moved_idx),
        .slot_moved_tag  (slot_moved_tag),
        .cwq_pop         (cwq_pop),
        .cwq_count       (cwq_count),
        .cwq_head        (cwq_head),
        .cw_base_slot    (cw_base_slot),
        .cw_arrived      (cw_arrived),
        .cw_complete     (cw_complete),
        .cw_cancelled    (cw_cancelled),
        .cw_first        (cw_first),
        .cw_hist         (cw_hist),
        .cw_settings     (cw_settings),
        .bb_wr_req       (bb_wr_req),
        .bb_wr_macro     (bb_wr_macro),
        .bb_wr_addr      (bb_wr_addr),
        .bb_wr_data      (bb_wr_data),
        .cw_lost         (cw_lost),
        .overrun         (overrun),
        .truncated       (truncated),
        .input_idle      (input_idle)
    );

    ldpc_burst_buffer u_bb (
        .clk          (clk),
        .rst_n        (rst_n),
        .bb_wr_req    (bb_wr_req),
        .bb_wr_macro  (bb_wr_macro),
        .bb_wr_addr   (bb_wr_addr),
        .bb_wr_data   (bb_wr_data),
        .bb_ld_need   (bb_ld_need),
        .bb_ld_addr   (bb_ld_addr),
        .bb_mv_need   (bb_mv_need),
        .bb_mv_addr   (bb_mv_addr),
        .bb_ld_grant  (bb_ld_grant),
        .bb_mv_grant  (bb_mv_grant),
        .bb_ld_rvalid (bb_ld_rvalid),
        .bb_mv_rvalid (bb_mv_rvalid),
        .bb_rd_data   (bb_rd_data)
    );

    ldpc_loader u_loader (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_enable     (1'b0),
        .ld_req          (ld_req),
        .ld_req_col      (ld_req_col),
        .ld_req_slot     (ld_req_slot),
        .ld_req_tag      (ld_req_tag),
        .ld_ready        (ld_ready),
        .ld_full         (ld_full),
        .ld_take         (ld_take),
        .ld_data         (ld_data),
        .bb_ld_need      (bb_ld_need),
        .bb_ld_addr      (bb_ld_addr),
        .bb_ld_grant     (bb_ld_grant),
        .bb_ld_rvalid    (bb_ld_rvalid),
        .bb_rd_data      (bb_rd_data),
        .slot_loaded     (slot_loaded),
        .slot_loaded_idx (slot_loaded_idx),
        .slot_loaded_tag (slot_loaded_tag)
    );

    ldpc_sample_mover u_mover (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_enable    (1'b0),
        .mv_allow       (mv_allow),
        .cw_base_slot   (cw_base_slot),
        .cw_arrived     (cw_arrived),
        .cw_cancelled   (cw_cancelled),
        .cw_hist        (cw_hist),
        .cwq_head       (cwq_head),
        .cwq_count      (cwq_count),
        .mv_done        (mv_done),
        .mv_tag         (mv_tag),
        .mv_ack         (mv_ack),
        .smp_valid      (smp_valid),
        .smp_addr       (smp_addr),
        .smp_data0      (smp_data0),
        .smp_data1      (smp_data1),
        .smp_data2      (smp_data2),
        .smp_data3      (smp_data3),
        .slot_moved     (slot_moved),
        .slot_moved_idx (slot_moved_idx),
        .slot_moved_tag (slot_moved_tag),
        .bt_col         (bt_col),
        .bt_dec         (bt_dec),
        .bb_mv_need     (bb_mv_need),
        .bb_mv_addr     (bb_mv_addr),
        .bb_mv_grant    (bb_mv_grant),
        .bb_mv_rvalid   (bb_mv_rvalid),
        .bb_rd_data     (bb_rd_data)
    );

    always #0.5 clk = !clk;

    function live;
        input [1:0] tag;
        reg [1:0] offset;
        begin
            offset = tag - cwq_head;
            live = {1'b0, offset} < cwq_count;
        end
    endfunction

    function [6:0] slot_of;
        input [1:0] tag;
        input [6:0] column;
        integer sum;
        begin
            sum = cw_base_slot[7*tag +: 7] + column - 1;
            slot_of = sum % 85;
        end
    endfunction

    task fail;
        input [8*64-1:0] what;
        begin
            if (errors < 20) begin
                $display("FAIL path: %0s at cycle %0d", what, n);
            end
            errors = errors + 1;
        end
    endtask

    // descriptor allocation: find the codeword by its settings
    integer t;
    integer found;

    always @(posedge clk) begin
        if (rst_n && u_input.start_alloc) begin
            found = -1;
            for (q = 0; q < codewords; q = q + 1) begin
                if (info[q][60:0] == u_input.pending_settings) begin
                    found = q;
                end
            end
            if (found < 0) begin
                fail("allocation of an unknown codeword");
            end
            tag_q[u_input.alloc_tag] = found;
            tag_loaded[u_input.alloc_tag] <= 1'b0;
            tag_moved[u_input.alloc_tag] <= 1'b0;
            tag_acked[u_input.alloc_tag] <= 1'b0;
            seen_arrived[u_input.alloc_tag] <= 7'd0;
        end
    end

    // burst-buffer contents at each column arrival
    reg [255:0] word;
    integer column;
    integer slot;
    integer w;

    always @(posedge clk) begin
        if (rst_n) begin
            for (t = 0; t < 4; t = t + 1) begin
                if (!(u_input.start_alloc && (u_input.alloc_tag == t)) && live(t) && !cw_cancelled[t]
                    && (cw_arrived[7*t +: 7] != seen_arrived[t])) begin
                    column = cw_arrived[7*t +: 7];
                    seen_arrived[t] <= column;
                    if (column != seen_arrived[t] + 1) begin
                        fail("arrived count skipped");
                    end
                    slot = slot_of(t, column);
                    for (m = 0; m < 4; m = m + 1) begin
                        for (w = 0; w < 3; w = w + 1) begin
                            case (m)
                                0: word = u_bb.g_macro[0].u_ram.u_macro.mem[3*slot+w];
                                1: word = u_bb.g_macro[1].u_ram.u_macro.mem[3*slot+w];
                                2: word = u_bb.g_macro[2].u_ram.u_macro.mem[3*slot+w];
                                default: word = u_bb.g_macro[3].u_ram.u_macro.mem[3*slot+w];
                            endcase
                            if (!((column == 68) && (m >= 2))
                                && (word !== bb_exp[tag_q[t]*816 + (column-1)*12 + m*3 + w])) begin
                                fail("burst-buffer word differs from the model");
                                if (errors < 5) begin
                                    $display("  codeword %0d column %0d macro %0d word %0d slot %0d", tag_q[t], column, m, w, slot);
                                end
                            end
                        end
                    end
                end
            end
        end
    end

    // consumer model: with decode_cycles = 0 every load and move goes ahead as soon as it can, otherwise
    // codewords decode one at a time for decode_cycles each, as the sequencer would
    integer decode_cycles;
    integer second_pass_end;
    integer decode_start;
    reg     decoding;
    reg [1:0] decode_tag;

    // loader driver: requests in order, takes on their own, at least 4 cycles apart
    reg [1:0] load_tag;
    reg [6:0] load_column;
    reg [2:0] load_ahead;
    reg [1:0] head_seen;
    reg [1:0] pend_tag [0:7];
    reg [6:0] pend_column [0:7];
    reg [2:0] pend_write;
    reg [2:0] pend_read;
    reg [2:0] take_gap;
    reg [2:0] hold;
    reg [1535:0] held;
    integer take_seed;
    integer second_buffer;
    integer take_draw;

    wire       popped = cwq_head != head_seen;
    wire [2:0] load_ahead_now = load_ahead - popped;
    wire       load_live = load_ahead_now < cwq_count;
    wire       load_gate = (decode_cycles == 0) || !decoding
                           || ((load_tag == decode_tag + 2'd1) && ((load_column < 7'd59) || (n - decode_start >= decode_cycles - 200)));
    wire [2:0] pend_count = pend_write - pend_read;

    always @(posedge clk) begin
        if (!rst_n) begin
            ld_req <= 1'b0;
            ld_take <= 1'b0;
            load_tag <= 2'd0;
            load_column <= 7'd0;
            load_ahead <= 3'd0;
            head_seen <= 2'd0;
            ld_req_col <= 7'd0;
            ld_req_slot <= 7'd0;
            ld_req_tag <= 2'd0;
            pend_write <= 3'd0;
            pend_read <= 3'd0;
            take_gap <= 3'd0;
            hold <= 3'd0;
        end else begin
            ld_req <= 1'b0;
            ld_take <= 1'b0;
            head_seen <= cwq_head;
            load_ahead <= load_ahead_now;

            // requests
            if (consumer && load_live && !ld_req && load_gate) begin
                if (cw_cancelled[load_tag]) begin
                    load_tag <= load_tag + 2'd1;
                    load_ahead <= load_ahead_now + 3'd1;
                    load_column <= 7'd0;
                end else if (load_column == 7'd69) begin
                    load_tag <= load_tag + 2'd1;
                    load_ahead <= load_ahead_now + 3'd1;
                    load_column <= 7'd0;
                end else if (((load_column == 7'd0) || (cw_arrived[7*load_tag +: 7] >= load_column)) && ld_ready) begin
                    ld_req <= 1'b1;
                    ld_req_col <= load_column;
                    ld_req_slot <= (load_column == 7'd0) ? 7'd0 : slot_of(load_tag, load_column);
                    ld_req_tag <= load_tag;
                    pend_tag[pend_write] <= load_tag;
                    pend_column[pend_write] <= load_column;
                    pend_write <= pend_write + 3'd1;
                    load_column <= load_column + 7'd1;
                end
            end
            if (ld_req && ld_full) begin
                second_buffer = second_buffer + 1;
            end
            if (ld_req && (pend_count > 3'd2)) begin
                fail("loader took a request beyond its two buffers");
            end

            // the output buffer must hold through the fifth cycle after ld_take
            if (hold != 3'd0) begin
                if (ld_data !== held) begin
                    fail("load buffer changed before the crossbar took it");
                end
                if (ld_full && (hold != 3'd6)) begin
                    fail("ld_full while the taken column is held");
                end
                hold <= hold - 3'd1;
            end

            // takes, with a random extra delay
            take_draw = $random(take_seed);
            if (take_gap != 3'd0) begin
                take_gap <= take_gap - 3'd1;
            end else if (ld_full && !ld_take && (take_draw[1:0] != 2'd0)) begin
                if (pend_count == 3'd0) begin
                    fail("load buffer full without a request");
                end else begin
                    if (!cw_cancelled[pend_tag[pend_read]] && (ld_data !== ld_exp[tag_q[pend_tag[pend_read]]*69 + pend_column[pend_read]])) begin
                        fail("load buffer differs from the model");
                        if (errors < 5) begin
                            $display("  codeword %0d column %0d", tag_q[pend_tag[pend_read]], pend_column[pend_read]);
                        end
                    end
                    if (pend_column[pend_read] == 7'd68) begin
                        tag_loaded[pend_tag[pend_read]] <= 1'b1;
                    end
                    pend_read <= pend_read + 3'd1;
                end
                ld_take <= 1'b1;
                held <= ld_data;
                hold <= 3'd6;
                take_gap <= 3'd3;
            end
        end
    end

    // decode model
    always @(posedge clk) begin
        if (!rst_n) begin
            decoding <= 1'b0;
            decode_tag <= 2'd0;
            mv_allow <= 1'b1;
        end else begin
            if (decode_cycles == 0) begin
                mv_allow <= consumer;
            end else if (mv_ack) begin
                mv_allow <= 1'b1;
            end else if (u_mover.start) begin
                mv_allow <= 1'b0;
            end
            if ((decode_cycles != 0) && !decoding && (cwq_count != 3'd0) && !cw_cancelled[cwq_head] && tag_loaded[cwq_head]) begin
                decoding <= 1'b1;
                decode_tag <= cwq_head;
                decode_start = n;
                if (trace) begin
                    $display("trace %0d: decode of codeword %0d starts", n, tag_q[cwq_head]);
                end
            end
            if (cwq_pop && decoding && (decode_tag == cwq_head)) begin
                decoding <= 1'b0;
            end
        end
    end

    // sample-memory image and mover check
    integer bt_index;
    reg     checking;
    integer move_start;

    always @(posedge clk) begin
        if (u_mover.start) begin
            move_start = n;
        end
        if (trace && mv_done && !checking && !mv_ack) begin
            $display("trace %0d: moved codeword %0d in %0d cycles", n, tag_q[mv_tag], n - move_start);
        end
    end

    always @(posedge clk) begin
        if (smp_valid) begin
            smp_image[smp_addr] <= {smp_data3, smp_data2, smp_data1, smp_data0};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            mv_ack <= 1'b0;
            checking <= 1'b0;
            bt_col <= 7'd0;
            bt_index <= 0;
        end else begin
            mv_ack <= 1'b0;
            // the second pass ends second_pass_end cycles after the decode starts
            if (mv_done && !mv_ack && tag_moved[mv_tag]
                && ((decode_cycles == 0) || (decoding && (decode_tag == mv_tag) && (n - decode_start >= second_pass_end)))) begin
                mv_ack <= 1'b1;
                tag_moved[mv_tag] <= 1'b0;
                tag_acked[mv_tag] <= 1'b1;
            end
            if (mv_done && !mv_ack && !checking && !tag_moved[mv_tag]) begin
                checking <= 1'b1;
                bt_col <= 7'd0;
                bt_index <= 0;
            end else if (checking) begin
                q = tag_q[mv_tag];
                if (bt_dec !== ((bt_col <= 7'd68) ? bt_exp[q][2*bt_col +: 2] : 2'b00)) begin
                    fail("boundary table differs from the model");
                    if (errors < 5) begin
                        $display("  codeword %0d column %0d got %b", q, bt_col, bt_dec);
                    end
                end
                if (bt_index == 69) begin
                    for (a = 0; a < 242; a = a + 1) begin
                        if (smp_image[a] !== smp_exp[q*242 + a]) begin
                            fail("sample-memory word differs from the model");
                            if (errors < 5) begin
                                $display("  codeword %0d word %0d", q, a);
                            end
                        end
                    end
                    tag_moved[mv_tag] <= 1'b1;
                    checking <= 1'b0;
                end else begin
                    bt_index <= bt_index + 1;
                    bt_col <= (bt_index == 68) ? 7'd100 : bt_col + 7'd1;
                end
            end
        end
    end

    // retire descriptors
    always @(posedge clk) begin
        if (!rst_n) begin
            cwq_pop <= 1'b0;
        end else begin
            cwq_pop <= 1'b0;
            if (consumer && !cwq_pop && (cwq_count != 3'd0)) begin
                q = tag_q[cwq_head];
                if (trace) begin
                    $display("trace %0d: head %0d cancelled %b loaded %b moved %b load_tag %0d", n, cwq_head, cw_cancelled, tag_loaded, tag_moved, load_tag);
                end
                if (cw_cancelled[cwq_head] && (load_tag != cwq_head) && (pend_count == 3'd0)) begin
                    if (info[q][65:64] != 2'd1) begin
                        fail("codeword cancelled that the model accepts");
                        $display("  codeword %0d", q);
                    end
                    cwq_pop <= 1'b1;
                end else if (!cw_cancelled[cwq_head] && tag_loaded[cwq_head] && tag_acked[cwq_head]
                             && ((decode_cycles == 0) || (decoding && (decode_tag == cwq_head) && (n - decode_start >= decode_cycles)))) begin
                    if (info[q][65:64] != 2'd0) begin
                        fail("codeword decoded that the model does not accept");
                    end
                    if ((cw_settings[61*cwq_head +: 61] !== info[q][60:0]) || (cw_hist[2*cwq_head +: 2] !== info[q][62:61])
                        || (cw_first[cwq_head] !== info[q][63]) || !cw_complete[cwq_head]) begin
                        fail("descriptor fields differ from the model");
                        $display("  codeword %0d hist %b first %b", q, cw_hist[2*cwq_head +: 2], cw_first[cwq_head]);
                    end
                    if (trace) begin
                        $display("trace %0d: retire tag %0d codeword %0d", n, cwq_head, q);
                    end
                    verified_flag[q] = 1'b1;
                    verified = verified + 1;
                    tag_loaded[cwq_head] <= 1'b0;
                    tag_acked[cwq_head] <= 1'b0;
                    cwq_pop <= 1'b1;
                end
            end
        end
    end

    // burst-buffer slots in use
    integer busy_now;
    integer busy_peak;

    always @(posedge clk) begin
        busy_now = 0;
        for (t = 0; t < 85; t = t + 1) begin
            busy_now = busy_now + u_input.slot_busy[t];
        end
        if (busy_now > busy_peak) begin
            busy_peak = busy_now;
        end
    end

    // event pulses

    always @(posedge clk) begin
        if (rst_n && trace && (cw_lost || overrun || truncated || cwq_pop || u_input.start_alloc)) begin
            $display("trace %0d: lost %b overrun %b truncated %b pop %b alloc %b count %0d head %0d cancelled %b consumer %b",
                     n, cw_lost, overrun, truncated, cwq_pop, u_input.start_alloc, cwq_count, cwq_head, cw_cancelled, consumer);
            $display("      mover tag %0d state %0d position %0d, loader tag %0d column %0d, arrived %h, mv_done %b",
                     mv_tag, u_mover.state, u_mover.position, load_tag, load_column, cw_arrived, mv_done);
        end
        if (rst_n) begin
            lost_count = lost_count + cw_lost;
            overrun_count = overrun_count + overrun;
            truncated_count = truncated_count + truncated;
        end
    end

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $display("FAIL path: no +vectors= directory");
            $finish;
        end
        trace = $test$plusargs("trace");
        $readmemh({vectors, "/path_summary.hex"}, summary);
        codewords = summary[0];
        if (summary[6] != 0) begin
            $display("path: timed consumer, decode %0d cycles, second pass ends after %0d", summary[6], summary[7]);
        end
        cycles = summary[5];
        $readmemh({vectors, "/path_stim.hex"}, stim, 0, cycles - 1);
        $readmemh({vectors, "/path_info.hex"}, info, 0, codewords - 1);
        $readmemh({vectors, "/path_bb.hex"}, bb_exp, 0, codewords*816 - 1);
        $readmemh({vectors, "/path_ld.hex"}, ld_exp, 0, codewords*69 - 1);
        $readmemh({vectors, "/path_smp.hex"}, smp_exp, 0, codewords*242 - 1);
        $readmemh({vectors, "/path_bt.hex"}, bt_exp, 0, codewords - 1);
        decode_cycles = summary[6];
        second_pass_end = summary[7];

        clk = 0;
        rst_n = 0;
        rx_valid = 0;
        rx_first = 0;
        rx_last = 0;
        rx_data = 0;
        enable = 0;
        matrix_valid = 0;
        settings = 0;
        consumer = 1;
        take_seed = 7;
        second_buffer = 0;
        busy_peak = 0;
        errors = 0;
        lost_count = 0;
        overrun_count = 0;
        truncated_count = 0;
        verified = 0;
        verified_flag = 0;
        n = 0;
        for (t = 0; t < 4; t = t + 1) begin
            tag_q[t] = 0;
        end
        repeat (5) @(posedge clk);
        #0.1 rst_n = 1;

        for (n = 0; n < cycles; n = n + 1) begin
            @(posedge clk);
            #0.1;
            rx_valid = stim[n][0];
            rx_first = stim[n][1];
            rx_last = stim[n][2];
            rx_data = stim[n][162:67];
            consumer = stim[n][5];
            if (n > 0) begin
                enable = stim[n-1][3];
                matrix_valid = stim[n-1][4];
                settings = stim[n-1][66:6];
            end
        end
        @(posedge clk);
        #0.1 rx_valid = 0;
        repeat (200) @(posedge clk);

        if (lost_count != summary[1]) fail("CW_LOST pulse count");
        if (overrun_count != summary[2]) fail("overrun pulse count");
        if (truncated_count != summary[3]) fail("truncated pulse count");
        if (verified != summary[4]) fail("number of decoded codewords");
        for (q = 0; q < codewords; q = q + 1) begin
            if ((info[q][65:64] == 2'd0) && !verified_flag[q]) begin
                fail("accepted codeword never completed");
                $display("  codeword %0d", q);
            end
        end
        if (cwq_count != 3'd0) fail("descriptor queue not empty at the end");
        if (second_buffer == 0) fail("no load request found the output buffer full");
        if (!input_idle) fail("input not idle at the end");
        $display("path: lost %0d overrun %0d truncated %0d decoded %0d (model %0d %0d %0d %0d), %0d loads into the second buffer, at most %0d slots in use",
                 lost_count, overrun_count, truncated_count, verified, summary[1], summary[2], summary[3], summary[4], second_buffer, busy_peak);
        if (errors == 0) begin
            $display("PASS path: %0d cycles, %0d codewords", cycles, codewords);
        end else begin
            $display("FAIL path: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL path: watchdog");
        $finish;
    end

endmodule
