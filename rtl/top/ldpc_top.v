module ldpc_top (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire         rx_valid,
    input  wire         rx_first,
    input  wire         rx_last,
    input  wire [95:0]  rx_data,

    output wire         pay_valid,
    input  wire         pay_ready,
    output wire [127:0] pay_data,
    output wire         pay_first,
    output wire         pay_last,
    output wire [1:0]   pay_status,

    input  wire         ring_in_valid,
    input  wire [3:0]   ring_in_hop,
    input  wire         ring_in_resp,
    input  wire         ring_in_write,
    input  wire         ring_in_error,
    input  wire [15:0]  ring_in_addr,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [3:0]   ring_out_hop,
    output wire         ring_out_resp,
    output wire         ring_out_write,
    output wire         ring_out_error,
    output wire [15:0]  ring_out_addr,
    output wire [31:0]  ring_out_data,

    input  wire         scan_enable,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
    input  wire         scan_ring_in,
    output wire         scan_ring_out,
    input  wire [31:0]  scan_part_in,
    output wire [31:0]  scan_part_out
);

    // reset synchronizers
    wire core_rst_sync_n;
    wire ring_rst_sync_n;

    ldpc_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .rst_out_n (core_rst_sync_n)
    );

    ldpc_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .rst_out_n (ring_rst_sync_n)
    );

    // scan outputs of the top are stitched after placement
    assign scan_out = 8'd0;
    assign scan_ring_out = 1'b0;

    // ring node and register bridge
    wire        rq_start;
    wire        rq_write;
    wire [15:0] rq_addr;
    wire [31:0] rq_wdata;
    wire        rq_busy;
    wire        rs_valid;
    wire        rs_error;
    wire [31:0] rs_rdata;
    wire [31:0] ring_drops;

    ldpc_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_sync_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_hop    (ring_in_hop),
        .ring_in_resp   (ring_in_resp),
        .ring_in_write  (ring_in_write),
        .ring_in_error  (ring_in_error),
        .ring_in_addr   (ring_in_addr),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_hop   (ring_out_hop),
        .ring_out_resp  (ring_out_resp),
        .ring_out_write (ring_out_write),
        .ring_out_error (ring_out_error),
        .ring_out_addr  (ring_out_addr),
        .ring_out_data  (ring_out_data),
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

    wire        acc_valid;
    wire        acc_write;
    wire [15:0] acc_addr;
    wire [31:0] acc_wdata;
    wire        acc_done;
    wire        acc_error;
    wire [31:0] acc_rdata;

    ldpc_ring_bridge u_ring_bridge (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_sync_n),
        .rq_start   (rq_start),
        .rq_write   (rq_write),
        .rq_addr    (rq_addr),
        .rq_wdata   (rq_wdata),
        .rq_busy    (rq_busy),
        .rs_valid   (rs_valid),
        .rs_error   (rs_error),
        .rs_rdata   (rs_rdata),
        .core_clk   (core_clk),
        .core_rst_n (core_rst_sync_n),
        .acc_valid  (acc_valid),
        .acc_write  (acc_write),
        .acc_addr   (acc_addr),
        .acc_wdata  (acc_wdata),
        .acc_done   (acc_done),
        .acc_error  (acc_error),
        .acc_rdata  (acc_rdata)
    );

    // register map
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
    wire        mx_ack;
    wire [31:0] mx_rdata;
    wire        matrix_valid;
    wire        chk_busy;
    wire        mx_error;
    wire [3:0]  mx_error_code;
    wire        seq_idle;
    wire        iter_len_valid;
    wire [15:0] iter_len;
    wire        cw_cycles_valid;
    wire [15:0] cw_cycles;
    wire        cw_lost;
    wire        overrun;
    wire        truncated;
    wire        input_idle;
    wire        cw_done;
    wire        cw_fail;
    wire        cw_unconf;
    wire        pl_empty;

    ldpc_regs u_regs (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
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
        .mx_error        (mx_error),
        .mx_error_code   (mx_error_code),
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

    // input, first-pass equalizer and descriptor queue
    wire         slot_loaded;
    wire [6:0]   slot_loaded_idx;
    wire [1:0]   slot_loaded_tag;
    wire         slot_moved;
    wire [6:0]   slot_moved_idx;
    wire [1:0]   slot_moved_tag;
    wire         cwq_pop;
    wire [2:0]   cwq_count;
    wire [1:0]   cwq_head;
    wire [27:0]  cw_base_slot;
    wire [27:0]  cw_arrived;
    wire [3:0]   cw_complete;
    wire [3:0]   cw_cancelled;
    wire [3:0]   cw_first;
    wire [7:0]   cw_hist;
    wire [243:0] cw_settings;
    wire         bb_wr_req;
    wire [1:0]   bb_wr_macro;
    wire [7:0]   bb_wr_addr;
    wire [255:0] bb_wr_data;

    ldpc_input u_input (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_enable     (scan_enable),
        .rx_valid        (rx_valid),
        .rx_first        (rx_first),
        .rx_last         (rx_last),
        .rx_data         (rx_data),
        .enable          (enable),
        .matrix_valid    (matrix_valid),
        .set_tap1        (set_tap1),
        .set_tap2        (set_tap2),
        .set_scale       (set_scale),
        .set_offset      (set_offset),
        .set_table       (set_table),
        .slot_loaded     (slot_loaded),
        .slot_loaded_idx (slot_loaded_idx),
        .slot_loaded_tag (slot_loaded_tag),
        .slot_moved      (slot_moved),
        .slot_moved_idx  (slot_moved_idx),
        .slot_moved_tag  (slot_moved_tag),
        .cwq_pop         (cwq_pop),
        .cwq_count       (cwq_count),
        .cwq_head        (cwq_head),
        .cw_base_slot    (cw_base_slot),
        .cw_arrived      (cw_arrived),
        .cw_complete     (cw_complete),
        .cw_cancelled    (cw_cancelled),
        .cw_first        (cw_first),
        .cw_hist         (cw_hist),
        .cw_settings     (cw_settings),
        .bb_wr_req       (bb_wr_req),
        .bb_wr_macro     (bb_wr_macro),
        .bb_wr_addr      (bb_wr_addr),
        .bb_wr_data      (bb_wr_data),
        .cw_lost         (cw_lost),
        .overrun         (overrun),
        .truncated       (truncated),
        .input_idle      (input_idle)
    );

    // burst buffer
    wire [3:0]    bb_ld_need;
    wire [7:0]    bb_ld_addr;
    wire [3:0]    bb_mv_need;
    wire [7:0]    bb_mv_addr;
    wire [3:0]    bb_ld_grant;
    wire [3:0]    bb_mv_grant;
    wire [3:0]    bb_ld_rvalid;
    wire [3:0]    bb_mv_rvalid;
    wire [1023:0] bb_rd_data;

    ldpc_burst_buffer u_burst_buffer (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .bb_wr_req    (bb_wr_req),
        .bb_wr_macro  (bb_wr_macro),
        .bb_wr_addr   (bb_wr_addr),
        .bb_wr_data   (bb_wr_data),
        .bb_ld_need   (bb_ld_need),
        .bb_ld_addr   (bb_ld_addr),
        .bb_mv_need   (bb_mv_need),
        .bb_mv_addr   (bb_mv_addr),
        .bb_ld_grant  (bb_ld_grant),
        .bb_mv_grant  (bb_mv_grant),
        .bb_ld_rvalid (bb_ld_rvalid),
        .bb_mv_rvalid (bb_mv_rvalid),
        .bb_rd_data   (bb_rd_data)
    );

    // loader
    wire          ld_req;
    wire [6:0]    ld_req_col;
    wire [6:0]    ld_req_slot;
    wire [1:0]    ld_req_tag;
    wire          ld_ready;
    wire          ld_full;
    wire          ld_take;
    wire          ld_inject;
    wire [1535:0] ld_data;

    ldpc_loader u_loader (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_enable     (scan_enable),
        .ld_req          (ld_req),
        .ld_req_col      (ld_req_col),
        .ld_req_slot     (ld_req_slot),
        .ld_req_tag      (ld_req_tag),
        .ld_ready        (ld_ready),
        .ld_full         (ld_full),
        .ld_take         (ld_take),
        .ld_data         (ld_data),
        .bb_ld_need      (bb_ld_need),
        .bb_ld_addr      (bb_ld_addr),
        .bb_ld_grant     (bb_ld_grant),
        .bb_ld_rvalid    (bb_ld_rvalid),
        .bb_rd_data      (bb_rd_data),
        .slot_loaded     (slot_loaded),
        .slot_loaded_idx (slot_loaded_idx),
        .slot_loaded_tag (slot_loaded_tag)
    );

    // sample mover and boundary table
    wire [482:0] sp_order;
    wire         sp_valid;
    wire         mv_allow;
    wire         mv_ack;
    wire         mv_done;
    wire [1:0]   mv_tag;
    wire         smp_valid;
    wire [7:0]   smp_addr;
    wire [127:0] smp_data0;
    wire [127:0] smp_data1;
    wire [127:0] smp_data2;
    wire [127:0] smp_data3;
    wire [6:0]   bt_col;
    wire [1:0]   bt_dec;

    ldpc_sample_mover u_sample_mover (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_enable    (scan_enable),
        .mv_allow       (mv_allow),
        .cw_base_slot   (cw_base_slot),
        .cw_arrived     (cw_arrived),
        .cw_cancelled   (cw_cancelled),
        .cw_hist        (cw_hist),
        .cwq_head       (cwq_head),
        .cwq_count      (cwq_count),
        .mv_done        (mv_done),
        .mv_tag         (mv_tag),
        .mv_ack         (mv_ack),
        .smp_valid      (smp_valid),
        .smp_addr       (smp_addr),
        .smp_data0      (smp_data0),
        .smp_data1      (smp_data1),
        .smp_data2      (smp_data2),
        .smp_data3      (smp_data3),
        .slot_moved     (slot_moved),
        .slot_moved_idx (slot_moved_idx),
        .slot_moved_tag (slot_moved_tag),
        .bt_col         (bt_col),
        .bt_dec         (bt_dec),
        .bb_mv_need     (bb_mv_need),
        .bb_mv_addr     (bb_mv_addr),
        .bb_mv_grant    (bb_mv_grant),
        .bb_mv_rvalid   (bb_mv_rvalid),
        .bb_rd_data     (bb_rd_data)
    );

    // sequencer
    wire         iss_valid;
    wire [7:0]   iss_delta;
    wire         pl_wr;
    wire [5:0]   pl_col;
    wire         pl_status_valid;
    wire         pl_fail;
    wire         pl_unconf;
    wire         pl_first;
    wire         seq_rd_valid;
    wire [6:0]   seq_rd_addr;
    wire [1:0]   seq_op;
    wire [7:0]   seq_edge;
    wire [5:0]   seq_pos;
    wire [3:0]   seq_layer;
    wire         seq_first;
    wire         seq_last;
    wire [1:0]   seq_iter;
    wire [6:0]   seq_col;
    wire         seq_p2_valid;
    wire [5:0]   seq_p2_pos;
    wire [7:0]   seq_p2_edge;
    wire         seq_p2_first;
    wire [1:0]   seq_p2_iter;
    wire [6:0]   seq_p2_addr;
    wire         seq_wr_valid;
    wire         seq_wr_src;
    wire [6:0]   seq_wr_addr;
    wire         seq_smp_valid;
    wire [7:0]   seq_smp_addr;
    wire [2:0]   seq_smp_slot;
    wire         seq_smp_done;
    wire         seq_stat_clear;
    wire [5:0]   cfg_tap1;
    wire [5:0]   cfg_tap2;
    wire [5:0]   cfg_scale;
    wire [2:0]   cfg_offset;
    wire [39:0]  cfg_table;
    wire [3:0]   stat_fail;
    wire [3:0]   stat_unconf;

    ldpc_sequencer u_sequencer (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .mx_req          (mx_req),
        .mx_write        (mx_write),
        .mx_addr         (mx_addr),
        .mx_wdata        (mx_wdata),
        .commit          (commit),
        .mx_ack          (mx_ack),
        .mx_rdata        (mx_rdata),
        .chk_busy        (chk_busy),
        .mx_error        (mx_error),
        .mx_error_code   (mx_error_code),
        .matrix_valid    (matrix_valid),
        .seq_idle        (seq_idle),
        .iter_len_valid  (iter_len_valid),
        .iter_len        (iter_len),
        .cw_cycles_valid (cw_cycles_valid),
        .cw_cycles       (cw_cycles),
        .cwq_count       (cwq_count),
        .cwq_head        (cwq_head),
        .cw_base_slot    (cw_base_slot),
        .cw_arrived      (cw_arrived),
        .cw_complete     (cw_complete),
        .cw_cancelled    (cw_cancelled),
        .cw_first        (cw_first),
        .cw_settings     (cw_settings),
        .cwq_pop         (cwq_pop),
        .ld_req          (ld_req),
        .ld_req_col      (ld_req_col),
        .ld_req_slot     (ld_req_slot),
        .ld_req_tag      (ld_req_tag),
        .ld_ready        (ld_ready),
        .ld_full         (ld_full),
        .ld_take         (ld_take),
        .ld_inject       (ld_inject),
        .iss_valid       (iss_valid),
        .iss_delta       (iss_delta),
        .pl_wr           (pl_wr),
        .pl_col          (pl_col),
        .pl_status_valid (pl_status_valid),
        .pl_fail         (pl_fail),
        .pl_unconf       (pl_unconf),
        .pl_first        (pl_first),
        .pl_empty        (pl_empty),
        .sp_order        (sp_order),
        .sp_valid        (sp_valid),
        .mv_allow        (mv_allow),
        .mv_ack          (mv_ack),
        .mv_done         (mv_done),
        .mv_tag          (mv_tag),
        .bt_col          (bt_col),
        .seq_rd_valid    (seq_rd_valid),
        .seq_rd_addr     (seq_rd_addr),
        .seq_op          (seq_op),
        .seq_edge        (seq_edge),
        .seq_pos         (seq_pos),
        .seq_layer       (seq_layer),
        .seq_first       (seq_first),
        .seq_last        (seq_last),
        .seq_iter        (seq_iter),
        .seq_col         (seq_col),
        .seq_p2_valid    (seq_p2_valid),
        .seq_p2_pos      (seq_p2_pos),
        .seq_p2_edge     (seq_p2_edge),
        .seq_p2_first    (seq_p2_first),
        .seq_p2_iter     (seq_p2_iter),
        .seq_p2_addr     (seq_p2_addr),
        .seq_wr_valid    (seq_wr_valid),
        .seq_wr_src      (seq_wr_src),
        .seq_wr_addr     (seq_wr_addr),
        .seq_smp_valid   (seq_smp_valid),
        .seq_smp_addr    (seq_smp_addr),
        .seq_smp_slot    (seq_smp_slot),
        .seq_smp_done    (seq_smp_done),
        .seq_stat_clear  (seq_stat_clear),
        .cfg_tap1        (cfg_tap1),
        .cfg_tap2        (cfg_tap2),
        .cfg_scale       (cfg_scale),
        .cfg_offset      (cfg_offset),
        .cfg_table       (cfg_table),
        .stat_fail       (stat_fail),
        .stat_unconf     (stat_unconf)
    );

    // crossbar
    wire [383:0]  xout0;
    wire [383:0]  xout1;
    wire [383:0]  xout2;
    wire [383:0]  xout3;
    wire [1535:0] xin;

    ldpc_crossbar u_crossbar (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
        .scan_enable (scan_enable),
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

    // payload buffer and link
    ldpc_payload u_payload (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_enable     (scan_enable),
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

    // neighbour exchange for the second pass
    wire [1:0]  nbr_out_dec0;
    wire [11:0] nbr_out_soft0;
    wire [1:0]  nbr_out_dec1;
    wire [11:0] nbr_out_soft1;
    wire [1:0]  nbr_out_dec2;
    wire [11:0] nbr_out_soft2;
    wire [1:0]  nbr_out_dec3;
    wire [11:0] nbr_out_soft3;
    wire [1:0]  nbr_in_dec0;
    wire [11:0] nbr_in_soft0;
    wire [1:0]  nbr_in_dec1;
    wire [11:0] nbr_in_soft1;
    wire [1:0]  nbr_in_dec2;
    wire [11:0] nbr_in_soft2;
    wire [1:0]  nbr_in_dec3;
    wire [11:0] nbr_in_soft3;

    ldpc_nbr_hub u_nbr_hub (
        .clk         (core_clk),
        .table_dec   (bt_dec),
        .dec_from_0  (nbr_out_dec0),
        .soft_from_0 (nbr_out_soft0),
        .dec_from_1  (nbr_out_dec1),
        .soft_from_1 (nbr_out_soft1),
        .dec_from_2  (nbr_out_dec2),
        .soft_from_2 (nbr_out_soft2),
        .dec_to_0    (nbr_in_dec0),
        .soft_to_0   (nbr_in_soft0),
        .dec_to_1    (nbr_in_dec1),
        .soft_to_1   (nbr_in_soft1),
        .dec_to_2    (nbr_in_dec2),
        .soft_to_2   (nbr_in_soft2),
        .dec_to_3    (nbr_in_dec3),
        .soft_to_3   (nbr_in_soft3)
    );

    // partitions
    ldpc_partition u_partition_0 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_sync_n),
        .part_index     (2'd0),
        .scan_enable    (scan_enable),
        .scan_in        (scan_part_in[7:0]),
        .scan_out       (scan_part_out[7:0]),
        .xout_data      (xout0),
        .xin_data       (xin[383:0]),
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
        .smp_data       (smp_data0),
        .nbr_in_dec     (nbr_in_dec0),
        .nbr_in_soft    (nbr_in_soft0),
        .nbr_out_dec    (nbr_out_dec0),
        .nbr_out_soft   (nbr_out_soft0),
        .cfg_tap1       (cfg_tap1),
        .cfg_tap2       (cfg_tap2),
        .cfg_scale      (cfg_scale),
        .cfg_offset     (cfg_offset),
        .cfg_table      (cfg_table),
        .stat_fail      (stat_fail[0]),
        .stat_unconf    (stat_unconf[0])
    );

    ldpc_partition u_partition_1 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_sync_n),
        .part_index     (2'd1),
        .scan_enable    (scan_enable),
        .scan_in        (scan_part_in[15:8]),
        .scan_out       (scan_part_out[15:8]),
        .xout_data      (xout1),
        .xin_data       (xin[767:384]),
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
        .smp_data       (smp_data1),
        .nbr_in_dec     (nbr_in_dec1),
        .nbr_in_soft    (nbr_in_soft1),
        .nbr_out_dec    (nbr_out_dec1),
        .nbr_out_soft   (nbr_out_soft1),
        .cfg_tap1       (cfg_tap1),
        .cfg_tap2       (cfg_tap2),
        .cfg_scale      (cfg_scale),
        .cfg_offset     (cfg_offset),
        .cfg_table      (cfg_table),
        .stat_fail      (stat_fail[1]),
        .stat_unconf    (stat_unconf[1])
    );

    ldpc_partition u_partition_2 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_sync_n),
        .part_index     (2'd2),
        .scan_enable    (scan_enable),
        .scan_in        (scan_part_in[23:16]),
        .scan_out       (scan_part_out[23:16]),
        .xout_data      (xout2),
        .xin_data       (xin[1151:768]),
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
        .smp_data       (smp_data2),
        .nbr_in_dec     (nbr_in_dec2),
        .nbr_in_soft    (nbr_in_soft2),
        .nbr_out_dec    (nbr_out_dec2),
        .nbr_out_soft   (nbr_out_soft2),
        .cfg_tap1       (cfg_tap1),
        .cfg_tap2       (cfg_tap2),
        .cfg_scale      (cfg_scale),
        .cfg_offset     (cfg_offset),
        .cfg_table      (cfg_table),
        .stat_fail      (stat_fail[2]),
        .stat_unconf    (stat_unconf[2])
    );

    ldpc_partition u_partition_3 (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_sync_n),
        .part_index     (2'd3),
        .scan_enable    (scan_enable),
        .scan_in        (scan_part_in[31:24]),
        .scan_out       (scan_part_out[31:24]),
        .xout_data      (xout3),
        .xin_data       (xin[1535:1152]),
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
        .smp_data       (smp_data3),
        .nbr_in_dec     (nbr_in_dec3),
        .nbr_in_soft    (nbr_in_soft3),
        .nbr_out_dec    (nbr_out_dec3),
        .nbr_out_soft   (nbr_out_soft3),
        .cfg_tap1       (cfg_tap1),
        .cfg_tap2       (cfg_tap2),
        .cfg_scale      (cfg_scale),
        .cfg_offset     (cfg_offset),
        .cfg_table      (cfg_table),
        .stat_fail      (stat_fail[3]),
        .stat_unconf    (stat_unconf[3])
    );

endmodule
