`timescale 1ps/1ps

module tb_ring;

    localparam CORE_HALF = 500;
    localparam RING_HALF = 5015;

    localparam A_ID = 16'h0000;
    localparam A_CTRL = 16'h0001;
    localparam A_STATUS = 16'h0002;
    localparam A_DFE_TAPS = 16'h0004;
    localparam A_LLR_SCALE = 16'h0005;
    localparam A_MS_OFFSET = 16'h0006;
    localparam A_TABLE_LO = 16'h0007;
    localparam A_TABLE_HI = 16'h0008;
    localparam A_CW_DONE = 16'h0010;
    localparam A_CW_FAIL = 16'h0011;
    localparam A_CW_UNCONF = 16'h0012;
    localparam A_CW_LOST = 16'h0013;
    localparam A_ITER_MAX = 16'h0014;
    localparam A_CW_CYCLES = 16'h0015;
    localparam A_RING_DROPS = 16'h0016;
    localparam TABLE_LO_RESET = 32'h1CD5_A0A2;
    localparam TABLE_HI_RESET = 32'h0000_020F;

    // check ids, one per kind of check, for the mutation runs
    localparam C_RESP = 1;
    localparam C_READ = 2;
    localparam C_ERROR = 3;
    localparam C_FORWARD = 4;
    localparam C_SETTING = 5;
    localparam C_DROP = 6;
    localparam C_RING_RESET = 7;
    localparam C_CORE_RESET = 8;
    localparam C_SYNC = 9;
    localparam C_COUNTER = 10;
    localparam C_MATRIX = 11;
    localparam C_QUIET = 12;
    localparam C_ONCE = 13;
    localparam C_W1C = 14;
    localparam C_BOTH_RESET = 15;

    reg         core_clk;
    reg         ring_clk;
    reg         core_rst_raw_n;
    reg         ring_rst_raw_n;
    wire        core_rst_n;
    wire        ring_rst_n;

    reg         in_valid;
    reg  [3:0]  in_hop;
    reg         in_resp;
    reg         in_write;
    reg         in_error;
    reg  [15:0] in_addr;
    reg  [31:0] in_data;
    wire        out_valid;
    wire [3:0]  out_hop;
    wire        out_resp;
    wire        out_write;
    wire        out_error;
    wire [15:0] out_addr;
    wire [31:0] out_data;

    wire        rq_start;
    wire        rq_write;
    wire [15:0] rq_addr;
    wire [31:0] rq_wdata;
    wire        rq_busy;
    wire        rs_valid;
    wire        rs_error;
    wire [31:0] rs_rdata;
    wire [31:0] ring_drops;

    wire        acc_valid;
    wire        acc_write;
    wire [15:0] acc_addr;
    wire [31:0] acc_wdata;
    wire        acc_done;
    wire        acc_error;
    wire [31:0] acc_rdata;

    wire        enable;
    wire [5:0]  set_tap1;
    wire [5:0]  set_tap2;
    wire [5:0]  set_scale;
    wire [2:0]  set_offset;
    wire [39:0] set_table;
    wire        mx_req;
    wire        mx_write;
    wire [7:0]  mx_addr;
    wire [31:0] mx_wdata;
    wire        commit;

    reg         mx_ack;
    reg  [31:0] mx_rdata;
    reg         matrix_valid;
    reg         chk_busy;
    reg         seq_idle;
    reg         input_idle;
    reg         pl_empty;
    reg         iter_len_valid;
    reg  [15:0] iter_len;
    reg         cw_cycles_valid;
    reg  [15:0] cw_cycles;
    reg         cw_lost;
    reg         overrun;
    reg         truncated;
    reg         cw_done;
    reg         cw_fail;
    reg         cw_unconf;

    integer     mutate;
    integer     errors;
    integer     checks;
    integer     seed;

    // clocks, the ring period is not a multiple of the core period so the
    // phase between them drifts over the run
    initial begin
        core_clk = 1'b0;
        forever #(CORE_HALF) core_clk = ~core_clk;
    end

    initial begin
        ring_clk = 1'b0;
        #(1234);
        forever #(RING_HALF) ring_clk = ~ring_clk;
    end

    // devices
    ldpc_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_raw_n),
        .rst_out_n (core_rst_n)
    );

    ldpc_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_raw_n),
        .rst_out_n (ring_rst_n)
    );

    ldpc_ring_node u_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (in_valid),
        .ring_in_hop    (in_hop),
        .ring_in_resp   (in_resp),
        .ring_in_write  (in_write),
        .ring_in_error  (in_error),
        .ring_in_addr   (in_addr),
        .ring_in_data   (in_data),
        .ring_out_valid (out_valid),
        .ring_out_hop   (out_hop),
        .ring_out_resp  (out_resp),
        .ring_out_write (out_write),
        .ring_out_error (out_error),
        .ring_out_addr  (out_addr),
        .ring_out_data  (out_data),
        .rq_start       (rq_start),
        .rq_write       (rq_write),
        .rq_addr        (rq_addr),
        .rq_wdata       (rq_wdata),
        .rq_busy        (rq_busy),
        .rs_valid       (rs_valid),
        .rs_error       (rs_error),
        .rs_rdata       (rs_rdata),
        .ring_drops     (ring_drops)
    );

    ldpc_ring_bridge u_bridge (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .rq_start   (rq_start),
        .rq_write   (rq_write),
        .rq_addr    (rq_addr),
        .rq_wdata   (rq_wdata),
        .rq_busy    (rq_busy),
        .rs_valid   (rs_valid),
        .rs_error   (rs_error),
        .rs_rdata   (rs_rdata),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .acc_valid  (acc_valid),
        .acc_write  (acc_write),
        .acc_addr   (acc_addr),
        .acc_wdata  (acc_wdata),
        .acc_done   (acc_done),
        .acc_error  (acc_error),
        .acc_rdata  (acc_rdata)
    );

    ldpc_regs u_regs (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .acc_valid       (acc_valid),
        .acc_write       (acc_write),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .acc_done        (acc_done),
        .acc_error       (acc_error),
        .acc_rdata       (acc_rdata),
        .enable          (enable),
        .set_tap1        (set_tap1),
        .set_tap2        (set_tap2),
        .set_scale       (set_scale),
        .set_offset      (set_offset),
        .set_table       (set_table),
        .mx_req          (mx_req),
        .mx_write        (mx_write),
        .mx_addr         (mx_addr),
        .mx_wdata        (mx_wdata),
        .commit          (commit),
        .mx_ack          (mx_ack),
        .mx_rdata        (mx_rdata),
        .matrix_valid    (matrix_valid),
        .chk_busy        (chk_busy),
        .mx_error        (1'b0),
        .mx_error_code   (4'd0),
        .seq_idle        (seq_idle),
        .iter_len_valid  (iter_len_valid),
        .iter_len        (iter_len),
        .cw_cycles_valid (cw_cycles_valid),
        .cw_cycles       (cw_cycles),
        .cw_lost         (cw_lost),
        .overrun         (overrun),
        .truncated       (truncated),
        .input_idle      (input_idle),
        .cw_done         (cw_done),
        .cw_fail         (cw_fail),
        .cw_unconf       (cw_unconf),
        .pl_empty        (pl_empty)
    );

    // checking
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
                if (errors < 30)
                    $display("FAIL [%0d] %0s: got %h expected %h at %0t", id, what, got, wanted, $time);
            end
        end
    endtask

    // matrix side of the sequencer, acknowledges after a few cycles
    reg  [31:0] matrix_mem [0:255];
    reg  [1:0]  mx_state;
    reg  [7:0]  mx_wait;
    reg  [7:0]  mx_delay;
    reg  [11:0] check_count;
    reg  [11:0] check_length;
    integer     mx_writes;
    integer     i;

    initial begin
        for (i = 0; i < 256; i = i + 1)
            matrix_mem[i] = 32'd0;
        mx_delay = 8'd3;
        mx_writes = 0;
        check_length = 12'd20;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            mx_state <= 2'd0;
            mx_ack <= 1'b0;
            matrix_valid <= 1'b0;
            chk_busy <= 1'b0;
            check_count <= 12'd0;
        end else begin
            mx_ack <= 1'b0;
            case (mx_state)
                2'd0: begin
                    if (mx_req) begin
                        mx_wait <= mx_delay;
                        mx_state <= 2'd1;
                    end
                end
                2'd1: begin
                    if (mx_wait == 8'd0) begin
                        mx_ack <= 1'b1;
                        mx_rdata <= matrix_mem[mx_addr];
                        if (mx_write) begin
                            matrix_mem[mx_addr] <= mx_wdata;
                            matrix_valid <= 1'b0;
                            mx_writes = mx_writes + 1;
                        end
                        mx_state <= 2'd2;
                    end else begin
                        mx_wait <= mx_wait - 8'd1;
                    end
                end
                default: begin
                    if (!mx_req)
                        mx_state <= 2'd0;
                end
            endcase
            if (commit) begin
                chk_busy <= 1'b1;
                check_count <= check_length;
            end else if (chk_busy) begin
                check_count <= check_count - 12'd1;
                if (check_count == 12'd1) begin
                    chk_busy <= 1'b0;
                    matrix_valid <= 1'b1;
                end
            end
        end
    end

    // the matrix request stays up until its acknowledge
    always @(posedge core_clk) begin
        if (mx_ack && core_rst_n)
            check(C_MATRIX, mx_req, 1, "request held until acknowledge");
    end

    // core accesses seen, for the reset checks
    integer     access_count;
    time        last_access_time;
    time        core_release_time;

    initial begin
        access_count = 0;
        last_access_time = 0;
        core_release_time = 0;
    end

    always @(posedge core_clk) begin
        if (acc_valid && core_rst_n) begin
            access_count = access_count + 1;
            last_access_time = $time;
        end
    end

    always @(posedge core_rst_n) begin
        core_release_time = $time;
    end

    // both resets at the logic move only at a rising edge of their clock
    time        core_rise_time;
    time        ring_rise_time;

    initial begin
        core_rise_time = 0;
        ring_rise_time = 0;
    end

    always @(posedge core_clk)
        core_rise_time = $time;

    always @(posedge ring_clk)
        ring_rise_time = $time;

    always @(core_rst_n)
        check(C_SYNC, $time == core_rise_time, 1, "core reset moved between core edges");

    always @(ring_rst_n)
        check(C_SYNC, $time == ring_rise_time, 1, "ring reset moved between ring edges");

    // ring monitor: forwarded flits one cycle later, responses collected
    reg         last_valid;
    reg  [3:0]  last_hop;
    reg         last_resp;
    reg         last_write;
    reg         last_error;
    reg  [15:0] last_addr;
    reg  [31:0] last_data;
    reg         last_reset_n;
    integer     resp_count;
    reg         answer_write [0:4095];
    reg         answer_error [0:4095];
    reg  [15:0] answer_addr [0:4095];
    reg  [31:0] answer_data [0:4095];
    time        answer_time [0:4095];

    initial begin
        resp_count = 0;
        last_valid = 1'b0;
        last_reset_n = 1'b0;
    end

    always @(posedge ring_clk) begin
        if (last_reset_n && last_valid && (last_resp || last_hop != 4'd0)) begin
            check(C_FORWARD, out_valid, 1, "forwarded valid");
            check(C_FORWARD, out_hop, last_resp ? last_hop : last_hop - 4'd1, "forwarded hop");
            check(C_FORWARD, {out_resp, out_write, out_error}, {last_resp, last_write, last_error}, "forwarded flags");
            check(C_FORWARD, out_addr, last_addr, "forwarded address");
            check(C_FORWARD, out_data, last_data, "forwarded data");
        end else if (out_valid) begin
            check(C_RESP, {out_resp, out_hop}, {1'b1, 4'd0}, "response resp and hop");
            answer_write[resp_count] = out_write;
            answer_error[resp_count] = out_error;
            answer_addr[resp_count] = out_addr;
            answer_data[resp_count] = out_data;
            answer_time[resp_count] = $time;
            resp_count = resp_count + 1;
        end
        last_valid = in_valid;
        last_hop = in_hop;
        last_resp = in_resp;
        last_write = in_write;
        last_error = in_error;
        last_addr = in_addr;
        last_data = in_data;
        last_reset_n = ring_rst_n;
    end

    // no flit leaves after an edge at which the node is in reset, and valid
    // moves only at a ring edge
    reg         reset_at_edge;

    always @(posedge ring_clk) begin
        reset_at_edge = !ring_rst_n;
        #1;
        if (reset_at_edge)
            check(C_QUIET, out_valid, 0, "ring_out_valid in ring reset");
    end

    always @(out_valid)
        check(C_QUIET, $time == ring_rise_time, 1, "ring_out_valid moved between ring edges");

    // ring driving, changes at the falling edge
    task flit;
        input [3:0]  hop;
        input        resp;
        input        write;
        input [15:0] addr;
        input [31:0] data;
        begin
            @(negedge ring_clk);
            in_valid = 1'b1;
            in_hop = hop;
            in_resp = resp;
            in_write = write;
            in_error = 1'b0;
            in_addr = addr;
            in_data = data;
            @(negedge ring_clk);
            in_valid = 1'b0;
        end
    endtask

    task ring_cycles;
        input integer n;
        integer k;
        begin
            for (k = 0; k < n; k = k + 1)
                @(negedge ring_clk);
        end
    endtask

    task wait_response;
        input  integer mark;
        integer        k;
        begin
            k = 0;
            while (resp_count == mark && k < 400) begin
                @(negedge ring_clk);
                k = k + 1;
            end
            check(C_RESP, resp_count, mark + 1, "response count");
        end
    endtask

    // one access over the ring, checked for its answer
    task access;
        input         write;
        input  [15:0] addr;
        input  [31:0] wdata;
        input         error_expected;
        output [31:0] rdata;
        integer       mark;
        begin
            mark = resp_count;
            flit(4'd0, 1'b0, write, addr, wdata);
            wait_response(mark);
            check(C_RESP, {answer_write[mark], answer_addr[mark]}, {write, addr}, "response write and address");
            check(C_ERROR, answer_error[mark], error_expected, "response error");
            if (write)
                check(C_RESP, answer_data[mark], wdata, "write response data");
            else if (error_expected)
                check(C_ERROR, answer_data[mark], 0, "error read data");
            rdata = answer_data[mark];
            ring_cycles(4);
            check(C_ONCE, resp_count, mark + 1, "one response only");
        end
    endtask

    task read_expect;
        input [15:0] addr;
        input [31:0] expected;
        input integer id;
        reg   [31:0] value;
        begin
            access(1'b0, addr, 32'd0, 1'b0, value);
            check(id, value, expected, "read value");
        end
    endtask

    task write_ok;
        input [15:0] addr;
        input [31:0] data;
        reg   [31:0] value;
        begin
            access(1'b1, addr, data, 1'b0, value);
        end
    endtask

    task write_error;
        input [15:0] addr;
        input [31:0] data;
        reg   [31:0] value;
        begin
            access(1'b1, addr, data, 1'b1, value);
        end
    endtask

    task read_error;
        input [15:0] addr;
        reg   [31:0] value;
        begin
            access(1'b0, addr, 32'd0, 1'b1, value);
        end
    endtask

    localparam P_OVERRUN = 0;
    localparam P_TRUNCATED = 1;
    localparam P_LOST = 2;
    localparam P_DONE = 3;

    task core_pulse;
        input integer which;
        begin
            @(negedge core_clk);
            case (which)
                P_OVERRUN: overrun = 1'b1;
                P_TRUNCATED: truncated = 1'b1;
                P_LOST: cw_lost = 1'b1;
                default: cw_done = 1'b1;
            endcase
            @(negedge core_clk);
            overrun = 1'b0;
            truncated = 1'b0;
            cw_lost = 1'b0;
            cw_done = 1'b0;
        end
    endtask

    task check_reset_values;
        input integer id;
        begin
            read_expect(A_ID, 32'h4C445043, id);
            read_expect(A_CTRL, 32'd0, id);
            read_expect(A_DFE_TAPS, 32'd0, id);
            read_expect(A_LLR_SCALE, 32'd15, id);
            read_expect(A_MS_OFFSET, 32'd1, id);
            read_expect(A_TABLE_LO, TABLE_LO_RESET, id);
            read_expect(A_TABLE_HI, TABLE_HI_RESET, id);
            read_expect(A_CW_DONE, 32'd0, id);
            read_expect(A_CW_FAIL, 32'd0, id);
            read_expect(A_CW_UNCONF, 32'd0, id);
            read_expect(A_CW_LOST, 32'd0, id);
            read_expect(A_ITER_MAX, 32'd0, id);
            read_expect(A_CW_CYCLES, 32'd0, id);
        end
    endtask

    // reset helpers, each held for the specification's minimum of four cycles
    // The first edge after the pin falls samples it, and the reset reaches the
    // logic at the second. A pin that falls exactly at an edge may be taken at
    // that edge, so the first edge is not checked then.
    task core_reset;
        time fall;
        reg  at_edge;
        begin
            fall = $time;
            core_rst_raw_n = 1'b0;
            #1;
            check(C_SYNC, core_rst_n, 1, "core reset held until an edge");
            at_edge = (core_rise_time == fall);
            @(posedge core_clk);
            #1;
            if (!at_edge)
                check(C_SYNC, core_rst_n, 1, "core reset held at the first edge");
            @(posedge core_clk);
            #1;
            check(C_SYNC, core_rst_n, 0, "core reset asserted at the second edge");
            #(fall + 8*CORE_HALF - $time);
            core_rst_raw_n = 1'b1;
        end
    endtask

    task ring_reset;
        time fall;
        reg  at_edge;
        begin
            fall = $time;
            ring_rst_raw_n = 1'b0;
            #1;
            check(C_SYNC, ring_rst_n, 1, "ring reset held until an edge");
            at_edge = (ring_rise_time == fall);
            @(posedge ring_clk);
            #1;
            if (!at_edge)
                check(C_SYNC, ring_rst_n, 1, "ring reset held at the first edge");
            @(posedge ring_clk);
            #1;
            check(C_SYNC, ring_rst_n, 0, "ring reset asserted at the second edge");
            #(fall + 8*RING_HALF - $time);
            ring_rst_raw_n = 1'b1;
        end
    endtask

    task wait_quiet;
        begin
            while (rq_busy || u_node.holding)
                @(negedge ring_clk);
            ring_cycles(2);
        end
    endtask

    // tests
    integer     n;
    integer     offset;
    integer     mark;
    integer     accesses_before;
    reg  [31:0] value;
    reg  [31:0] expected;
    reg  [31:0] written;
    reg  [31:0] previous;
    integer     answered;
    integer     carried;
    integer     lost;
    integer     late;
    integer     repeated;
    integer     after_reset;
    time        sweep_start;

    initial begin
        if (!$value$plusargs("mutate=%d", mutate))
            mutate = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 7;
        errors = 0;
        checks = 0;
        lost = 0;
        late = 0;
        repeated = 0;
        after_reset = 0;
        in_valid = 1'b0;
        in_hop = 4'd0;
        in_resp = 1'b0;
        in_write = 1'b0;
        in_error = 1'b0;
        in_addr = 16'd0;
        in_data = 32'd0;
        seq_idle = 1'b1;
        input_idle = 1'b1;
        pl_empty = 1'b1;
        iter_len_valid = 1'b0;
        iter_len = 16'd0;
        cw_cycles_valid = 1'b0;
        cw_cycles = 16'd0;
        cw_lost = 1'b0;
        overrun = 1'b0;
        truncated = 1'b0;
        cw_done = 1'b0;
        cw_fail = 1'b0;
        cw_unconf = 1'b0;
        core_rst_raw_n = 1'b1;
        ring_rst_raw_n = 1'b1;
        #(100);
        core_rst_raw_n = 1'b0;
        ring_rst_raw_n = 1'b0;
        #(20000);
        core_rst_raw_n = 1'b1;
        ring_rst_raw_n = 1'b1;

        // synchronizer release on the second rising edge
        @(posedge ring_clk);
        check(C_SYNC, ring_rst_n, 0, "ring reset held after first edge");
        @(posedge ring_clk);
        #1;
        check(C_SYNC, ring_rst_n, 1, "ring reset released after second edge");
        wait (core_rst_n === 1'b1);
        ring_cycles(6);

        // reset values
        check_reset_values(C_READ);
        read_expect(A_RING_DROPS, 32'd0, C_READ);
        read_expect(A_STATUS, 32'h0000_0100, C_READ);

        // settings
        write_ok(A_DFE_TAPS, 32'hFFFF_2A15);
        read_expect(A_DFE_TAPS, 32'h0000_2A15, C_READ);
        check(C_SETTING, {set_tap2, set_tap1}, {6'h2A, 6'h15}, "taps out");
        write_ok(A_LLR_SCALE, 32'h0000_0127);
        read_expect(A_LLR_SCALE, 32'h27, C_READ);
        check(C_SETTING, set_scale, 6'h27, "scale out");
        write_ok(A_MS_OFFSET, 32'h0000_000E);
        read_expect(A_MS_OFFSET, 32'h6, C_READ);
        check(C_SETTING, set_offset, 3'h6, "offset out");
        write_ok(A_TABLE_LO, 32'hFFFF_FFFF);
        write_ok(A_TABLE_HI, 32'h0000_0155);
        read_expect(A_TABLE_LO, 32'h3FFF_FFFF, C_READ);
        read_expect(A_TABLE_HI, 32'h155, C_READ);
        check(C_SETTING, set_table[39:30], 10'h155, "table high out");
        check(C_SETTING, set_table[29:0], 30'h3FFF_FFFF, "table low out");
        write_ok(A_CTRL, 32'h1);
        check(C_SETTING, enable, 1, "enable out");
        read_expect(A_CTRL, 32'h1, C_READ);

        // errors: unmapped, read-only, matrix and commit not allowed
        read_error(16'h0003);
        read_error(16'h0009);
        read_error(16'h000F);
        read_error(16'h0017);
        read_error(16'h0200);
        read_error(16'hFFFF);
        write_error(A_ID, 32'h0);
        write_error(A_CW_DONE, 32'h5);
        write_error(A_CW_FAIL, 32'h5);
        write_error(A_CW_UNCONF, 32'h5);
        write_error(A_CW_LOST, 32'h5);
        write_error(A_CW_CYCLES, 32'h5);
        write_error(A_RING_DROPS, 32'h5);
        write_error(16'h0003, 32'h5);
        read_expect(A_RING_DROPS, 32'd0, C_READ);
        mark = mx_writes;
        write_error(16'h0105, 32'h1234);
        check(C_MATRIX, mx_writes, mark, "matrix write refused while enabled");
        write_error(A_CTRL, 32'h2);
        read_expect(A_CTRL, 32'h1, C_ERROR);
        write_ok(A_CTRL, 32'h0);
        seq_idle = 1'b0;
        write_error(16'h0105, 32'h1234);
        write_error(A_CTRL, 32'h3);
        read_expect(A_CTRL, 32'h0, C_ERROR);
        read_expect(A_STATUS, 32'h0000_0000, C_READ);
        seq_idle = 1'b1;
        input_idle = 1'b0;
        write_error(16'h0105, 32'h1234);
        input_idle = 1'b1;
        pl_empty = 1'b0;
        write_error(16'h0105, 32'h1234);
        pl_empty = 1'b1;
        check(C_MATRIX, mx_writes, mark, "matrix writes refused");

        // matrix write, read back, commit
        for (n = 0; n < 8; n = n + 1)
            write_ok(16'h0100 + n * 31, 32'h0003_0000 + n * 32'h0101);
        check(C_MATRIX, mx_writes, mark + 8, "matrix writes done");
        for (n = 0; n < 8; n = n + 1)
            read_expect(16'h0100 + n * 31, 32'h0003_0000 + n * 32'h0101, C_MATRIX);
        check(C_MATRIX, matrix_mem[31], 32'h0003_0101, "matrix memory word");
        mx_delay = 8'd40;
        read_expect(16'h01FF, 32'd0, C_MATRIX);
        mx_delay = 8'd3;
        check_length = 12'd1000;
        write_ok(A_CTRL, 32'h2);
        read_expect(A_STATUS, 32'h0000_0300, C_MATRIX);
        mark = mx_writes;
        write_error(16'h0105, 32'h1);
        write_error(A_CTRL, 32'h2);
        check(C_MATRIX, mx_writes, mark, "matrix write refused while checking");
        ring_cycles(100);
        read_expect(A_STATUS, 32'h0000_0101, C_MATRIX);
        write_ok(A_CTRL, 32'h1);
        write_error(16'h0105, 32'h1);
        write_error(A_CTRL, 32'h3);
        read_expect(A_CTRL, 32'h1, C_ERROR);
        read_expect(16'h011F, 32'h0003_0101, C_MATRIX);
        read_expect(A_STATUS, 32'h0000_0101, C_MATRIX);
        write_ok(A_CTRL, 32'h0);

        // sticky status bits
        core_pulse(P_OVERRUN);
        read_expect(A_STATUS, 32'h0001_0101, C_W1C);
        core_pulse(P_TRUNCATED);
        read_expect(A_STATUS, 32'h0003_0101, C_W1C);
        write_ok(A_STATUS, 32'h0001_0000);
        read_expect(A_STATUS, 32'h0002_0101, C_W1C);
        write_ok(A_STATUS, 32'hFFFF_FFFF);
        read_expect(A_STATUS, 32'h0000_0101, C_W1C);

        // counters and cycle figures
        for (n = 0; n < 7; n = n + 1) begin
            @(negedge core_clk);
            cw_done = 1'b1;
            cw_fail = (n % 3 == 0);
            cw_unconf = (n % 2 == 0);
            @(negedge core_clk);
            cw_done = 1'b0;
            cw_fail = (n % 3 != 0);
            cw_unconf = 1'b1;
        end
        cw_fail = 1'b0;
        cw_unconf = 1'b0;
        core_pulse(P_LOST);
        core_pulse(P_LOST);
        read_expect(A_CW_DONE, 32'd7, C_COUNTER);
        read_expect(A_CW_FAIL, 32'd3, C_COUNTER);
        read_expect(A_CW_UNCONF, 32'd2, C_COUNTER);
        read_expect(A_CW_LOST, 32'd2, C_COUNTER);
        @(negedge core_clk);
        iter_len = 16'd280;
        iter_len_valid = 1'b1;
        @(negedge core_clk);
        iter_len = 16'd301;
        @(negedge core_clk);
        iter_len = 16'd299;
        @(negedge core_clk);
        iter_len_valid = 1'b0;
        cw_cycles = 16'd1310;
        cw_cycles_valid = 1'b1;
        @(negedge core_clk);
        cw_cycles = 16'd1290;
        @(negedge core_clk);
        cw_cycles_valid = 1'b0;
        read_expect(A_ITER_MAX, 32'd301, C_COUNTER);
        read_expect(A_CW_CYCLES, 32'd1290, C_COUNTER);
        write_ok(A_ITER_MAX, 32'h0);
        read_expect(A_ITER_MAX, 32'd0, C_COUNTER);
        @(negedge core_clk);
        iter_len = 16'd12;
        iter_len_valid = 1'b1;
        @(negedge core_clk);
        iter_len_valid = 1'b0;
        read_expect(A_ITER_MAX, 32'd12, C_COUNTER);

        accesses_before = access_count;

        // forwarding, and a response that waits for a free slot
        mark = resp_count;
        flit(4'd3, 1'b0, 1'b1, 16'h0042, 32'hDEAD_BEEF);
        flit(4'd0, 1'b1, 1'b0, 16'h0043, 32'h1234_5678);
        flit(4'd15, 1'b0, 1'b0, 16'h0044, 32'h0);
        ring_cycles(3);
        check(C_FORWARD, resp_count, mark, "no answer to forwarded flits");
        check(C_FORWARD, access_count, accesses_before, "forwarded flits reach no register");
        mark = resp_count;
        @(negedge ring_clk);
        in_valid = 1'b1;
        in_hop = 4'd0;
        in_resp = 1'b0;
        in_write = 1'b0;
        in_addr = A_ID;
        @(negedge ring_clk);
        in_hop = 4'd2;
        for (n = 0; n < 30; n = n + 1) begin
            in_addr = 16'h0300 + n;
            in_data = n;
            @(negedge ring_clk);
        end
        check(C_FORWARD, resp_count, mark, "response held behind forwarded traffic");
        in_valid = 1'b0;
        wait_response(mark);
        check(C_READ, answer_data[mark], 32'h4C445043, "held response data");

        // a request while the node is busy is dropped and counted
        wait_quiet;
        mx_delay = 8'd50;
        mark = resp_count;
        accesses_before = access_count;
        flit(4'd0, 1'b0, 1'b0, 16'h011F, 32'h0);
        flit(4'd0, 1'b0, 1'b1, A_DFE_TAPS, 32'h0000_0101);
        ring_cycles(1);
        flit(4'd0, 1'b0, 1'b0, A_ID, 32'h0);
        wait_response(mark);
        ring_cycles(20);
        check(C_DROP, resp_count, mark + 1, "only the first request answered");
        check(C_DROP, access_count, accesses_before + 1, "one core access");
        check(C_DROP, answer_data[mark], 32'h0003_0101, "first request data");
        mx_delay = 8'd3;
        read_expect(A_RING_DROPS, 32'd2, C_DROP);
        read_expect(A_DFE_TAPS, 32'h0000_2A15, C_DROP);

        // drop while the response waits for a slot
        mark = resp_count;
        @(negedge ring_clk);
        in_valid = 1'b1;
        in_hop = 4'd0;
        in_resp = 1'b0;
        in_write = 1'b0;
        in_addr = A_LLR_SCALE;
        @(negedge ring_clk);
        in_hop = 4'd1;
        for (n = 0; n < 12; n = n + 1)
            @(negedge ring_clk);
        in_hop = 4'd0;
        in_addr = A_ID;
        @(negedge ring_clk);
        in_valid = 1'b0;
        wait_response(mark);
        ring_cycles(20);
        check(C_DROP, resp_count, mark + 1, "request behind an unsent response dropped");
        read_expect(A_RING_DROPS, 32'd3, C_DROP);

        // ring reset alone at every nanosecond of a write transfer
        wait_quiet;
        write_ok(A_LLR_SCALE, 32'd40);
        previous = 32'h0000_2A15;
        for (offset = 0; offset < 100; offset = offset + 1) begin
            wait_quiet;
            written = 32'h0000_0100 + offset;
            mark = resp_count;
            accesses_before = access_count;
            @(negedge ring_clk);
            fork
                flit(4'd0, 1'b0, 1'b1, A_DFE_TAPS, written);
                begin
                    #(offset * 1000 + 3000);
                    ring_reset;
                end
            join
            @(posedge ring_rst_n);
            answered = resp_count - mark;
            carried = access_count - accesses_before;
            check(C_RING_RESET, carried <= 1 && answered <= carried, 1, "at most one access and answer");
            if (answered == 1)
                check(C_RING_RESET, {answer_error[mark], answer_data[mark]}, {1'b0, written}, "answer mark ring reset");
            // access in the first ring cycle after the reset ends
            expected = carried ? (written & 32'h3F3F) : previous;
            read_expect(A_DFE_TAPS, expected, C_RING_RESET);
            previous = expected;
            read_expect(A_LLR_SCALE, 32'd40, C_RING_RESET);
            read_expect(A_RING_DROPS, 32'd0, C_RING_RESET);
            lost = lost + (carried == 0);
            late = late + (carried == 1 && answered == 0);
        end
        $display("ring reset sweep: %0d writes lost, %0d done without answer", lost, late);
        check(C_RING_RESET, lost > 0 && late > 0, 1, "sweep reached both outcomes");

        // ring reset during a long core access, then a new request at once:
        // the late answer of the old access must not answer the new one
        wait_quiet;
        mx_delay = 8'd200;
        mark = resp_count;
        accesses_before = access_count;
        flit(4'd0, 1'b0, 1'b0, 16'h011F, 32'd0);
        while (!acc_valid)
            @(posedge core_clk);
        #(3000);
        ring_reset;
        @(posedge ring_rst_n);
        access(1'b1, A_DFE_TAPS, 32'h0000_0B0C, 1'b0, value);
        check(C_RING_RESET, access_count, accesses_before + 2, "old and new request carried out");
        check(C_RING_RESET, u_regs.set_tap1, 6'h0C, "new write done after a long access");
        read_expect(A_DFE_TAPS, 32'h0000_0B0C, C_RING_RESET);
        mx_delay = 8'd3;

        // length of an undisturbed transfer, which the core reset sweeps cover
        wait_quiet;
        mark = resp_count;
        @(negedge ring_clk);
        sweep_start = $time;
        flit(4'd0, 1'b0, 1'b1, A_DFE_TAPS, 32'd0);
        wait_response(mark);
        $display("write transfer: %0d ps from the flit to its answer", answer_time[mark] - sweep_start);
        check(C_CORE_RESET, answer_time[mark] - sweep_start < 105000, 1, "sweep covers the transfer");

        // core reset alone in every core cycle of a write transfer
        for (offset = 0; offset < 110; offset = offset + 1) begin
            wait_quiet;
            written = 32'h0000_0200 + offset;
            mark = resp_count;
            accesses_before = access_count;
            @(negedge ring_clk);
            fork
                flit(4'd0, 1'b0, 1'b1, A_DFE_TAPS, written);
                begin
                    #(offset * 1000 + 700);
                    core_reset;
                end
            join
            wait_response(mark);
            ring_cycles(20);
            check(C_CORE_RESET, resp_count, mark + 1, "one answer across core reset");
            check(C_CORE_RESET, {answer_error[mark], answer_data[mark]}, {1'b0, written}, "answer across core reset");
            check(C_CORE_RESET, access_count > accesses_before, 1, "write carried out");
            repeated = repeated + (access_count - accesses_before > 1);
            after_reset = after_reset + (last_access_time > core_release_time);
            expected = (last_access_time > core_release_time) ? (written & 32'h3F3F) : 32'd0;
            read_expect(A_DFE_TAPS, expected, C_CORE_RESET);
            read_expect(A_LLR_SCALE, 32'd15, C_CORE_RESET);
        end

        $display("core reset sweep: %0d writes carried out again, %0d last carried out after the reset", repeated, after_reset);
        check(C_CORE_RESET, repeated > 0 && after_reset < 110 && after_reset > 0, 1, "sweep reached every outcome");

        // core reset alone in every core cycle of a read transfer
        for (offset = 0; offset < 110; offset = offset + 1) begin
            wait_quiet;
            write_ok(A_LLR_SCALE, 32'd41);
            mark = resp_count;
            @(negedge ring_clk);
            fork
                flit(4'd0, 1'b0, 1'b0, A_LLR_SCALE, 32'd0);
                begin
                    #(offset * 1000 + 300);
                    core_reset;
                end
            join
            wait_response(mark);
            ring_cycles(20);
            check(C_CORE_RESET, resp_count, mark + 1, "one read answer across core reset");
            expected = (last_access_time > core_release_time) ? 32'd15 : 32'd41;
            check(C_CORE_RESET, answer_data[mark], expected, "read answer across core reset");
        end

        // core reset held while the request waits, carried out afterwards
        wait_quiet;
        mark = resp_count;
        accesses_before = access_count;
        core_rst_raw_n = 1'b0;
        flit(4'd0, 1'b0, 1'b1, A_MS_OFFSET, 32'h5);
        ring_cycles(10);
        check(C_CORE_RESET, resp_count, mark, "no answer during core reset");
        core_rst_raw_n = 1'b1;
        wait_response(mark);
        check(C_CORE_RESET, access_count, accesses_before + 1, "held request carried out once");
        read_expect(A_MS_OFFSET, 32'h5, C_CORE_RESET);

        // core inputs in the first cycle after a core reset
        core_reset;
        @(posedge core_rst_n);
        @(negedge core_clk);
        cw_done = 1'b1;
        cw_lost = 1'b1;
        overrun = 1'b1;
        @(negedge core_clk);
        cw_done = 1'b0;
        cw_lost = 1'b0;
        overrun = 1'b0;
        read_expect(A_CW_DONE, 32'd1, C_CORE_RESET);
        read_expect(A_CW_LOST, 32'd1, C_CORE_RESET);
        read_expect(A_STATUS, 32'h0001_0100, C_CORE_RESET);

        // a ring request whose flit arrives at the first core-side cycle possible
        core_reset;
        @(posedge core_rst_n);
        read_expect(A_ID, 32'h4C445043, C_CORE_RESET);

        // both resets from a random state
        for (n = 0; n < 20; n = n + 1) begin
            write_ok(A_DFE_TAPS, $random(seed));
            write_ok(A_TABLE_HI, $random(seed));
            core_pulse(P_DONE);
            fork
                begin
                    flit(4'd0, 1'b0, 1'b1, A_LLR_SCALE, 32'd9);
                    flit(4'd0, 1'b0, 1'b0, A_CW_DONE, 32'd0);
                end
                begin
                    #($unsigned($random(seed)) % 60000);
                    fork
                        core_reset;
                        ring_reset;
                    join
                end
            join
            @(posedge ring_rst_n);
            wait (core_rst_n === 1'b1);
            wait_quiet;
            check_reset_values(C_BOTH_RESET);
            read_expect(A_RING_DROPS, 32'd0, C_BOTH_RESET);
        end

        ring_cycles(10);
        if (errors == 0)
            $display("PASS tb_ring: %0d checks", checks);
        else
            $display("FAIL tb_ring: %0d of %0d checks failed", errors, checks);
        $finish;
    end

    initial begin
        #(64'd2_000_000_000);
        $display("FAIL tb_ring: timeout");
        $finish;
    end

endmodule
