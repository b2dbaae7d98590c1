`timescale 1ns/1ps
module access_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.5 clk = ~clk;

    // sequencer-side stimulus
    reg         rd_valid = 1'b0;
    reg  [6:0]  rd_addr = 7'd0;
    reg  [1:0]  op = 2'd0;
    reg         wr_valid = 1'b0;
    reg  [6:0]  wr_addr = 7'd0;
    reg         iss_valid = 1'b0;
    reg  [7:0]  iss_delta = 8'd0;
    reg         ld_inject = 1'b0;
    reg  [1535:0] ld_data = 1536'd0;

    wire [383:0]  xout [0:3];
    wire [1535:0] xin;

    ldpc_crossbar u_crossbar (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (1'b0),
        .xout0       (xout[0]),
        .xout1       (xout[1]),
        .xout2       (xout[2]),
        .xout3       (xout[3]),
        .iss_valid   (iss_valid),
        .iss_delta   (iss_delta),
        .ld_inject   (ld_inject),
        .ld_data     (ld_data),
        .xin         (xin)
    );

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_part
            ldpc_partition u_partition (
                .core_clk       (clk),
                .core_rst_n     (rst_n),
                .part_index     (p[1:0]),
                .scan_enable    (1'b0),
                .scan_in        (8'd0),
                .scan_out       (),
                .xout_data      (xout[p]),
                .xin_data       (xin[384*p+383:384*p]),
                .seq_rd_valid   (rd_valid),
                .seq_rd_addr    (rd_addr),
                .seq_op         (op),
                .seq_edge       (8'd0),
                .seq_pos        (6'd0),
                .seq_layer      (4'd0),
                .seq_first      (1'b1),
                .seq_last       (1'b1),
                .seq_iter       (2'd0),
                .seq_col        (7'd1),
                .seq_p2_valid   (1'b0),
                .seq_p2_pos     (6'd0),
                .seq_p2_edge    (8'd0),
                .seq_p2_first   (1'b0),
                .seq_p2_iter    (2'd0),
                .seq_p2_addr    (7'd0),
                .seq_wr_valid   (wr_valid),
                .seq_wr_src     (1'b0),
                .seq_wr_addr    (wr_addr),
                .seq_smp_valid  (1'b0),
                .seq_smp_addr   (8'd0),
                .seq_smp_slot   (3'd0),
                .seq_smp_done   (1'b0),
                .seq_stat_clear (1'b0),
                .smp_valid      (1'b0),
                .smp_addr       (8'd0),
                .smp_data       (128'd0),
                .nbr_in_dec     (2'd0),
                .nbr_in_soft    (12'd0),
                .nbr_out_dec    (),
                .nbr_out_soft   (),
                .cfg_tap1       (6'd0),
                .cfg_tap2       (6'd0),
                .cfg_scale      (6'd15),
                .cfg_offset     (3'd1),
                .cfg_table      (40'd0),
                .stat_fail      (),
                .stat_unconf    ()
            );
        end
    endgenerate

    // probes: the bank read enable and the lane input register of each partition
    wire [3:0] bank_read;
    wire [383:0] lane_in [0:3];

    assign bank_read[0] = g_part[0].u_partition.u_bank.rd_en;
    assign bank_read[1] = g_part[1].u_partition.u_bank.rd_en;
    assign bank_read[2] = g_part[2].u_partition.u_bank.rd_en;
    assign bank_read[3] = g_part[3].u_partition.u_bank.rd_en;
    assign lane_in[0] = g_part[0].u_partition.xin_q;
    assign lane_in[1] = g_part[1].u_partition.xin_q;
    assign lane_in[2] = g_part[2].u_partition.xin_q;
    assign lane_in[3] = g_part[3].u_partition.xin_q;

    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    function [383:0] bank_tag;
        input integer bank;
        integer lane;
        begin
            for (lane = 0; lane < 64; lane = lane + 1) begin
                bank_tag[6*lane+:6] = 6'd9 + 6'd7 * bank[5:0];
            end
        end
    endfunction

    // one command cycle
    task idle;
        begin
            @(posedge clk);
            #0.1;
            rd_valid = 1'b0;
            op = 2'd0;
            wr_valid = 1'b0;
            iss_valid = 1'b0;
            ld_inject = 1'b0;
        end
    endtask

    // load the tags of every bank into entry 5 through the real load path
    task load_tags;
        integer bank;
        integer wait_cycle;
        begin
            @(posedge clk);
            #0.1;
            for (bank = 0; bank < 4; bank = bank + 1) begin
                ld_data[384*bank+:384] = bank_tag(bank);
            end
            op = 2'd3;
            ld_inject = 1'b1;
            for (wait_cycle = 0; wait_cycle < 5; wait_cycle = wait_cycle + 1) begin
                idle;
            end
            wr_valid = 1'b1;
            wr_addr = 7'd5;
            idle;
            for (wait_cycle = 0; wait_cycle < 8; wait_cycle = wait_cycle + 1) begin
                idle;
            end
        end
    endtask

    // clear the lane registers with a load slot of zeros that is never written
    task clear_lanes;
        integer wait_cycle;
        begin
            @(posedge clk);
            #0.1;
            ld_data = 1536'd0;
            op = 2'd3;
            ld_inject = 1'b1;
            for (wait_cycle = 0; wait_cycle < 10; wait_cycle = wait_cycle + 1) begin
                idle;
            end
        end
    endtask

    integer read_cycle [0:3];
    integer arrive_cycle [0:3];
    integer latency [0:3][0:3];
    integer shift;
    integer bank;
    integer dest;
    integer wait_cycle;
    integer failures = 0;
    integer reference = -1;

    initial begin
        repeat (4) @(posedge clk);
        #0.1 rst_n = 1'b1;
        repeat (4) @(posedge clk);
        load_tags;

        for (shift = 0; shift < 4; shift = shift + 1) begin
            clear_lanes;
            for (bank = 0; bank < 4; bank = bank + 1) begin
                read_cycle[bank] = -1;
                arrive_cycle[bank] = -1;
            end

            @(posedge clk);
            #0.1;
            rd_valid = 1'b1;
            rd_addr = 7'd5;
            op = 2'd1;
            iss_valid = 1'b1;
            iss_delta = 8'd64 * shift[7:0];
            idle;

            for (wait_cycle = 0; wait_cycle < 12; wait_cycle = wait_cycle + 1) begin
                @(negedge clk);
                for (bank = 0; bank < 4; bank = bank + 1) begin
                    if (bank_read[bank] && read_cycle[bank] < 0) read_cycle[bank] = cycle;
                end
                for (dest = 0; dest < 4; dest = dest + 1) begin
                    if (lane_in[dest] == bank_tag((dest + shift) % 4) && arrive_cycle[dest] < 0) arrive_cycle[dest] = cycle;
                end
            end

            for (dest = 0; dest < 4; dest = dest + 1) begin
                bank = (dest + shift) % 4;
                if (read_cycle[bank] < 0 || arrive_cycle[dest] < 0) begin
                    $display("ACCESS bank %0d to partition %0d: not seen", bank, dest);
                    failures = failures + 1;
                end else begin
                    latency[bank][dest] = arrive_cycle[dest] - read_cycle[bank];
                    $display("ACCESS bank %0d to partition %0d: %0d cycles", bank, dest, latency[bank][dest]);
                    if (reference < 0) reference = latency[bank][dest];
                    if (latency[bank][dest] > 5 || latency[bank][dest] != reference) failures = failures + 1;
                end
            end
        end

        if (failures == 0) begin
            $display("ACCESS PASS: every bank reaches every partition's lanes in %0d cycles", reference);
        end else begin
            $display("ACCESS FAIL: %0d of 16 paths over 5 cycles, unequal or not seen", failures);
        end
        $finish;
    end

    initial begin
        #2000;
        $display("ACCESS FAIL: watchdog");
        $finish;
    end

endmodule
