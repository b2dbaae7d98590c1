// sign memory schedule, one single-port 64x256 macro
//
// phase 1 walks the edges of an iteration in order, so its words follow one
// another. each word gets one of four word registers in turn: the old signs
// are read into it (iterations 1 to 3), the new signs replace them one edge
// at a time, and the word is written back once its last edge has passed. no
// read-modify-write of the macro is needed, since every slot of a word
// belongs to an edge of the same iteration. phase 2 reads the word of its
// edge in the cycle after the command whenever the word changes, or copies
// it from a word register that still holds it unwritten.
//
// why no deadline is missed, with at most one phase-1 and one phase-2 edge
// a cycle (I is the command cycle of a word's first phase-1 edge):
// - phase-2 reads are never deferred. inside a layer they start a word at
//   most every four cycles, a layer start adds one, and layer starts are 12
//   or more cycles apart, so they take at most 2 port cycles in any 4 and 3
//   in any 6.
// - an old-sign read may use any cycle of I+2..I+4 (a read in I+4 is used
//   straight from the macro in I+5). word starts are 4 edges apart, except
//   at the end of the edge list, where a one-edge word may be followed by
//   word 0 a cycle later. two reads in overlapping windows then share the 4
//   cycles I+2..I+5 with at most 2 phase-2 reads, and the older goes first.
// - the register for word k held word k-4, whose last edge came at least 9
//   edges before word k, so its write-back is ready by I-2. it goes ahead of
//   every read but phase 2 and an overdue old-sign read, and I-2..I+3 hold
//   at most 3 of the first and 2 of the second.
// - other write-backs take the remaining cycles. the load is 3 accesses per
//   4 edges plus one per layer, below one a cycle for layers of 12 or more.
// miss is raised if a read still finds its cycle taken. the unit testbench
// checks it, and full-rate runs with layers of 12 never raise it.
module ldpc_sign_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,
    input  wire        edge_valid,
    input  wire [7:0]  edge_index,
    input  wire        edge_fetch,
    input  wire [63:0] new_sign,
    output wire [63:0] old_sign,
    input  wire        p2_valid,
    input  wire [7:0]  p2_edge,
    input  wire        p2_first,
    output wire [63:0] p2_sign,
    output reg         miss
);

    integer k;
    integer o;
    genvar g;

    function [255:0] pick_word;
        input [1023:0] words;
        input [1:0]    index;
        begin
            case (index)
                2'd0: pick_word = words[255:0];
                2'd1: pick_word = words[511:256];
                2'd2: pick_word = words[767:512];
                default: pick_word = words[1023:768];
            endcase
        end
    endfunction

    function [63:0] pick_slot;
        input [255:0] word;
        input [1:0]   slot;
        begin
            case (slot)
                2'd0: pick_slot = word[63:0];
                2'd1: pick_slot = word[127:64];
                2'd2: pick_slot = word[191:128];
                default: pick_slot = word[255:192];
            endcase
        end
    endfunction

    // word registers
    wire [1023:0] word_all;
    reg  [5:0]   word_tag [0:3];
    reg  [5:0]   alloc_tag [0:3];
    reg  [3:0]   dirty;
    reg  [3:0]   complete;
    reg  [3:0]   alloc;
    reg  [3:0]   read_pending;

    reg          cur_valid;
    reg  [5:0]   cur_word;
    reg  [1:0]   cur_index;

    // edge pipeline, stages 2..6
    reg  [6:2]   st_valid;
    reg  [6:2]   st_new;
    reg  [1:0]   st_index [2:6];
    reg  [1:0]   st_slot [2:6];
    reg  [5:0]   st_word [2:6];
    reg          last_valid;
    reg  [1:0]   last_index;

    wire [5:0]   edge_word = edge_index[7:2];
    wire         new_word = edge_valid && (!cur_valid || edge_word != cur_word);
    wire [1:0]   edge_reg = cur_index + {1'b0, new_word};

    wire [255:0] sign_rdata;
    reg          land_valid;
    reg  [1:0]   land_index;

    // phase-2 fetch
    wire [5:0]   p2_word = p2_edge[7:2];
    reg          p2_word_valid;
    reg  [5:0]   p2_word_q;
    wire         p2_need = p2_valid && (p2_first || !p2_word_valid || p2_word != p2_word_q);
    reg  [3:0]   hit;
    reg          hit_any;
    reg  [1:0]   hit_index;

    always @(*) begin
        hit_any = 1'b0;
        hit_index = 2'd0;
        for (k = 0; k < 4; k = k + 1) begin
            hit[k] = dirty[k] && (word_tag[k] == p2_word);
            if (hit[k]) begin
                hit_any = 1'b1;
                hit_index = k[1:0];
            end
        end
    end

    wire         p2_read = p2_need && !hit_any;
    wire         p2_copy = p2_need && hit_any;

    // arbitration: phase-2 read, urgent old-sign read, write-back of a
    // register that a read waits for, other old-sign read, other write-back
    wire         urgent = st_valid[4] && st_new[4] && read_pending[st_index[4]];
    wire [1:0]   urgent_index = st_index[4];
    reg          block_any;
    reg  [1:0]   block_index;
    reg          read_any;
    reg  [1:0]   read_index;
    reg          write_any;
    reg  [1:0]   write_index;
    reg  [1:0]   scan_index;

    always @(*) begin
        block_any = 1'b0;
        block_index = 2'd0;
        read_any = 1'b0;
        read_index = 2'd0;
        write_any = 1'b0;
        write_index = 2'd0;
        for (o = 3; o >= 0; o = o - 1) begin
            scan_index = cur_index + 2'd1 + o[1:0];
            if (alloc[scan_index] && dirty[scan_index] && complete[scan_index]) begin
                block_any = 1'b1;
                block_index = scan_index;
            end
            if (read_pending[scan_index] && !dirty[scan_index]) begin
                read_any = 1'b1;
                read_index = scan_index;
            end
            if (dirty[scan_index] && complete[scan_index]) begin
                write_any = 1'b1;
                write_index = scan_index;
            end
        end
    end

    reg          do_read;
    reg  [1:0]   do_read_index;
    reg          do_write;
    reg  [1:0]   do_write_index;
    reg          conflict;

    always @(*) begin
        do_read = 1'b0;
        do_read_index = 2'd0;
        do_write = 1'b0;
        do_write_index = 2'd0;
        conflict = 1'b0;
        if (p2_read) begin
            conflict = urgent;
        end else if (urgent) begin
            if (dirty[urgent_index]) begin
                conflict = 1'b1;
                do_write = 1'b1;
                do_write_index = urgent_index;
            end else begin
                do_read = 1'b1;
                do_read_index = urgent_index;
            end
        end else if (block_any) begin
            do_write = 1'b1;
            do_write_index = block_index;
        end else if (read_any) begin
            do_read = 1'b1;
            do_read_index = read_index;
        end else if (write_any) begin
            do_write = 1'b1;
            do_write_index = write_index;
        end
        if (p2_copy)
            do_write = 1'b0;
    end

    // one word multiplexer serves the write-back and the phase-2 copy, so a
    // copy holds the write-back for a cycle
    wire [255:0] picked = pick_word(word_all, p2_copy ? hit_index : do_write_index);

    ldpc_ram_64x256 u_signs (
        .clk   (clk),
        .ce    (p2_read | do_read | do_write),
        .we    (!p2_read && do_write),
        .addr  (p2_read ? p2_word : (do_read ? alloc_tag[do_read_index] : word_tag[do_write_index])),
        .wdata (picked),
        .rdata (sign_rdata)
    );

    // allocation and the edge pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            cur_valid <= 1'b0;
            cur_word <= 6'd0;
            cur_index <= 2'd0;
            st_valid <= 5'd0;
            st_new <= 5'd0;
            last_valid <= 1'b0;
            last_index <= 2'd0;
            land_valid <= 1'b0;
            land_index <= 2'd0;
        end else begin
            if (new_word) begin
                cur_valid <= 1'b1;
                cur_word <= edge_word;
                cur_index <= edge_reg;
            end
            st_valid <= {st_valid[5:2], edge_valid};
            st_new <= {st_new[5:2], new_word};
            if (st_valid[6]) begin
                last_valid <= 1'b1;
                last_index <= st_index[6];
            end
            land_valid <= do_read && !p2_read;
            land_index <= do_read_index;
        end
    end

    always @(posedge clk) begin
        st_index[2] <= edge_reg;
        st_slot[2] <= edge_index[1:0];
        st_word[2] <= edge_word;
        for (k = 3; k <= 6; k = k + 1) begin
            st_index[k] <= st_index[k-1];
            st_slot[k] <= st_slot[k-1];
            st_word[k] <= st_word[k-1];
        end
    end

    // register state
    always @(posedge clk) begin
        if (!rst_n) begin
            dirty <= 4'd0;
            complete <= 4'd0;
            alloc <= 4'd0;
            read_pending <= 4'd0;
            miss <= 1'b0;
        end else begin
            if (new_word) begin
                alloc[edge_reg] <= 1'b1;
                read_pending[edge_reg] <= edge_fetch;
            end
            if (do_read && !p2_read)
                read_pending[do_read_index] <= 1'b0;
            if (land_valid)
                alloc[land_index] <= 1'b0;
            if (do_write && !p2_read) begin
                dirty[do_write_index] <= 1'b0;
                complete[do_write_index] <= 1'b0;
            end
            if (st_valid[6] && last_valid && last_index != st_index[6])
                complete[last_index] <= 1'b1;
            if (st_valid[6]) begin
                dirty[st_index[6]] <= 1'b1;
                alloc[st_index[6]] <= 1'b0;
                complete[st_index[6]] <= (st_slot[6] == 2'd3);
            end
            if (conflict)
                miss <= 1'b1;
            if (st_valid[6] && dirty[st_index[6]] && word_tag[st_index[6]] != st_word[6] && !(do_write && !p2_read && do_write_index == st_index[6]))
                miss <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (new_word)
            alloc_tag[edge_reg] <= edge_word;
        if (land_valid)
            word_tag[land_index] <= alloc_tag[land_index];
        if (st_valid[6])
            word_tag[st_index[6]] <= st_word[6];
    end

    // word data, gated per slot: a slot takes the macro data or the new signs
    wire [15:0] slot_clk;

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_slot
            wire load = land_valid && land_index == g / 4;
            wire put = st_valid[6] && st_index[6] == g / 4 && st_slot[6] == g % 4;
            reg [63:0] data;

            ldpc_clock_gate u_gate (
                .clk         (clk),
                .enable      (load | put),
                .scan_enable (scan_enable),
                .gclk        (slot_clk[g])
            );

            always @(posedge slot_clk[g]) begin
                data <= load ? sign_rdata[64*(g%4)+:64] : new_sign;
            end

            assign word_all[64*g+:64] = data;
        end
    endgenerate

    // old signs at stage 5
    wire [255:0] old_word = (land_valid && land_index == st_index[5]) ? sign_rdata : pick_word(word_all, st_index[5]);

    assign old_sign = pick_slot(old_word, st_slot[5]);

    // phase-2 word register
    reg          p2_from_rdata;
    reg  [1:0]   p2_slot;
    reg  [255:0] p2_data;
    wire         p2_clk;
    wire         p2_load = p2_copy || p2_from_rdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            p2_word_valid <= 1'b0;
            p2_word_q <= 6'd0;
            p2_from_rdata <= 1'b0;
        end else begin
            if (p2_need) begin
                p2_word_valid <= 1'b1;
                p2_word_q <= p2_word;
            end
            p2_from_rdata <= p2_read;
        end
    end

    always @(posedge clk) begin
        p2_slot <= p2_edge[1:0];
    end

    ldpc_clock_gate u_p2_gate (
        .clk         (clk),
        .enable      (p2_load),
        .scan_enable (scan_enable),
        .gclk        (p2_clk)
    );

    // a copy from a word register wins over the landing of the previous
    // read, whose only remaining user takes the macro output directly
    always @(posedge p2_clk) begin
        p2_data <= p2_copy ? picked : sign_rdata;
    end

    wire [255:0] p2_word_now = p2_from_rdata ? sign_rdata : p2_data;

    assign p2_sign = pick_slot(p2_word_now, p2_slot);

endmodule
