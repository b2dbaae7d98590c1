module ldpc_sample_mover (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_enable,
    input  wire          mv_allow,
    input  wire [27:0]   cw_base_slot,
    input  wire [27:0]   cw_arrived,
    input  wire [3:0]    cw_cancelled,
    input  wire [7:0]    cw_hist,
    input  wire [1:0]    cwq_head,
    input  wire [2:0]    cwq_count,
    output reg           mv_done,
    output reg  [1:0]    mv_tag,
    input  wire          mv_ack,
    output reg           smp_valid,
    output reg  [7:0]    smp_addr,
    output wire [127:0]  smp_data0,
    output wire [127:0]  smp_data1,
    output wire [127:0]  smp_data2,
    output wire [127:0]  smp_data3,
    output reg           slot_moved,
    output reg  [6:0]    slot_moved_idx,
    output reg  [1:0]    slot_moved_tag,
    input  wire [6:0]    bt_col,
    output wire [1:0]    bt_dec,
    output wire [3:0]    bb_mv_need,
    output wire [7:0]    bb_mv_addr,
    input  wire [3:0]    bb_mv_grant,
    input  wire [3:0]    bb_mv_rvalid,
    input  wire [1023:0] bb_rd_data
);

    localparam IDLE   = 3'd0;
    localparam FETCH  = 3'd1;
    localparam READ_B = 3'd2;
    localparam WAIT_B = 3'd3;
    localparam TAIL   = 3'd4;
    localparam FLUSH  = 3'd5;
    localparam DONE   = 3'd6;

    // write steps of an even column (words 0..2, carry, word 3 of the last column) and of an odd one (words 3..6)
    localparam STEP_W0    = 4'd0;
    localparam STEP_W1    = 4'd1;
    localparam STEP_W2    = 4'd2;
    localparam STEP_CARRY = 4'd3;
    localparam STEP_W3Z   = 4'd4;
    localparam STEP_W3    = 4'd8;
    localparam STEP_W4    = 4'd9;
    localparam STEP_W5    = 4'd10;
    localparam STEP_W6    = 4'd11;

    genvar p;
    genvar i;
    genvar c;

    reg [2:0] state;
    reg [6:0] position;
    reg [1:0] settle;
    reg       hand_odd;
    reg       hand_last;
    reg       writing;
    reg [3:0] step;
    reg       write_last;
    reg       write_zero;
    reg [7:0] word_count;
    reg [7:0] read_addr;
    reg [3:0] need;
    reg [3:0] read_word;
    reg [3:0] left;
    reg [6:0] fetch_column;
    reg [6:0] fetch_next;
    reg       fetch_zero;
    reg       fetch_first;
    reg       fetch_last;
    reg [6:0] fetch_slot;
    reg [7:0] fetch_addr;
    reg [7:0] base_low;
    reg [7:0] base_high;
    reg       cancelled;
    reg       present;
    reg [1:0] tag_seen;
    reg [1:0] boundary [1:68];
    reg [2:0] ahead;
    reg [1:0] head_seen;

    wire       live;
    wire       popped;
    wire [2:0] ahead_now;
    wire       advance;
    wire       fresh;
    wire [6:0] arrived;
    wire [1:0] hist;
    wire [7:0] slot_sum;
    wire [7:0] slot_over;
    wire       start;
    wire       ready;
    wire       moving;
    wire       near_end;
    wire       at_end;
    wire       read_a;
    wire       zero_load;
    wire [3:0] need_next;
    wire [3:0] capture_a;
    wire [3:0] capture_b;
    wire       read_done;
    wire       handover;
    wire       handover_odd;
    wire       handover_last;
    wire       write_done;
    wire       low_load;
    wire       high_load;

    // descriptors the mover has finished, counted from the queue head
    assign popped = cwq_head != head_seen;
    assign ahead_now = ahead - {2'b00, popped};
    assign live = ahead_now < cwq_count;
    assign fresh = tag_seen == mv_tag;
    assign arrived = cw_arrived[7*mv_tag +: 7];
    assign hist = cw_hist[2*mv_tag +: 2];
    assign moving = (state != IDLE) && (state != DONE);
    assign start = (state == IDLE) && fresh && present && !cancelled && mv_allow;

    assign advance = (moving && cancelled) || ((state == IDLE) && fresh && present && cancelled) || ((state == DONE) && mv_ack);

    // descriptor state, registered together and used from the second cycle after a tag change
    always @(posedge clk) begin
        if (!rst_n) begin
            ahead <= 3'd0;
            head_seen <= 2'd0;
            tag_seen <= 2'd0;
            cancelled <= 1'b0;
            present <= 1'b0;
        end else begin
            ahead <= ahead_now + {2'b00, advance};
            head_seen <= cwq_head;
            tag_seen <= mv_tag;
            cancelled <= cw_cancelled[mv_tag];
            present <= live;
        end
    end

    // base - 1 and base - 86, so that slot = (base + column - 1) mod 85 takes one adder and a select
    always @(posedge clk) begin
        base_low <= {1'b0, cw_base_slot[7*mv_tag +: 7]} - 8'd1;
        base_high <= {1'b0, cw_base_slot[7*mv_tag +: 7]} - 8'd86;
    end

    // column lookup, valid three cycles after each position change
    assign slot_sum = base_low + {1'b0, fetch_column};
    assign slot_over = base_high + {1'b0, fetch_column};

    always @(posedge clk) begin
        fetch_column <= position;
        fetch_next <= position + 7'd1;
        fetch_zero <= position == 7'd0;
        fetch_first <= position == 7'd1;
        fetch_last <= position == 7'd68;
        fetch_slot <= slot_over[7] ? slot_sum[6:0] : slot_over[6:0];
        fetch_addr <= {1'b0, fetch_slot} + {fetch_slot, 1'b0} + 8'd1;
    end

    // the next column may land in the column register once the writes have read it
    assign near_end = !writing || (!write_last && ((step == STEP_W2) || (step == STEP_CARRY) || (step == STEP_W5) || (step == STEP_W6)));
    assign at_end = !writing || (!write_last && ((step == STEP_CARRY) || (step == STEP_W6)));
    assign ready = (state == FETCH) && (settle == 2'd0);
    assign read_a = ready && !fetch_zero && (arrived >= fetch_column) && near_end;
    assign zero_load = ready && fetch_zero && at_end;

    assign bb_mv_need = (read_a || (state == READ_B)) ? need : 4'd0;
    assign bb_mv_addr = (state == READ_B) ? read_addr : fetch_addr;
    assign need_next = need & ~bb_mv_grant;

    assign capture_a = moving ? (bb_mv_rvalid & ~read_word) : 4'd0;
    assign capture_b = moving ? (bb_mv_rvalid & read_word) : 4'd0;
    assign read_done = (state == WAIT_B) && ((left & ~capture_b) == 4'd0);
    assign handover = read_done || zero_load;
    assign handover_odd = zero_load ? position[0] : hand_odd;
    assign handover_last = zero_load ? (position == 7'd68) : hand_last;
    assign write_done = writing && ((step == STEP_W6) || (step == STEP_W3Z) || ((step == STEP_CARRY) && !write_last));

    // read side
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            mv_tag <= 2'd0;
            mv_done <= 1'b0;
            position <= 7'd0;
            settle <= 2'd0;
            slot_moved <= 1'b0;
        end else begin
            slot_moved <= read_done;

            if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end

            if (moving && cancelled) begin
                state <= IDLE;
                mv_tag <= mv_tag + 2'd1;
            end else begin
                case (state)
                    IDLE: begin
                        if (fresh && present && cancelled) begin
                            mv_tag <= mv_tag + 2'd1;
                        end else if (start) begin
                            state <= FETCH;
                            position <= 7'd0;
                            settle <= 2'd3;
                            need <= 4'hF;
                        end
                    end

                    FETCH: begin
                        if (zero_load) begin
                            state <= (position == 7'd68) ? TAIL : FETCH;
                            position <= position + 7'd1;
                            settle <= 2'd3;
                        end else if (read_a && (need_next == 4'd0)) begin
                            state <= READ_B;
                            need <= 4'hF;
                            left <= 4'hF;
                        end else if (read_a) begin
                            need <= need_next;
                        end
                    end

                    READ_B: begin
                        need <= need_next;
                        left <= left & ~capture_b;
                        if (need_next == 4'd0) begin
                            state <= WAIT_B;
                            position <= position + 7'd1;
                            settle <= 2'd3;
                        end
                    end

                    WAIT_B: begin
                        left <= left & ~capture_b;
                        if (read_done) begin
                            state <= hand_last ? TAIL : FETCH;
                            need <= 4'hF;
                        end
                    end

                    TAIL: begin
                        if (!writing) begin
                            state <= FLUSH;
                            settle <= 2'd2;
                        end
                    end

                    // the partition writes the last word two cycles after the pins, so mv_done waits for it
                    FLUSH: begin
                        if (settle == 2'd0) begin
                            state <= DONE;
                            mv_done <= 1'b1;
                        end
                    end

                    DONE: begin
                        if (mv_ack) begin
                            state <= IDLE;
                            mv_done <= 1'b0;
                            mv_tag <= mv_tag + 2'd1;
                        end
                    end
                endcase
            end
        end
    end

    always @(posedge clk) begin
        if (ready) begin
            hand_odd <= position[0];
            hand_last <= position == 7'd68;
        end

        if (read_a) begin
            read_addr <= fetch_addr + 8'd1;
            slot_moved_idx <= fetch_slot;
            slot_moved_tag <= mv_tag;
        end

    end

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_word
            always @(posedge clk) begin
                if (bb_mv_grant[c]) begin
                    read_word[c] <= state == READ_B;
                end
            end
        end
    endgenerate

    // write side
    reg  [3:0] step_next;
    reg        zero_next;
    wire       write_stop;

    assign write_stop = start || (moving && cancelled);

    always @(*) begin
        step_next = step;
        zero_next = write_zero;
        if (!write_stop && handover) begin
            step_next = handover_odd ? STEP_W3 : STEP_W0;
            zero_next = zero_load;
        end else if (!write_stop && !write_done && writing) begin
            if ((step == STEP_CARRY) && write_last) begin
                step_next = STEP_W3Z;
            end else begin
                step_next = step + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            step <= STEP_W0;
            write_zero <= 1'b0;
        end else begin
            step <= step_next;
            write_zero <= zero_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            writing <= 1'b0;
            write_last <= 1'b0;
            word_count <= 8'd0;
            smp_valid <= 1'b0;
            smp_addr <= 8'd0;
        end else begin
            smp_valid <= writing && (step != STEP_CARRY);

            if (writing && (step != STEP_CARRY)) begin
                smp_addr <= word_count;
                word_count <= word_count + 8'd1;
            end

            if (write_stop) begin
                writing <= 1'b0;
                word_count <= 8'd0;
            end else if (handover) begin
                writing <= 1'b1;
                write_last <= handover_last;
            end else if (write_done) begin
                writing <= 1'b0;
            end
        end
    end

    // column register, {b, y[1:0]} from word 3s+1 and y[5:2] from word 3s+2
    reg [767:0]  column_low;
    reg [1023:0] column_high;

    wire [1023:0] read_masked;
    wire [767:0]  low_data;
    wire          column_last;

    assign column_last = fetch_last;
    assign read_masked = column_last ? {512'd0, bb_rd_data[511:0]} : bb_rd_data;

    generate
        for (i = 0; i < 256; i = i + 1) begin : g_low
            assign low_data[3*i+2:3*i] = {read_masked[4*i+1], read_masked[4*i+3:4*i+2]};
        end
    endgenerate

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_slice
            wire low_clk;
            wire high_clk;

            ldpc_clock_gate u_low_gate (
                .clk         (clk),
                .enable      (capture_a[c]),
                .scan_enable (scan_enable),
                .gclk        (low_clk)
            );

            ldpc_clock_gate u_high_gate (
                .clk         (clk),
                .enable      (capture_b[c]),
                .scan_enable (scan_enable),
                .gclk        (high_clk)
            );

            always @(posedge low_clk) begin
                column_low[192*c+191:192*c] <= low_data[192*c+191:192*c];
            end

            always @(posedge high_clk) begin
                column_high[256*c+255:256*c] <= read_masked[256*c+255:256*c];
            end
        end
    endgenerate

    // boundary table, entry c holds b of rows 255 ([0]) and 254 ([1]) of column c-1
    // a late read after a cancel may write an entry, which is harmless because every entry is written
    // again before the next mv_done, so the state check is left out of this enable
    wire boundary_capture;

    assign boundary_capture = bb_mv_rvalid[3] && !read_word[3];

    always @(posedge clk) begin
        // the history is written after the first sample leaves the equalizer, so take it with column 1
        if (boundary_capture && fetch_first) begin
            boundary[1] <= hist;
        end
        if (boundary_capture && !fetch_last) begin
            boundary[fetch_next] <= {bb_rd_data[256*3+4*62+1], bb_rd_data[256*3+4*63+1]};
        end
    end

    assign bt_dec = ((bt_col == 7'd0) || (bt_col > 7'd68)) ? 2'b00 : boundary[bt_col];

    // packing registers, one 128-bit word per partition
    reg [255:0] smp_low;
    reg [255:0] smp_high;

    wire smp_low_clk;
    wire smp_high_clk;

    assign low_load = writing && (step != STEP_W3Z) && (step != STEP_W3);
    assign high_load = writing && (step != STEP_CARRY);

    ldpc_clock_gate u_smp_low_gate (
        .clk         (clk),
        .enable      (low_load),
        .scan_enable (scan_enable),
        .gclk        (smp_low_clk)
    );

    ldpc_clock_gate u_smp_high_gate (
        .clk         (clk),
        .enable      (high_load),
        .scan_enable (scan_enable),
        .gclk        (smp_high_clk)
    );

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_part
            wire [447:0] column;
            wire [63:0]  chunk [0:6];
            reg  [7:0]   part_hot;

            wire [63:0]  low_next;
            wire [63:0]  high_next;

            // the packing selects drive 128 flops of each partition, so each partition gets its own
            // one-hot copy of the step, all zero for column 0
            (* keep *)
            always @(posedge clk) begin
                if (!rst_n || zero_next) begin
                    part_hot <= 8'd0;
                end else begin
                    part_hot[0] <= step_next == STEP_W0;
                    part_hot[1] <= step_next == STEP_W1;
                    part_hot[2] <= step_next == STEP_W2;
                    part_hot[3] <= step_next == STEP_CARRY;
                    part_hot[4] <= step_next == STEP_W3;
                    part_hot[5] <= step_next == STEP_W4;
                    part_hot[6] <= step_next == STEP_W5;
                    part_hot[7] <= step_next == STEP_W6;
                end
            end

            for (i = 0; i < 64; i = i + 1) begin : g_row
                assign column[7*i+6:7*i] = {column_low[192*p+3*i+2], column_high[256*p+4*i+3:256*p+4*i], column_low[192*p+3*i+1:192*p+3*i]};
            end

            for (c = 0; c < 7; c = c + 1) begin : g_chunk
                assign chunk[c] = column[64*c+63:64*c];
            end

            assign low_next = ({64{part_hot[0]}} & chunk[0]) | ({64{part_hot[1]}} & chunk[2]) | ({64{part_hot[2]}} & chunk[4])
                            | ({64{part_hot[3]}} & chunk[6]) | ({64{part_hot[5]}} & chunk[1]) | ({64{part_hot[6]}} & chunk[3])
                            | ({64{part_hot[7]}} & chunk[5]);
            assign high_next = ({64{part_hot[0]}} & chunk[1]) | ({64{part_hot[1]}} & chunk[3]) | ({64{part_hot[2]}} & chunk[5])
                             | ({64{part_hot[4]}} & chunk[0]) | ({64{part_hot[5]}} & chunk[2]) | ({64{part_hot[6]}} & chunk[4])
                             | ({64{part_hot[7]}} & chunk[6]);

            always @(posedge smp_low_clk) begin
                smp_low[64*p+63:64*p] <= low_next;
            end

            always @(posedge smp_high_clk) begin
                smp_high[64*p+63:64*p] <= high_next;
            end
        end
    endgenerate

    assign smp_data0 = {smp_high[63:0], smp_low[63:0]};
    assign smp_data1 = {smp_high[127:64], smp_low[127:64]};
    assign smp_data2 = {smp_high[191:128], smp_low[191:128]};
    assign smp_data3 = {smp_high[255:192], smp_low[255:192]};

endmodule
