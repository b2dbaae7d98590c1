// the sample mover never writes the boundary table in the second and third
// cycle after a cycle with mv_done, whatever its other inputs; the burst
// buffer answers a granted read in the next cycle and grants only requested
// macros
module mover_check (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          mv_allow,
    input  wire [27:0]   cw_base_slot,
    input  wire [27:0]   cw_arrived,
    input  wire [3:0]    cw_cancelled,
    input  wire [7:0]    cw_hist,
    input  wire [1:0]    cwq_head,
    input  wire [2:0]    cwq_count,
    input  wire          mv_ack,
    input  wire [6:0]    bt_col,
    input  wire [3:0]    taken,
    input  wire [1023:0] bb_rd_data
);
    wire       mv_done;
    wire       capture;
    wire [3:0] need;
    wire [3:0] grant = need & ~taken;
    reg  [3:0] rvalid = 4'd0;
    always @(posedge clk) begin
        if (!rst_n)
            rvalid <= 4'd0;
        else
            rvalid <= grant;
    end

    mover_probe u_mover (.probe_capture(capture),
        .clk(clk), .rst_n(rst_n), .scan_enable(1'b0), .mv_allow(mv_allow), .cw_base_slot(cw_base_slot),
        .cw_arrived(cw_arrived), .cw_cancelled(cw_cancelled), .cw_hist(cw_hist), .cwq_head(cwq_head),
        .cwq_count(cwq_count), .mv_done(mv_done), .mv_tag(), .mv_ack(mv_ack), .smp_valid(), .smp_addr(),
        .smp_data0(), .smp_data1(), .smp_data2(), .smp_data3(), .slot_moved(), .slot_moved_idx(),
        .slot_moved_tag(), .bt_col(bt_col), .bt_dec(), .bb_mv_need(need), .bb_mv_addr(),
        .bb_mv_grant(grant), .bb_mv_rvalid(rvalid), .bb_rd_data(bb_rd_data));

    reg       started = 1'b0;
    reg [3:1] done_q = 3'd0;
    reg       done_seen = 1'b0;
    always @(posedge clk) begin
        started <= 1'b1;
        done_q <= {done_q[2:1], mv_done};
        done_seen <= done_seen || mv_done;
    end

    always @(*) begin
        if (!started) assume (!rst_n);
`ifdef ANY_LATER
        if (started) assert (!(done_seen && capture));
`else
        if (started) assert (!(done_q[2] && capture) && !(done_q[3] && capture));
`endif
    end
endmodule

// a second-pass read command (seq_op 2) in cycle I follows mv_done in I-2,
// and no other follows in I+1 or I+2, so bt_col holds from I to I+2 unless a
// reset comes between; the sequencer's inputs are free
module sequencer_check (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           mx_req,
    input  wire           mx_write,
    input  wire [7:0]     mx_addr,
    input  wire [31:0]    mx_wdata,
    input  wire           commit,
    input  wire [2:0]     cwq_count,
    input  wire [1:0]     cwq_head,
    input  wire [27:0]    cw_base_slot,
    input  wire [27:0]    cw_arrived,
    input  wire [3:0]     cw_complete,
    input  wire [3:0]     cw_cancelled,
    input  wire [3:0]     cw_first,
    input  wire [243:0]   cw_settings,
    input  wire           ld_ready,
    input  wire           ld_full,
    input  wire           pl_empty,
    input  wire           mv_done,
    input  wire [1:0]     mv_tag,
    input  wire [3:0]     stat_fail,
    input  wire [3:0]     stat_unconf
);
    wire [1:0] seq_op;
    wire [6:0] bt_col;

    ldpc_sequencer u_sequencer (
        .clk(clk), .rst_n(rst_n), .mx_req(mx_req), .mx_write(mx_write), .mx_addr(mx_addr),
        .mx_wdata(mx_wdata), .commit(commit), .mx_ack(), .mx_rdata(), .chk_busy(), .mx_error(),
        .mx_error_code(), .matrix_valid(), .seq_idle(), .iter_len_valid(), .iter_len(),
        .cw_cycles_valid(), .cw_cycles(), .cwq_count(cwq_count), .cwq_head(cwq_head),
        .cw_base_slot(cw_base_slot), .cw_arrived(cw_arrived), .cw_complete(cw_complete),
        .cw_cancelled(cw_cancelled), .cw_first(cw_first), .cw_settings(cw_settings), .cwq_pop(),
        .ld_req(), .ld_req_col(), .ld_req_slot(), .ld_req_tag(), .ld_ready(ld_ready), .ld_full(ld_full),
        .ld_take(), .ld_inject(), .iss_valid(), .iss_delta(), .pl_wr(), .pl_col(), .pl_status_valid(),
        .pl_fail(), .pl_unconf(), .pl_first(), .pl_empty(pl_empty), .sp_order(), .sp_valid(),
        .mv_allow(), .mv_ack(), .mv_done(mv_done), .mv_tag(mv_tag), .bt_col(bt_col),
        .seq_rd_valid(), .seq_rd_addr(), .seq_op(seq_op), .seq_edge(), .seq_pos(), .seq_layer(),
        .seq_first(), .seq_last(), .seq_iter(), .seq_col(), .seq_p2_valid(), .seq_p2_pos(),
        .seq_p2_edge(), .seq_p2_first(), .seq_p2_iter(), .seq_p2_addr(), .seq_wr_valid(),
        .seq_wr_src(), .seq_wr_addr(), .seq_smp_valid(), .seq_smp_addr(), .seq_smp_slot(),
        .seq_smp_done(), .seq_stat_clear(), .cfg_tap1(), .cfg_tap2(), .cfg_scale(), .cfg_offset(),
        .cfg_table(), .stat_fail(stat_fail), .stat_unconf(stat_unconf));

    reg       started = 1'b0;
    reg [2:1] done_q = 2'd0;
    reg [4:1] read_q = 4'd0;
    reg [2:1] reset_q = 2'd0;
    reg [6:0] column = 7'd0;
    always @(posedge clk) begin
        started <= 1'b1;
        done_q <= {done_q[1], mv_done};
        read_q <= {read_q[3:1], seq_op == 2'd2};
        reset_q <= {reset_q[1], !rst_n};
        if (seq_op == 2'd2)
            column <= bt_col;
    end

    always @(*) begin
        if (!started) assume (!rst_n);
        if (started && seq_op == 2'd2) assert (done_q[2]);
`ifdef NEXT_READ
        if (started && read_q[4]) assert (seq_op != 2'd2);
`else
        if (started && (read_q[1] || read_q[2])) assert (seq_op != 2'd2);
        if (started && rst_n && read_q[1] && !reset_q[1]) assert (bt_col == column);
        if (started && rst_n && read_q[2] && reset_q == 2'd0) assert (bt_col == column);
`endif
    end
endmodule
