`timescale 1ns/1ps

module partition_tb;

    localparam STIM_WIDTH = 684;
    localparam EXPECT_WIDTH = 404;
    localparam DEPTH = 40000;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg [1:0] part_index = 2'd0;

    always #0.5 clk = !clk;

    reg [STIM_WIDTH-1:0]   stim_mem [0:DEPTH-1];
    reg [EXPECT_WIDTH-1:0] expect_mem [0:DEPTH-1];
    reg [STIM_WIDTH-1:0]   stim;
    reg [EXPECT_WIDTH-1:0] expected;

    wire [383:0] xin_data;
    wire [39:0]  cfg_table;
    wire [2:0]   cfg_offset;
    wire [5:0]   cfg_scale;
    wire [5:0]   cfg_tap2;
    wire [5:0]   cfg_tap1;
    wire [11:0]  nbr_in_soft;
    wire [1:0]   nbr_in_dec;
    wire [127:0] smp_data;
    wire [7:0]   smp_addr;
    wire         smp_valid;
    wire         seq_stat_clear;
    wire         seq_smp_done;
    wire [2:0]   seq_smp_slot;
    wire [7:0]   seq_smp_addr;
    wire         seq_smp_valid;
    wire [6:0]   seq_wr_addr;
    wire         seq_wr_src;
    wire         seq_wr_valid;
    wire [6:0]   seq_p2_addr;
    wire [1:0]   seq_p2_iter;
    wire         seq_p2_last;
    wire         seq_p2_first;
    wire [7:0]   seq_p2_edge;
    wire [5:0]   seq_p2_pos;
    wire         seq_p2_valid;
    wire [6:0]   seq_col;
    wire [1:0]   seq_iter;
    wire         seq_last;
    wire         seq_first;
    wire [3:0]   seq_layer;
    wire [5:0]   seq_pos;
    wire [7:0]   seq_edge;
    wire [1:0]   seq_op;
    wire [6:0]   seq_rd_addr;
    wire         seq_rd_valid;

    assign {xin_data, cfg_table, cfg_offset, cfg_scale, cfg_tap2, cfg_tap1, nbr_in_soft, nbr_in_dec,
            smp_data, smp_addr, smp_valid, seq_stat_clear, seq_smp_done, seq_smp_slot, seq_smp_addr,
            seq_smp_valid, seq_wr_addr, seq_wr_src, seq_wr_valid, seq_p2_addr, seq_p2_iter, seq_p2_last,
            seq_p2_first, seq_p2_edge, seq_p2_pos, seq_p2_valid, seq_col, seq_iter, seq_last, seq_first,
            seq_layer, seq_pos, seq_edge, seq_op, seq_rd_addr, seq_rd_valid} = stim;

    // fields of the expected record, read in the same step as it is loaded
    `define EXPECT_UNCONF expected[403]
    `define EXPECT_FAIL expected[402]
    `define CHECK_STAT expected[401]
    `define EXPECT_SOFT expected[400:389]
    `define CHECK_SOFT expected[388]
    `define EXPECT_DEC expected[387:386]
    `define CHECK_DEC expected[385]
    `define EXPECT_XOUT expected[384:1]
    `define CHECK_XOUT expected[0]

    wire [383:0] xout_data;
    wire [1:0]   nbr_out_dec;
    wire [11:0]  nbr_out_soft;
    wire         stat_fail;
    wire         stat_unconf;
    wire [7:0]   scan_out;

    ldpc_partition dut (
        .core_clk       (clk),
        .core_rst_n     (rst_n),
        .part_index     (part_index),
        .scan_enable    (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out),
        .xout_data      (xout_data),
        .xin_data       (xin_data),
        .seq_rd_valid   (seq_rd_valid),
        .seq_rd_addr    (seq_rd_addr),
        .seq_op         (seq_op),
        .seq_edge       (seq_edge),
        .seq_pos        (seq_pos),
        .seq_layer      (seq_layer),
        .seq_first      (seq_first),
        .seq_last       (seq_last),
        .seq_iter       (seq_iter),
        .seq_col        (seq_col),
        .seq_p2_valid   (seq_p2_valid),
        .seq_p2_pos     (seq_p2_pos),
        .seq_p2_edge    (seq_p2_edge),
        .seq_p2_first   (seq_p2_first),
        .seq_p2_iter    (seq_p2_iter),
        .seq_p2_addr    (seq_p2_addr),
        .seq_wr_valid   (seq_wr_valid),
        .seq_wr_src     (seq_wr_src),
        .seq_wr_addr    (seq_wr_addr),
        .seq_smp_valid  (seq_smp_valid),
        .seq_smp_addr   (seq_smp_addr),
        .seq_smp_slot   (seq_smp_slot),
        .seq_smp_done   (seq_smp_done),
        .seq_stat_clear (seq_stat_clear),
        .smp_valid      (smp_valid),
        .smp_addr       (smp_addr),
        .smp_data       (smp_data),
        .nbr_in_dec     (nbr_in_dec),
        .nbr_in_soft    (nbr_in_soft),
        .nbr_out_dec    (nbr_out_dec),
        .nbr_out_soft   (nbr_out_soft),
        .cfg_tap1       (cfg_tap1),
        .cfg_tap2       (cfg_tap2),
        .cfg_scale      (cfg_scale),
        .cfg_offset     (cfg_offset),
        .cfg_table      (cfg_table),
        .stat_fail      (stat_fail),
        .stat_unconf    (stat_unconf)
    );

    integer cycle;
    integer cycles;
    integer errors;
    integer checks;
    integer gaps;
    reg     in_run;
    integer part;
    reg [1023:0] stim_file;
    reg [1023:0] expect_file;

    task fail_at;
        input [255:0] what;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("mismatch cycle %0d: %0s", cycle, what);
        end
    endtask

    initial begin
        errors = 0;
        checks = 0;
        gaps = 0;
        in_run = 1'b0;
        stim = {STIM_WIDTH{1'b0}};
        if (!$value$plusargs("stim=%s", stim_file))
            stim_file = "stim.hex";
        if (!$value$plusargs("expect=%s", expect_file))
            expect_file = "expect.hex";
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 0;
        if (!$value$plusargs("part=%d", part))
            part = 0;
        part_index = part[1:0];
        $readmemh(stim_file, stim_mem);
        $readmemh(expect_file, expect_mem);
        if (cycles == 0 || cycles > DEPTH) begin
            $display("BENCH FAIL: bad cycle count %0d", cycles);
            $finish;
        end

        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            expected = expect_mem[cycle];

            // cycles without a command inside a phase-2 run
            if (seq_p2_valid)
                in_run = !seq_p2_last;
            else if (in_run)
                gaps = gaps + 1;

            if (`CHECK_XOUT) begin
                checks = checks + 1;
                if (xout_data !== `EXPECT_XOUT) begin
                    fail_at("xout_data");
                    if (errors <= 3)
                        $display("  got %h\n  exp %h", xout_data, `EXPECT_XOUT);
                end
            end
            if (`CHECK_DEC) begin
                checks = checks + 1;
                if (nbr_out_dec !== `EXPECT_DEC)
                    fail_at("nbr_out_dec");
            end
            if (`CHECK_SOFT) begin
                checks = checks + 1;
                if (nbr_out_soft !== `EXPECT_SOFT) begin
                    fail_at("nbr_out_soft");
                    if (errors <= 10)
                        $display("  got %h exp %h", nbr_out_soft, `EXPECT_SOFT);
                end
            end
            if (`CHECK_STAT) begin
                checks = checks + 1;
                if (stat_fail !== `EXPECT_FAIL || stat_unconf !== `EXPECT_UNCONF) begin
                    fail_at("stat");
                    $display("  got fail %b unconf %b, exp %b %b", stat_fail, stat_unconf, `EXPECT_FAIL, `EXPECT_UNCONF);
                end
            end
            stim = stim_mem[cycle];
            @(negedge clk);
        end

        if (dut.u_sign_unit.miss !== 1'b0) begin
            errors = errors + 1;
            $display("sign memory schedule missed a deadline");
        end
        $display("checks %0d errors %0d phase-2 gaps %0d", checks, errors, gaps);
        if (errors == 0 && checks > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
