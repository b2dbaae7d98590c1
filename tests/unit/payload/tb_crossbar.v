`timescale 1ps/1ps

module tb_crossbar;

    localparam C_ROTATE = 1;
    localparam C_LOAD = 2;
    localparam C_HOLD = 3;
    localparam C_COVER = 4;

    reg           clk;
    reg           rst_n;
    reg  [383:0]  xout0;
    reg  [383:0]  xout1;
    reg  [383:0]  xout2;
    reg  [383:0]  xout3;
    reg           iss_valid;
    reg  [7:0]    iss_delta;
    reg           ld_inject;
    reg  [1535:0] ld_data;
    wire [1535:0] xin;

    integer       mutate;
    integer       errors;
    integer       checks;
    integer       seed;

    initial begin
        clk = 1'b0;
        forever #500 clk = ~clk;
    end

    ldpc_crossbar u_crossbar (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (1'b0),
        .xout0       (xout0),
        .xout1       (xout1),
        .xout2       (xout2),
        .xout3       (xout3),
        .iss_valid   (iss_valid),
        .iss_delta   (iss_delta),
        .ld_inject   (ld_inject),
        .ld_data     (ld_data),
        .xin         (xin)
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

    function [1535:0] random_word;
        input integer dummy;
        integer k;
        begin
            for (k = 0; k < 48; k = k + 1)
                random_word[32*k +: 32] = $random(seed);
        end
    endfunction

    // reference rotate, lane i takes lane (i + delta) mod 256
    function [1535:0] rotate;
        input [1535:0] value;
        input [7:0]    delta;
        integer i;
        begin
            for (i = 0; i < 256; i = i + 1)
                rotate[6*i +: 6] = value[6*((i + delta) % 256) +: 6];
        end
    endfunction

    // per-cycle history, indexed by cycle mod 16
    reg  [1535:0] xout_history [0:15];
    reg  [1535:0] load_history [0:15];
    reg           valid_history [0:15];
    reg           inject_history [0:15];
    reg  [7:0]    delta_history [0:15];
    reg  [1535:0] expected;
    reg           known;
    reg  [255:0]  deltas_seen;
    integer       cycle;
    integer       rotations;
    integer       loads;
    integer       holds;
    integer       n;
    integer       choice;
    reg  [1535:0] word;

    initial begin
        if (!$value$plusargs("mutate=%d", mutate))
            mutate = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 11;
        errors = 0;
        checks = 0;
        rotations = 0;
        loads = 0;
        holds = 0;
        known = 1'b0;
        deltas_seen = 256'd0;
        cycle = 16;
        for (n = 0; n < 16; n = n + 1) begin
            valid_history[n] = 1'b0;
            inject_history[n] = 1'b0;
        end
        rst_n = 1'b0;
        iss_valid = 1'b0;
        ld_inject = 1'b0;
        iss_delta = 8'd0;
        {xout3, xout2, xout1, xout0} = 1536'd0;
        ld_data = 1536'd0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        for (n = 0; n < 20000; n = n + 1) begin
            @(negedge clk);
            cycle = cycle + 1;

            // output of the command issued five cycles ago
            if (valid_history[(cycle - 5) % 16]) begin
                expected = rotate(xout_history[(cycle - 2) % 16], delta_history[(cycle - 5) % 16]);
                known = 1'b1;
                rotations = rotations + 1;
                check(C_ROTATE, xin == expected, 1, "rotated word");
                deltas_seen[delta_history[(cycle - 5) % 16]] = 1'b1;
            end else if (inject_history[(cycle - 5) % 16]) begin
                expected = load_history[(cycle - 1) % 16];
                known = 1'b1;
                loads = loads + 1;
                check(C_LOAD, xin == expected, 1, "injected load word");
            end else if (known) begin
                holds = holds + 1;
                check(C_HOLD, xin == expected, 1, "output held");
            end

            // inputs of this cycle
            word = random_word(0);
            {xout3, xout2, xout1, xout0} = word;
            xout_history[cycle % 16] = word;
            word = random_word(0);
            ld_data = word;
            load_history[cycle % 16] = word;
            choice = $unsigned($random(seed)) % 10;
            iss_valid = (choice < 6);
            ld_inject = (choice == 6 || choice == 7);
            iss_delta = (n < 256) ? n : $random(seed);
            valid_history[cycle % 16] = iss_valid;
            inject_history[cycle % 16] = ld_inject;
            delta_history[cycle % 16] = iss_delta;
        end

        check(C_COVER, deltas_seen == {256{1'b1}}, 1, "every rotation amount");
        check(C_COVER, rotations > 1000 && loads > 1000 && holds > 1000, 1, "every kind of cycle");
        $display("crossbar: %0d rotations, %0d loads, %0d holds checked", rotations, loads, holds);
        if (errors == 0)
            $display("PASS tb_crossbar: %0d checks", checks);
        else
            $display("FAIL tb_crossbar: %0d of %0d checks failed", errors, checks);
        $finish;
    end

endmodule
