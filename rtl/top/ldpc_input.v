module ldpc_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,
    input  wire         rx_valid,
    input  wire         rx_first,
    input  wire         rx_last,
    input  wire [95:0]  rx_data,
    input  wire         enable,
    input  wire         matrix_valid,
    input  wire [5:0]   set_tap1,
    input  wire [5:0]   set_tap2,
    input  wire [5:0]   set_scale,
    input  wire [2:0]   set_offset,
    input  wire [39:0]  set_table,
    input  wire         slot_loaded,
    input  wire [6:0]   slot_loaded_idx,
    input  wire [1:0]   slot_loaded_tag,
    input  wire         slot_moved,
    input  wire [6:0]   slot_moved_idx,
    input  wire [1:0]   slot_moved_tag,
    input  wire         cwq_pop,
    output wire [2:0]   cwq_count,
    output wire [1:0]   cwq_head,
    output wire [27:0]  cw_base_slot,
    output wire [27:0]  cw_arrived,
    output wire [3:0]   cw_complete,
    output wire [3:0]   cw_cancelled,
    output wire [3:0]   cw_first,
    output wire [7:0]   cw_hist,
    output wire [243:0] cw_settings,
    output wire         bb_wr_req,
    output wire [1:0]   bb_wr_macro,
    output wire [7:0]   bb_wr_addr,
    output wire [255:0] bb_wr_data,
    output wire         cw_lost,
    output reg          overrun,
    output reg          truncated,
    output wire         input_idle
);

    localparam SLOTS = 85;

    genvar s;
    genvar t;
    genvar j;
    genvar w;
    genvar q;

    // pin registers
    reg        rx_valid_q;
    reg        rx_first_q;
    reg        rx_last_q;
    reg [95:0] rx_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            rx_valid_q <= 1'b0;
            rx_first_q <= 1'b0;
            rx_last_q <= 1'b0;
        end else begin
            rx_valid_q <= rx_valid;
            rx_first_q <= rx_first;
            rx_last_q <= rx_last;
        end
    end

    always @(posedge clk) begin
        rx_data_q <= rx_data;
    end

    // framing state
    reg       in_burst;
    reg       in_cw;
    reg [6:0] column;
    reg [3:0] cycle;
    reg       last_cycle;
    reg       dropping;
    reg       cur_accept;
    reg [1:0] cur_tag;
    reg [6:0] cur_base;
    reg [6:0] cur_slot;
    reg [6:0] write_slot;
    reg [1:0] head;
    reg [2:0] count;
    reg [2:0] lost_owed;
    reg [3:0] quiet;

    // descriptors
    reg [6:0]  desc_base      [0:3];
    reg [6:0]  desc_arrived   [0:3];
    reg [3:0]  desc_cancelled;
    reg [3:0]  desc_first;
    reg [1:0]  desc_hist      [0:3];
    reg [60:0] desc_settings  [0:3];

    // slot table
    reg [SLOTS-1:0] slot_busy;
    reg [SLOTS-1:0] slot_loaded_flag;
    reg [SLOTS-1:0] slot_moved_flag;
    reg [1:0]       slot_owner [0:SLOTS-1];
    reg             pend_alloc;
    reg [6:0]       pend_slot;
    reg [1:0]       pend_owner;
    reg             pend_cancel;
    reg             pend_cancel_d;
    reg             write_free;
    reg [1:0]       pend_tag;

    wire       take;
    wire       restart;
    wire       start;
    wire       cut_first;
    wire [6:0] column_now;
    wire [3:0] cycle_now;
    wire       column_end;
    wire       codeword_end;
    wire       eligible;
    wire       dropping_now;
    wire       queue_full;
    wire       base_free;
    wire [1:0] alloc_tag;
    wire [6:0] start_slot;
    wire       start_slot_free;
    wire       start_try;
    wire       start_cut;
    wire       start_overrun;
    wire       start_alloc;
    wire       start_dropped;
    wire       cont;
    wire       column_overrun;
    wire       cut_last;
    wire       cancel_cur;
    wire       column_alloc;
    wire       alloc_valid;
    wire [6:0] alloc_slot;
    wire [1:0] alloc_owner;
    wire       start_open;
    wire [6:0] this_slot;
    wire [6:0] pend_inc;
    wire [6:0] data_slot_now;
    wire [1:0] data_tag_now;
    wire       write_enable;
    wire       lost_cut;
    wire       lost_refused;
    wire [2:0] lost_less;
    wire [2:0] lost_more;
    wire [2:0] lost_next;

    assign take = rx_valid_q && (rx_first_q || in_burst);
    assign restart = rx_valid_q && rx_first_q;
    assign cut_first = restart && in_cw;
    assign start = take && (restart || !in_cw);
    assign column_now = start ? 7'd1 : column;
    assign cycle_now = start ? 4'd0 : cycle;
    assign codeword_end = last_cycle && !start;
    assign column_end = (cycle_now == 4'd15) || codeword_end;
    assign eligible = enable && matrix_valid;
    assign dropping_now = dropping && !restart;

    // the slot table and the write pointer take allocations and cancels a cycle late, and the slot at
    // the pointer is looked up a cycle ahead, so for two cycles after a cancel the free base slot is used
    assign base_free = (cut_first && cur_accept) || pend_cancel || pend_cancel_d;

    // codeword start
    // count never exceeds 4, so its top bit alone marks a full queue
    assign queue_full = count[2] && !cwq_pop;
    assign alloc_tag = head + count[1:0];
    assign start_slot = base_free ? cur_base : write_slot;
    assign start_slot_free = base_free || write_free;
    assign start_try = start && eligible && !dropping_now;
    assign start_cut = start_try && rx_last_q;
    assign start_overrun = start_try && !rx_last_q && (queue_full || !start_slot_free);
    assign start_alloc = start_try && !rx_last_q && !queue_full && start_slot_free;
    assign start_dropped = start && eligible && dropping_now;

    // accepted codeword continues
    assign cont = take && !start && cur_accept;
    assign column_overrun = cont && (cycle_now == 4'd0) && !write_free;
    assign cut_last = cont && rx_last_q && !codeword_end && !column_overrun;
    assign column_alloc = cont && (cycle_now == 4'd0) && !column_overrun && !cut_last;
    assign cancel_cur = (cut_first && cur_accept) || column_overrun || cut_last;

    assign alloc_valid = start_alloc || column_alloc;
    assign alloc_slot = start_alloc ? start_slot : write_slot;
    assign alloc_owner = start_alloc ? alloc_tag : cur_tag;
    assign write_enable = start_alloc || (cont && !column_overrun && !cut_last);

    // registers that do not wait for the slot lookup are written on every start, allocated or not
    assign start_open = start_try && !queue_full;
    assign this_slot = start ? start_slot : write_slot;
    assign pend_inc = (pend_slot == SLOTS - 1) ? 7'd0 : pend_slot + 7'd1;
    assign data_slot_now = (cycle_now == 4'd0) ? this_slot : cur_slot;
    assign data_tag_now = start ? alloc_tag : cur_tag;

    // two losses can meet in one cycle (a cut codeword and a refused start)
    // one loss leaves a cycle, the rest wait in lost_owed; the late event flags only select the result
    assign lost_cut = cancel_cur;
    assign lost_refused = start_cut || start_overrun || start_dropped;
    assign lost_less = (lost_owed == 3'd0) ? 3'd0 : lost_owed - 3'd1;
    assign lost_more = lost_owed + 3'd1;
    assign lost_next = (lost_cut && lost_refused) ? lost_more : (lost_cut || lost_refused) ? lost_owed : lost_less;
    assign cw_lost = (lost_owed != 3'd0) || lost_cut || lost_refused;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_burst <= 1'b0;
            in_cw <= 1'b0;
            column <= 7'd1;
            cycle <= 4'd0;
            last_cycle <= 1'b0;
            dropping <= 1'b0;
            cur_accept <= 1'b0;
            cur_tag <= 2'd0;
            cur_base <= 7'd0;
            cur_slot <= 7'd0;
            write_slot <= 7'd0;
            head <= 2'd0;
            count <= 3'd0;
            lost_owed <= 3'd0;
            overrun <= 1'b0;
            truncated <= 1'b0;
        end else begin
            if (take) begin
                in_burst <= !rx_last_q;
                if (codeword_end || rx_last_q) begin
                    in_cw <= 1'b0;
                    column <= 7'd1;
                    cycle <= 4'd0;
                    last_cycle <= 1'b0;
                end else begin
                    in_cw <= 1'b1;
                    if (cycle_now == 4'd15) begin
                        column <= column_now + 7'd1;
                        cycle <= 4'd0;
                        last_cycle <= 1'b0;
                    end else begin
                        column <= column_now;
                        cycle <= cycle_now + 4'd1;
                        last_cycle <= (column_now == 7'd68) && (cycle_now == 4'd6);
                    end
                end
            end

            if (start_overrun || column_overrun) begin
                dropping <= 1'b1;
            end else if (restart) begin
                dropping <= 1'b0;
            end

            if (start_alloc) begin
                cur_accept <= 1'b1;
            end else if (cancel_cur || (cont && codeword_end)) begin
                cur_accept <= 1'b0;
            end

            if (start_open) begin
                cur_tag <= alloc_tag;
                cur_base <= start_slot;
            end

            if (take && (cycle_now == 4'd0)) begin
                cur_slot <= this_slot;
            end

            if (pend_alloc) begin
                write_slot <= pend_inc;
            end else if (pend_cancel) begin
                write_slot <= cur_base;
            end

            head <= head + {1'b0, cwq_pop};
            count <= count + {2'b00, start_alloc} - {2'b00, cwq_pop};

            lost_owed <= lost_next;

            overrun <= start_overrun || column_overrun;
            truncated <= start_cut || (cut_first && cur_accept) || cut_last;
        end
    end

    // settings of the codeword being received, and its four equalizer feedback values
    reg [60:0] cur_settings;
    reg [31:0] cur_feedback;
    reg        open_q;
    reg [1:0]  open_tag;

    wire [60:0]       pending_settings;
    wire signed [7:0] tap1_wide;
    wire signed [7:0] tap2_wide;
    wire [31:0]       pending_feedback;

    assign pending_settings = {set_table, set_offset, set_scale, set_tap2, set_tap1};
    assign tap1_wide = {{2{set_tap1[5]}}, set_tap1};
    assign tap2_wide = {{2{set_tap2[5]}}, set_tap2};
    assign pending_feedback[7:0] = tap1_wide + tap2_wide;
    assign pending_feedback[15:8] = tap1_wide - tap2_wide;
    assign pending_feedback[23:16] = tap2_wide - tap1_wide;
    assign pending_feedback[31:24] = -tap1_wide - tap2_wide;

    always @(posedge clk) begin
        if (start) begin
            cur_settings <= pending_settings;
            cur_feedback <= pending_feedback;
        end
    end

    // the descriptor takes its settings from cur_settings a cycle after the start, to keep the
    // start decision off the 244 enables
    always @(posedge clk) begin
        if (!rst_n) begin
            open_q <= 1'b0;
        end else begin
            open_q <= start_open;
        end
    end

    always @(posedge clk) begin
        open_tag <= alloc_tag;
    end

    // equalizer feed
    reg        feed_valid;
    reg        feed_restart;
    reg [95:0] feed_data;
    reg [15:0] feed_info;

    always @(posedge clk) begin
        if (!rst_n) begin
            feed_valid <= 1'b0;
        end else begin
            feed_valid <= take;
        end
    end

    always @(posedge clk) begin
        feed_restart <= restart;
        feed_data <= rx_data_q;
        feed_info <= {column_end, start_alloc, cycle_now, data_slot_now, data_tag_now, write_enable};
    end

    wire        dfe_valid;
    wire [95:0] dfe_sample;
    wire [95:0] dfe_llr;
    wire [1:0]  dfe_hist;
    wire [15:0] dfe_info;

    ldpc_dfe #(
        .INFO_WIDTH  (16)
    ) u_dfe (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (feed_valid),
        .in_restart  (feed_restart),
        .in_sample   (feed_data),
        .in_feedback (cur_feedback),
        .in_scale    (cur_settings[17:12]),
        .in_info     (feed_info),
        .out_valid   (dfe_valid),
        .out_sample  (dfe_sample),
        .out_llr     (dfe_llr),
        .out_hist    (dfe_hist),
        .out_info    (dfe_info)
    );

    wire       data_valid;
    wire [1:0] data_tag;
    wire [6:0] data_slot;
    wire [3:0] data_cycle;
    wire       data_first;
    wire       data_column_end;

    assign data_valid = dfe_valid && dfe_info[0];
    assign data_tag = dfe_info[2:1];
    assign data_slot = dfe_info[9:3];
    assign data_cycle = dfe_info[13:10];
    assign data_first = dfe_info[14];
    assign data_column_end = dfe_info[15];

    // collect register, word w holds record bits [4w+3:4w], 16 rows a chunk
    reg [767:0] collect;

    wire [191:0] chunk_data;
    wire [3:0]   chunk_clk;

    generate
        for (w = 0; w < 3; w = w + 1) begin : g_chunk_word
            for (j = 0; j < 16; j = j + 1) begin : g_row
                wire [11:0] record;

                assign record = {dfe_sample[6*j+5:6*j], dfe_llr[6*j+5:6*j]};
                assign chunk_data[64*w+4*j+3:64*w+4*j] = record[4*w+3:4*w];
            end
        end

        for (j = 0; j < 4; j = j + 1) begin : g_collect
            ldpc_clock_gate u_collect_gate (
                .clk         (clk),
                .enable      (data_valid && (data_cycle[1:0] == j)),
                .scan_enable (scan_enable),
                .gclk        (chunk_clk[j])
            );

            for (w = 0; w < 3; w = w + 1) begin : g_word
                always @(posedge chunk_clk[j]) begin
                    collect[256*w+64*j+63:256*w+64*j] <= chunk_data[64*w+63:64*w];
                end
            end
        end
    endgenerate

    // group ready for writing
    reg       group_ready;
    reg [1:0] group_macro;
    reg [6:0] group_slot;
    reg [1:0] group_tag;
    reg       group_column_end;

    always @(posedge clk) begin
        if (!rst_n) begin
            group_ready <= 1'b0;
        end else begin
            group_ready <= data_valid && (data_cycle[1:0] == 2'd3);
        end
    end

    always @(posedge clk) begin
        group_macro <= data_cycle[3:2];
        group_slot <= data_slot;
        group_tag <= data_tag;
        group_column_end <= data_column_end;
    end

    // write register and its three macro words
    // the next group overwrites collect chunk j from the (j+1)-th cycle after group_ready, so only the parts
    // written later than that are kept: chunk 0 of words 0..2, chunk 1 of words 1 and 2, chunk 2 of word 2
    reg [383:0] write_data;
    reg         write_active;
    reg [1:0]   write_word;
    reg [7:0]   write_addr;
    reg [1:0]   write_macro;
    reg [1:0]   write_tag;
    reg         write_column_end;

    wire write_clk;
    wire column_written;

    ldpc_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (group_ready),
        .scan_enable (scan_enable),
        .gclk        (write_clk)
    );

    always @(posedge write_clk) begin
        write_data <= {collect[703:512], collect[383:256], collect[63:0]};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_active <= 1'b0;
            write_word <= 2'd0;
        end else if (group_ready) begin
            write_active <= 1'b1;
            write_word <= 2'd0;
        end else if (write_active) begin
            write_active <= write_word != 2'd2;
            write_word <= write_word + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (group_ready) begin
            write_addr <= {1'b0, group_slot} + {group_slot, 1'b0};
            write_macro <= group_macro;
            write_tag <= group_tag;
            write_column_end <= group_column_end;
        end else if (write_active) begin
            write_addr <= write_addr + 8'd1;
        end
    end

    assign bb_wr_req = write_active;
    assign bb_wr_macro = write_macro;
    assign bb_wr_addr = write_addr;
    // one-hot word select, a copy for each 64-bit quarter of the write data
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_quarter
            reg  [2:0]  word_hot;
            wire [63:0] word0;
            wire [63:0] word1;
            wire [63:0] word2;

            (* keep *)
            always @(posedge clk) begin
                if (!rst_n) begin
                    word_hot <= 3'b000;
                end else if (group_ready) begin
                    word_hot <= 3'b001;
                end else if (write_active) begin
                    word_hot <= {word_hot[1:0], 1'b0};
                end
            end

            assign word0 = (q == 0) ? write_data[63:0] : collect[64*q+63:64*q];
            assign word1 = (q < 2) ? write_data[64*q+127:64*q+64] : collect[256+64*q+63:256+64*q];
            assign word2 = (q < 3) ? write_data[64*q+255:64*q+192] : collect[767:704];
            assign bb_wr_data[64*q+63:64*q] = ({64{word_hot[0]}} & word0) | ({64{word_hot[1]}} & word1) | ({64{word_hot[2]}} & word2);
        end
    endgenerate
    assign column_written = write_active && (write_word == 2'd2) && write_column_end;

    // descriptor queue
    generate
        for (t = 0; t < 4; t = t + 1) begin : g_desc
            always @(posedge clk) begin
                if (!rst_n) begin
                    desc_base[t] <= 7'd0;
                    desc_arrived[t] <= 7'd0;
                    desc_cancelled[t] <= 1'b0;
                    desc_first[t] <= 1'b0;
                    desc_hist[t] <= 2'b00;
                    desc_settings[t] <= 61'd0;
                end else begin
                    if (start_open && (alloc_tag == t)) begin
                        desc_base[t] <= start_slot;
                        desc_arrived[t] <= 7'd0;
                        desc_cancelled[t] <= 1'b0;
                        desc_first[t] <= restart;
                    end else begin
                        if (column_written && (write_tag == t)) begin
                            desc_arrived[t] <= desc_arrived[t] + 7'd1;
                        end
                        if (cancel_cur && (cur_tag == t)) begin
                            desc_cancelled[t] <= 1'b1;
                        end
                    end
                    if (open_q && (open_tag == t)) begin
                        desc_settings[t] <= cur_settings;
                    end
                    if (data_valid && data_first && (data_tag == t)) begin
                        desc_hist[t] <= dfe_hist;
                    end
                end
            end

            assign cw_base_slot[7*t+6:7*t] = desc_base[t];
            assign cw_arrived[7*t+6:7*t] = desc_arrived[t];
            assign cw_complete[t] = desc_arrived[t] == 7'd68;
            assign cw_cancelled[t] = desc_cancelled[t];
            assign cw_first[t] = desc_first[t];
            assign cw_hist[2*t+1:2*t] = desc_hist[t];
            assign cw_settings[61*t+60:61*t] = desc_settings[t];
        end
    endgenerate

    assign cwq_count = count;
    assign cwq_head = head;

    // slots, freed once loaded and moved for their owner
    always @(posedge clk) begin
        if (!rst_n) begin
            pend_alloc <= 1'b0;
            pend_cancel <= 1'b0;
            pend_cancel_d <= 1'b0;
            write_free <= 1'b0;
        end else begin
            pend_alloc <= alloc_valid;
            pend_cancel <= cancel_cur;
            pend_cancel_d <= pend_cancel;
            write_free <= !slot_busy[write_slot];
        end
    end

    always @(posedge clk) begin
        pend_slot <= alloc_slot;
        pend_owner <= alloc_owner;
        pend_tag <= cur_tag;
    end

    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
            wire take_slot;
            wire drop_slot;
            wire load_hit;
            wire move_hit;
            wire loaded_next;
            wire moved_next;

            assign take_slot = pend_alloc && (pend_slot == s);
            assign drop_slot = pend_cancel && (slot_owner[s] == pend_tag);
            assign load_hit = slot_loaded && (slot_loaded_idx == s) && (slot_loaded_tag == slot_owner[s]);
            assign move_hit = slot_moved && (slot_moved_idx == s) && (slot_moved_tag == slot_owner[s]);
            assign loaded_next = slot_loaded_flag[s] || load_hit;
            assign moved_next = slot_moved_flag[s] || move_hit;

            always @(posedge clk) begin
                if (!rst_n) begin
                    slot_busy[s] <= 1'b0;
                    slot_loaded_flag[s] <= 1'b0;
                    slot_moved_flag[s] <= 1'b0;
                    slot_owner[s] <= 2'd0;
                end else if (take_slot) begin
                    slot_busy[s] <= 1'b1;
                    slot_loaded_flag[s] <= 1'b0;
                    slot_moved_flag[s] <= 1'b0;
                    slot_owner[s] <= pend_owner;
                end else if (slot_busy[s]) begin
                    slot_busy[s] <= !(drop_slot || (loaded_next && moved_next));
                    slot_loaded_flag[s] <= loaded_next;
                    slot_moved_flag[s] <= moved_next;
                end
            end
        end
    endgenerate

    // idle once no accepted sample is left in the pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            quiet <= 4'd0;
        end else if (write_enable) begin
            quiet <= 4'd15;
        end else if (quiet != 4'd0) begin
            quiet <= quiet - 4'd1;
        end
    end

    assign input_idle = !cur_accept && (quiet == 4'd0);

endmodule
