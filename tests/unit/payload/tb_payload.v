`timescale 1ps/1ps

module tb_payload;

    localparam CODEWORDS = 8;
    localparam RESET_CODEWORD = 5;

    localparam C_DATA = 1;
    localparam C_ORDER = 2;
    localparam C_FLAGS = 3;
    localparam C_STABLE = 4;
    localparam C_DONE = 5;
    localparam C_EMPTY = 6;
    localparam C_RESET = 7;
    localparam C_COUNT = 8;

    reg           clk;
    reg           rst_n;
    reg           pl_wr;
    reg  [5:0]    pl_col;
    reg  [1535:0] xin;
    reg           pl_status_valid;
    reg           pl_fail;
    reg           pl_unconf;
    reg           pl_first;
    wire          pl_empty;
    wire          pay_valid;
    reg           pay_ready;
    wire [127:0]  pay_data;
    wire          pay_first;
    wire          pay_last;
    wire [1:0]    pay_status;
    wire          cw_done;
    wire          cw_fail;
    wire          cw_unconf;

    integer       mutate;
    integer       errors;
    integer       checks;
    integer       seed;

    initial begin
        clk = 1'b0;
        forever #500 clk = ~clk;
    end

    ldpc_payload u_payload (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_enable     (1'b0),
        .pl_wr           (pl_wr),
        .pl_col          (pl_col),
        .xin             (xin),
        .pl_status_valid (pl_status_valid),
        .pl_fail         (pl_fail),
        .pl_unconf       (pl_unconf),
        .pl_first        (pl_first),
        .pl_empty        (pl_empty),
        .pay_valid       (pay_valid),
        .pay_ready       (pay_ready),
        .pay_data        (pay_data),
        .pay_first       (pay_first),
        .pay_last        (pay_last),
        .pay_status      (pay_status),
        .cw_done         (cw_done),
        .cw_fail         (cw_fail),
        .cw_unconf       (cw_unconf)
    );

    task check;
        input integer     id;
        input [31:0]      got;
        input [31:0]      expected;
        input [8*40-1:0]  what;
        reg   [31:0]      wanted;
        begin
            wanted = (mutate == id) ? (expected ^ 32'h1) : expected;
            checks = checks + 1;
            if (got !== wanted) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("FAIL [%0d] %0s: got %h expected %h at %0t", id, what, got, wanted, $time);
            end
        end
    endtask

    // codeword contents: 57 columns of 256 decisions, and status
    reg  [255:0]  columns [0:CODEWORDS*57-1];
    reg  [1:0]    status [0:CODEWORDS-1];
    reg           first [0:CODEWORDS-1];
    integer       c;
    integer       k;

    initial begin
        if (!$value$plusargs("mutate=%d", mutate))
            mutate = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 5;
        for (c = 0; c < CODEWORDS * 57; c = c + 1)
            for (k = 0; k < 8; k = k + 1)
                columns[c][32*k +: 32] = $random(seed);
        for (c = 0; c < CODEWORDS; c = c + 1) begin
            status[c] = c % 4;
            first[c] = (c == 0 || c == 3 || c == 6);
        end
    end

    // xin schedule: the crossbar output carries a column five cycles after its read
    integer       cycle;
    reg  [1535:0] xin_schedule [0:15];
    reg           xin_scheduled [0:15];
    integer       r;

    initial begin
        cycle = 16;
        for (k = 0; k < 16; k = k + 1)
            xin_scheduled[k] = 1'b0;
    end

    always @(negedge clk) begin
        cycle = cycle + 1;
        for (k = 0; k < 48; k = k + 1)
            xin[32*k +: 32] = $random(seed);
        if (xin_scheduled[cycle % 16]) begin
            xin = xin_schedule[cycle % 16];
            xin_scheduled[cycle % 16] = 1'b0;
        end
    end

    task schedule_column;
        input integer index;
        reg [1535:0] word;
        begin
            for (k = 0; k < 48; k = k + 1)
                word[32*k +: 32] = $random(seed);
            for (r = 0; r < 256; r = r + 1)
                word[6*r+5] = columns[index][r];
            xin_schedule[(cycle + 5) % 16] = word;
            xin_scheduled[(cycle + 5) % 16] = 1'b1;
        end
    endtask

    // ready patterns, one per codeword
    integer       pattern;
    integer       pattern_count;

    always @(negedge clk) begin
        #2;
        pattern_count = pattern_count + 1;
        case (pattern)
            0: pay_ready = 1'b1;
            1: pay_ready = $random(seed);
            2: pay_ready = (pattern_count % 60) >= 50;
            3: pay_ready = pattern_count[0];
            4: pay_ready = ($unsigned($random(seed)) % 10) == 0;
            5: pay_ready = (pattern_count % 7) != 3;
            default: pay_ready = 1'b0;
        endcase
    end

    // link monitor
    integer       receiving;
    integer       beat;
    integer       done_count;
    integer       beats_total;
    reg           held_valid;
    reg  [127:0]  held_data;
    reg  [3:0]    held_flags;
    reg  [255:0]  column_bits;
    reg           done_expected;
    integer       first_beat_cycle;
    reg  [1:0]    done_status;

    initial begin
        receiving = 0;
        beat = 0;
        done_count = 0;
        beats_total = 0;
        held_valid = 1'b0;
        done_expected = 1'b0;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            check(C_DONE, {cw_done, cw_done ? {cw_unconf, cw_fail} : 2'b00}, {done_expected, done_expected ? done_status : 2'b00}, "codeword done pulse");
            if (cw_done)
                done_count = done_count + 1;
            done_expected = 1'b0;
            if (held_valid) begin
                check(C_STABLE, pay_valid, 1, "valid held until transfer");
                check(C_STABLE, pay_data == held_data, 1, "data held until transfer");
                check(C_STABLE, {pay_first, pay_last, pay_status}, held_flags, "flags held until transfer");
            end
            held_valid = pay_valid && !pay_ready;
            held_data = pay_data;
            held_flags = {pay_first, pay_last, pay_status};
            if (pay_valid && pay_ready) begin
                if (beat == 0)
                    first_beat_cycle = cycle;
                if (beat == 113 && pattern == 0)
                    check(C_ORDER, cycle - first_beat_cycle, 113, "one beat a cycle with ready high");
                column_bits = columns[receiving * 57 + beat / 2];
                check(C_DATA, pay_data == (beat % 2 ? column_bits[255:128] : column_bits[127:0]), 1, "beat data");
                check(C_FLAGS, {pay_first, pay_status}, {first[receiving], status[receiving]}, "beat first and status");
                check(C_ORDER, pay_last, beat == 113, "last beat flag");
                beats_total = beats_total + 1;
                beat = beat + 1;
                if (beat == 114) begin
                    done_expected = 1'b1;
                    done_status = status[receiving];
                    receiving = receiving + 1;
                    beat = 0;
                end
            end
        end else begin
            held_valid = 1'b0;
            done_expected = 1'b0;
        end
    end

    // no beat is offered while the payload unit is in reset
    reg           reset_seen;

    always @(posedge clk) begin
        if (reset_seen)
            check(C_RESET, pay_valid, 0, "pay_valid in reset");
        reset_seen = !rst_n;
    end

    // status pulses
    task send_status;
        input integer word;
        begin
            @(negedge clk);
            #1;
            pl_status_valid = 1'b1;
            pl_fail = status[word][0];
            pl_unconf = status[word][1];
            pl_first = first[word];
            @(negedge clk);
            #1;
            pl_status_valid = 1'b0;
            pl_fail = 1'bx;
            pl_unconf = 1'bx;
            pl_first = 1'bx;
        end
    endtask

    // payload reads of one codeword in a random column order
    integer       order [0:56];
    integer       swap;
    integer       j;
    integer       gap;

    task write_codeword;
        input integer word;
        input integer status_at;
        begin
            for (j = 0; j < 57; j = j + 1)
                order[j] = j;
            for (j = 56; j > 0; j = j - 1) begin
                k = $unsigned($random(seed)) % (j + 1);
                swap = order[j];
                order[j] = order[k];
                order[k] = swap;
            end
            for (j = 0; j < 57; j = j + 1) begin
                if (j == status_at)
                    send_status(word);
                @(negedge clk);
                #1;
                pl_wr = 1'b1;
                pl_col = order[j];
                schedule_column(word * 57 + order[j]);
                @(negedge clk);
                #1;
                pl_wr = 1'b0;
                pl_col = 6'bx;
                check(C_EMPTY, pl_empty, 0, "not empty after a payload read");
                gap = $unsigned($random(seed)) % 4;
                if (gap == 3)
                    gap = 0;
                for (k = 0; k < gap; k = k + 1)
                    @(negedge clk);
            end
            if (status_at == 57)
                send_status(word);
        end
    endtask

    task wait_empty;
        integer limit;
        begin
            limit = 0;
            @(negedge clk);
            while (!pl_empty && limit < 20000) begin
                @(negedge clk);
                limit = limit + 1;
            end
            check(C_EMPTY, pl_empty, 1, "buffer drained");
        end
    endtask

    task wait_received;
        input integer count;
        integer limit;
        begin
            limit = 0;
            while (receiving < count && limit < 20000) begin
                @(negedge clk);
                limit = limit + 1;
            end
            check(C_COUNT, receiving, count, "codewords received");
        end
    endtask

    integer       w;
    integer       stalled;

    initial begin
        errors = 0;
        checks = 0;
        pattern = 0;
        pattern_count = 0;
        reset_seen = 1'b0;
        rst_n = 1'b0;
        pl_wr = 1'b0;
        pl_col = 6'd0;
        pl_status_valid = 1'b0;
        pl_fail = 1'b0;
        pl_unconf = 1'b0;
        pl_first = 1'b0;
        pay_ready = 1'b1;
        repeat (5) @(negedge clk);
        #1;
        rst_n = 1'b1;
        @(negedge clk);
        check(C_EMPTY, pl_empty, 1, "empty after reset");

        // codewords 0 to 4, one ready pattern each, status at different points
        write_codeword(0, 57);
        wait_received(1);
        wait_empty;
        pattern = 1;
        write_codeword(1, 0);
        wait_empty;
        pattern = 2;
        write_codeword(2, 30);
        wait_empty;
        pattern = 3;
        write_codeword(3, 56);
        // the next codeword's status arrives while this one drains
        send_status(4);
        wait_empty;
        pattern = 4;
        write_codeword(4, 100);
        wait_empty;
        wait_received(5);
        repeat (2) @(negedge clk);
        check(C_COUNT, done_count, 5, "done pulses");

        // core reset in the middle of a drain
        pattern = 5;
        write_codeword(RESET_CODEWORD, 57);
        while (!(receiving == RESET_CODEWORD && beat == 40))
            @(negedge clk);
        #1;
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        #1;
        rst_n = 1'b1;
        check(C_RESET, beat, 40, "no beat during reset");
        receiving = RESET_CODEWORD + 1;
        beat = 0;

        // payload read in the first cycle after the reset
        pattern = 0;
        write_codeword(RESET_CODEWORD + 1, 57);
        wait_received(RESET_CODEWORD + 2);
        wait_empty;

        // held back for 500 cycles, then released
        pattern = 6;
        write_codeword(RESET_CODEWORD + 2, 10);
        repeat (500) @(negedge clk);
        check(C_STABLE, pay_valid && receiving == RESET_CODEWORD + 2 && beat == 0, 1, "first beat waits");
        pattern = 0;
        wait_received(RESET_CODEWORD + 3);
        wait_empty;

        check(C_COUNT, done_count, 7, "done pulses");
        check(C_COUNT, beats_total, 7 * 114 + 40, "beats");
        $display("payload: %0d codewords, %0d beats", receiving, beats_total);
        if (errors == 0)
            $display("PASS tb_payload: %0d checks", checks);
        else
            $display("FAIL tb_payload: %0d of %0d checks failed", errors, checks);
        $finish;
    end

    initial begin
        #(64'd200_000_000);
        $display("FAIL tb_payload: timeout");
        $finish;
    end

endmodule
