// random command streams for one copy of the sign unit, by the sequencer's
// rules: matrices of 69 to 128 entries in layers of 12 to a set size, each
// iteration in entry order, first entries of layers 12 or more cycles
// apart, phase-2 runs six cycles after their layer's last entry and done
// before the next run starts, random stalls and gaps, and a new matrix after
// some codewords, once the block is idle
module sign_port_probe;
    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         edge_valid = 1'b0;
    reg  [7:0]  edge_index = 8'd0;
    reg         edge_fetch = 1'b0;
    reg  [63:0] new_sign = 64'd0;
    reg         p2_valid = 1'b0;
    reg  [7:0]  p2_edge = 8'd0;
    reg         p2_first = 1'b0;
    wire        ram_ce;
    wire        ram_we;
    wire [5:0]  ram_addr;
    wire [255:0] ram_wdata;
    reg  [255:0] ram_rdata = 256'd0;
    wire        forced;
    wire        held;
    wire        miss;
    wire [63:0] old_sign;
    wire [63:0] p2_sign;

    `UNIT u_unit (.probe_forced(forced), .probe_held(held), .probe_new_word(), .probe_p2_need(),
        .probe_cur_valid(), .probe_p2_word_valid(),
        .ram_ce(ram_ce), .ram_we(ram_we), .ram_addr(ram_addr), .ram_wdata(ram_wdata), .ram_rdata(ram_rdata),
        .clk(clk), .rst_n(rst_n), .scan_enable(1'b0), .edge_valid(edge_valid), .edge_index(edge_index),
        .edge_fetch(edge_fetch), .new_sign(new_sign), .old_sign(old_sign), .p2_valid(p2_valid),
        .p2_edge(p2_edge), .p2_first(p2_first), .p2_sign(p2_sign), .miss(miss));

    // sign memory
    reg [255:0] memory [0:63];
    always @(posedge clk) begin
        if (ram_ce && ram_we)
            memory[ram_addr] <= ram_wdata;
        if (ram_ce && !ram_we)
            ram_rdata <= memory[ram_addr];
    end

    integer cycles;
    integer stall;
    integer gap;
    integer largest;
    integer cycle;
    integer sizes [0:63];
    integer layers;
    integer count;
    integer layer;
    integer left;
    integer iteration;
    integer next_edge;
    integer layer_start;
    integer since_first;
    integer start_wait;
    integer pending_first;
    integer pending_last;
    integer run_next;
    integer run_end;
    integer running;
    integer forced_count;
    integer held_count;
    integer miss_count;
    integer wrong;
    integer old_checks;
    integer p2_checks;
    integer iterations;
    integer k;
    reg     last_edge;
    reg     matrix_wait;

    // reference: the last new sign of every entry
    reg [63:0] reference [0:255];
    reg        pipe_valid [1:5];
    reg        pipe_fetch [1:5];
    reg [7:0]  pipe_edge [1:5];
    reg        p2_check;
    reg [7:0]  p2_check_edge;

    task new_matrix;
        integer size;
        integer target;
        begin
            layers = 0;
            count = 0;
            target = 69 + $urandom % 60;
            while (count < target || layers < 2) begin
                size = 12 + $urandom % (largest - 11);
                sizes[layers] = size;
                count = count + size;
                layers = layers + 1;
            end
            layer = 0;
            left = sizes[0];
        end
    endtask

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 300000;
        if (!$value$plusargs("stall=%d", stall)) stall = 0;
        if (!$value$plusargs("gap=%d", gap)) gap = 20;
        if (!$value$plusargs("largest=%d", largest)) largest = 20;
        forced_count = 0;
        held_count = 0;
        miss_count = 0;
        wrong = 0;
        old_checks = 0;
        p2_checks = 0;
        iterations = 0;
        p2_check = 1'b0;
        matrix_wait = 1'b0;
        for (k = 1; k <= 5; k = k + 1)
            pipe_valid[k] = 1'b0;
        new_matrix;
        iteration = 0;
        next_edge = 0;
        layer_start = 0;
        since_first = 15;
        start_wait = 0;
        pending_first = -1;
        running = 0;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            #1 clk = 1'b1;
            #1 clk = 1'b0;
        end
        $display("PROBE forced %0d held %0d miss %0d wrong %0d old-sign checks %0d phase-2 checks %0d iterations %0d",
                 forced_count, held_count, miss_count, wrong, old_checks, p2_checks, iterations);
        $finish;
    end

    // checks at the rising edge
    always @(posedge clk) begin
        if (rst_n) begin
            if (forced) forced_count = forced_count + 1;
            if (held) held_count = held_count + 1;
            if (miss) miss_count = miss_count + 1;
            if (pipe_valid[4] && pipe_fetch[4]) begin
                old_checks = old_checks + 1;
                if (old_sign !== reference[pipe_edge[4]]) wrong = wrong + 1;
            end
            if (p2_check) begin
                p2_checks = p2_checks + 1;
                if (p2_sign !== reference[p2_check_edge]) wrong = wrong + 1;
            end
        end
        if (pipe_valid[5])
            reference[pipe_edge[5]] = new_sign;
        for (k = 5; k > 1; k = k - 1) begin
            pipe_valid[k] = pipe_valid[k-1];
            pipe_fetch[k] = pipe_fetch[k-1];
            pipe_edge[k] = pipe_edge[k-1];
        end
        pipe_valid[1] = edge_valid;
        pipe_fetch[1] = edge_fetch;
        pipe_edge[1] = edge_index;
        p2_check = p2_valid;
        p2_check_edge = p2_edge;
    end

    // commands at the falling edge
    always @(negedge clk) begin
        if (cycle < 3) begin
            rst_n = 1'b0;
        end else begin
            rst_n = 1'b1;
            if (since_first < 15)
                since_first = since_first + 1;
            new_sign = {$urandom, $urandom};

            // phase 2: a run starts six cycles after its layer's last entry
            p2_valid = 1'b0;
            p2_first = 1'b0;
            if (start_wait > 0)
                start_wait = start_wait - 1;
            if (start_wait == 0 && pending_first >= 0) begin
                p2_valid = 1'b1;
                p2_first = 1'b1;
                p2_edge = pending_first;
                running = pending_first != pending_last;
                run_next = pending_first + 1;
                run_end = pending_last;
                pending_first = -1;
            end else if (running && (pending_first >= 0 || ($urandom % 100) >= gap)) begin
                p2_valid = 1'b1;
                p2_edge = run_next;
                running = run_next != run_end;
                run_next = run_next + 1;
            end

            // phase 1: a layer's last entry waits until the running phase-2
            // run ends within five cycles
            edge_valid = 1'b0;
            last_edge = left == 1;
            // a matrix is written only while the block is idle
            if (matrix_wait && !running && pending_first < 0) begin
                matrix_wait = 1'b0;
                new_matrix;
            end
            if (!matrix_wait && ($urandom % 100) >= stall
                && !(next_edge == layer_start && since_first < 12)
                && !(last_edge && running && run_end - run_next + 1 > 5)
                && !(last_edge && pending_first >= 0))
                edge_valid = 1'b1;
            edge_index = next_edge;
            edge_fetch = iteration != 0;
            if (edge_valid) begin
                if (next_edge == layer_start)
                    since_first = 0;
                if (last_edge) begin
                    pending_first = layer_start;
                    pending_last = next_edge;
                    start_wait = 6;
                end
                left = left - 1;
                next_edge = next_edge + 1;
                if (left == 0) begin
                    layer = layer + 1;
                    layer_start = next_edge;
                    if (layer == layers) begin
                        layer = 0;
                        layer_start = 0;
                        next_edge = 0;
                        iteration = iteration + 1;
                        iterations = iterations + 1;
                        if (iteration == 4) begin
                            iteration = 0;
                            if ($urandom % 4 == 0)
                                matrix_wait = 1'b1;
                        end
                    end
                    left = sizes[layer];
                end
            end
        end
    end
endmodule
