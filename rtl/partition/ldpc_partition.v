module ldpc_partition #(
    parameter LANES = 64
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire [1:0]   part_index,
    input  wire         scan_enable,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
    output reg  [383:0] xout_data,
    input  wire [383:0] xin_data,
    input  wire         seq_rd_valid,
    input  wire [6:0]   seq_rd_addr,
    input  wire [1:0]   seq_op,
    input  wire [7:0]   seq_edge,
    input  wire [5:0]   seq_pos,
    input  wire [3:0]   seq_layer,
    input  wire         seq_first,
    input  wire         seq_last,
    input  wire [1:0]   seq_iter,
    input  wire [6:0]   seq_col,
    input  wire         seq_p2_valid,
    input  wire [5:0]   seq_p2_pos,
    input  wire [7:0]   seq_p2_edge,
    input  wire         seq_p2_first,
    input  wire [1:0]   seq_p2_iter,
    input  wire [6:0]   seq_p2_addr,
    input  wire         seq_wr_valid,
    input  wire         seq_wr_src,
    input  wire [6:0]   seq_wr_addr,
    input  wire         seq_smp_valid,
    input  wire [7:0]   seq_smp_addr,
    input  wire [2:0]   seq_smp_slot,
    input  wire         seq_smp_done,
    input  wire         seq_stat_clear,
    input  wire         smp_valid,
    input  wire [7:0]   smp_addr,
    input  wire [127:0] smp_data,
    input  wire [1:0]   nbr_in_dec,
    input  wire [11:0]  nbr_in_soft,
    output wire [1:0]   nbr_out_dec,
    output wire [11:0]  nbr_out_soft,
    input  wire [5:0]   cfg_tap1,
    input  wire [5:0]   cfg_tap2,
    input  wire [5:0]   cfg_scale,
    input  wire [2:0]   cfg_offset,
    input  wire [39:0]  cfg_table,
    output wire         stat_fail,
    output wire         stat_unconf
);

    // the lane count is fixed by the bank and memory layouts
    generate
        if (LANES != 64) begin : g_lanes_unsupported
            ldpc_partition_requires_64_lanes u_stop ();
        end
    endgenerate

    wire clk = core_clk;
    wire rst_n = core_rst_n;

    assign scan_out = 8'd0;

    // input registers
    reg         rd_valid_q;
    reg  [6:0]  rd_addr_q;
    reg  [1:0]  op_q;
    reg  [7:0]  edge_q;
    reg  [5:0]  pos_q;
    reg  [3:0]  layer_q;
    reg         first_q;
    reg         last_q;
    reg  [1:0]  iter_q;
    reg  [6:0]  col_q;
    reg         p2_valid_q;
    reg  [5:0]  p2_pos_q;
    reg  [7:0]  p2_edge_q;
    reg         p2_first_q;
    reg  [1:0]  p2_iter_q;
    reg  [6:0]  p2_addr_q;
    reg         wr_valid_q;
    reg         wr_src_q;
    reg  [6:0]  wr_addr_q;
    reg         smp_get_q;
    reg  [7:0]  smp_get_addr_q;
    reg  [2:0]  smp_slot_q;
    reg         smp_done_q;
    reg         stat_clear_q;
    reg         smp_put_q;
    reg  [7:0]  smp_put_addr_q;
    reg  [127:0] smp_data_q;
    reg  [1:0]  nbr_dec_q;
    reg  [11:0] nbr_soft_q;
    reg  [5:0]  tap1_q;
    reg  [5:0]  tap2_q;
    reg  [5:0]  scale_q;
    reg  [2:0]  offset_q;
    reg  [39:0] table_q;
    reg  [383:0] xin_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_valid_q <= 1'b0;
            op_q <= 2'd0;
            p2_valid_q <= 1'b0;
            wr_valid_q <= 1'b0;
            smp_get_q <= 1'b0;
            smp_done_q <= 1'b0;
            stat_clear_q <= 1'b0;
            smp_put_q <= 1'b0;
        end else begin
            rd_valid_q <= seq_rd_valid;
            op_q <= seq_op;
            p2_valid_q <= seq_p2_valid;
            wr_valid_q <= seq_wr_valid;
            smp_get_q <= seq_smp_valid;
            smp_done_q <= seq_smp_done;
            stat_clear_q <= seq_stat_clear;
            smp_put_q <= smp_valid;
        end
    end

    always @(posedge clk) begin
        rd_addr_q <= seq_rd_addr;
        edge_q <= seq_edge;
        pos_q <= seq_pos;
        layer_q <= seq_layer;
        first_q <= seq_first;
        last_q <= seq_last;
        iter_q <= seq_iter;
        col_q <= seq_col;
        p2_pos_q <= seq_p2_pos;
        p2_edge_q <= seq_p2_edge;
        p2_first_q <= seq_p2_first;
        p2_iter_q <= seq_p2_iter;
        p2_addr_q <= seq_p2_addr;
        wr_src_q <= seq_wr_src;
        wr_addr_q <= seq_wr_addr;
        smp_get_addr_q <= seq_smp_addr;
        smp_slot_q <= seq_smp_slot;
        smp_put_addr_q <= smp_addr;
        smp_data_q <= smp_data;
        nbr_dec_q <= nbr_in_dec;
        nbr_soft_q <= nbr_in_soft;
        tap1_q <= cfg_tap1;
        tap2_q <= cfg_tap2;
        scale_q <= cfg_scale;
        offset_q <= cfg_offset;
        table_q <= cfg_table;
    end

    // command pipeline, stage k holds the command issued at I in cycle I+k
    reg  [1:0]  op_s2;
    reg  [1:0]  op_s3;
    reg  [1:0]  op_s4;
    reg  [1:0]  op_s5;
    reg  [1:0]  op_s6;
    reg  [1:0]  op_s7;
    reg  [5:0]  pos_s [2:6];
    reg  [3:0]  layer_s [2:7];
    reg  [2:0]  offset_s [2:7];
    reg         first_s [2:6];
    reg         last_s [2:7];
    reg  [1:0]  iter_s [2:7];
    reg  [6:0]  col_s [2:6];
    integer k;

    always @(posedge clk) begin
        if (!rst_n) begin
            op_s2 <= 2'd0;
            op_s3 <= 2'd0;
            op_s4 <= 2'd0;
            op_s5 <= 2'd0;
            op_s6 <= 2'd0;
            op_s7 <= 2'd0;
        end else begin
            op_s2 <= op_q;
            op_s3 <= op_s2;
            op_s4 <= op_s3;
            op_s5 <= op_s4;
            op_s6 <= op_s5;
            op_s7 <= op_s6;
        end
    end

    always @(posedge clk) begin
        pos_s[2] <= pos_q;
        layer_s[2] <= layer_q;
        offset_s[2] <= offset_q;
        first_s[2] <= first_q;
        last_s[2] <= last_q;
        iter_s[2] <= iter_q;
        col_s[2] <= col_q;
        for (k = 3; k <= 7; k = k + 1) begin
            layer_s[k] <= layer_s[k-1];
            offset_s[k] <= offset_s[k-1];
            last_s[k] <= last_s[k-1];
            iter_s[k] <= iter_s[k-1];
        end
        for (k = 3; k <= 6; k = k + 1) begin
            pos_s[k] <= pos_s[k-1];
            first_s[k] <= first_s[k-1];
        end
        for (k = 3; k <= 6; k = k + 1) begin
            col_s[k] <= col_s[k-1];
        end
    end

    wire edge_c1 = (op_q == 2'd1);
    wire edge_c5 = (op_s5 == 2'd1);
    wire edge_c6 = (op_s6 == 2'd1);
    wire edge_c7 = (op_s7 == 2'd1);

    // crossbar input, gated to the cycles that carry data
    wire xin_clk;

    ldpc_clock_gate u_xin_gate (
        .clk         (clk),
        .enable      (op_s5 != 2'd0),
        .scan_enable (scan_enable),
        .gclk        (xin_clk)
    );

    always @(posedge xin_clk) begin
        xin_q <= xin_data;
    end

    // posterior bank
    reg         rd_valid_s2;
    reg         p2_valid_s2;
    reg  [5:0]  p2_pos_s2;
    reg  [6:0]  p2_addr_s2;
    reg  [1:0]  p2_iter_s2;
    reg         p2_valid_s3;
    reg  [6:0]  p2_addr_s3;
    reg  [1:0]  p2_iter_s3;
    reg         wr_valid_s2;
    reg         wr_src_s2;
    reg  [6:0]  wr_addr_s2;
    reg         wr_valid_s3;
    reg         wr_src_s3;
    reg  [6:0]  wr_addr_s3;
    reg  [383:0] pnew_q;
    reg  [63:0] p2_sign_q;
    wire [383:0] bank_rdata;
    wire [383:0] staging;
    wire [383:0] result;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_valid_s2 <= 1'b0;
            p2_valid_s2 <= 1'b0;
            p2_valid_s3 <= 1'b0;
            wr_valid_s2 <= 1'b0;
            wr_valid_s3 <= 1'b0;
        end else begin
            rd_valid_s2 <= rd_valid_q;
            p2_valid_s2 <= p2_valid_q;
            p2_valid_s3 <= p2_valid_s2;
            wr_valid_s2 <= wr_valid_q;
            wr_valid_s3 <= wr_valid_s2;
        end
    end

    always @(posedge clk) begin
        p2_pos_s2 <= p2_pos_q;
        p2_addr_s2 <= p2_addr_q;
        p2_iter_s2 <= p2_iter_q;
        p2_addr_s3 <= p2_addr_s2;
        p2_iter_s3 <= p2_iter_s2;
        wr_src_s2 <= wr_src_q;
        wr_addr_s2 <= wr_addr_q;
        wr_src_s3 <= wr_src_s2;
        wr_addr_s3 <= wr_addr_s2;
    end

    // the write data comes straight from the phase-2, staging or result
    // register, each valid in the third cycle after its command
    wire [383:0] bank_wdata = p2_valid_s3 ? pnew_q : (wr_src_s3 ? result : staging);

    ldpc_regfile_128x384 u_bank (
        .clk     (clk),
        .rd_en   (rd_valid_q),
        .rd_addr (rd_addr_q),
        .rd_data (bank_rdata),
        .wr_en   (p2_valid_s3 | wr_valid_s3),
        .wr_addr (p2_valid_s3 ? p2_addr_s3 : wr_addr_s3),
        .wr_data (bank_wdata)
    );

    wire xout_clk;

    ldpc_clock_gate u_xout_gate (
        .clk         (clk),
        .enable      (rd_valid_s2),
        .scan_enable (scan_enable),
        .gclk        (xout_clk)
    );

    always @(posedge xout_clk) begin
        xout_data <= bank_rdata;
    end

    // load staging
    reg  [383:0] staging_q;
    wire         staging_clk;

    ldpc_clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (op_s6 == 2'd3),
        .scan_enable (scan_enable),
        .gclk        (staging_clk)
    );

    always @(posedge staging_clk) begin
        staging_q <= xin_q;
    end

    assign staging = staging_q;

    // layer state
    wire [LANES*15-1:0] old_state;
    wire [LANES*15-1:0] run_state;
    wire [LANES*15-1:0] run_next;
    wire [LANES*15-1:0] final_state;

    ldpc_layer_state #(
        .LANES (LANES)
    ) u_layer_state (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_enable     (scan_enable),
        .fetch_start     (edge_c1 && first_q && iter_q != 2'd0),
        .fetch_layer     (layer_q),
        .old_first       (edge_c5 && first_s[5]),
        .run_valid       (edge_c6),
        .run_first       (first_s[6]),
        .run_next        (run_next),
        .final_load      (edge_c7 && last_s[7]),
        .final_layer     (layer_s[7]),
        .final_offset    (offset_s[7]),
        .old_state       (old_state),
        .run_state       (run_state),
        .final_state     (final_state)
    );

    // signs
    wire [63:0] old_sign;
    wire [63:0] new_sign;
    wire [63:0] p2_sign;

    ldpc_sign_unit u_sign_unit (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .edge_valid  (edge_c1),
        .edge_index  (edge_q),
        .edge_fetch  (iter_q != 2'd0),
        .new_sign    (new_sign),
        .old_sign    (old_sign),
        .p2_valid    (p2_valid_q),
        .p2_edge     (p2_edge_q),
        .p2_first    (p2_first_q),
        .p2_sign     (p2_sign),
        .miss        ()
    );

    // in-flight codes
    wire [255:0] put_codes;
    wire [255:0] get_codes;

    ldpc_inflight u_inflight (
        .clk         (clk),
        .rst_n       (rst_n),
        .layer_start (edge_c5 && first_s[5]),
        .layer_end   (edge_c6 && last_s[6]),
        .put_valid   (edge_c6),
        .put_pos     (pos_s[6]),
        .put_codes   (put_codes),
        .get_valid   (p2_valid_q),
        .get_pos     (p2_pos_q),
        .get_codes   (get_codes)
    );

    // min-sum lanes
    wire [5*LANES-1:0] rold;
    reg  [5*LANES-1:0] rold_q;
    wire [6*LANES-1:0] pnew;
    genvar i;

    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_lane
            ldpc_lane u_lane (
                .old_state    (old_state[15*i+:15]),
                .old_pos      (pos_s[5]),
                .old_sign     (old_sign[i]),
                .old_zero     (iter_s[5] == 2'd0),
                .rold         (rold[5*i+:5]),
                .posterior    (xin_q[6*i+:6]),
                .rold_q       (rold_q[5*i+:5]),
                .run_state    (run_state[15*i+:15]),
                .pos          (pos_s[6]),
                .run_next     (run_next[15*i+:15]),
                .code         (put_codes[4*i+:4]),
                .q_sign       (new_sign[i]),
                .final_state  (final_state[15*i+:15]),
                .p2_pos       (p2_pos_s2),
                .p2_code      (get_codes[4*i+:4]),
                .p2_sign      (p2_sign[i]),
                .pnew         (pnew[6*i+:6])
            );
        end
    endgenerate

    wire rold_clk;
    wire pnew_clk;

    ldpc_clock_gate u_rold_gate (
        .clk         (clk),
        .enable      (edge_c5),
        .scan_enable (scan_enable),
        .gclk        (rold_clk)
    );

    always @(posedge rold_clk) begin
        rold_q <= rold;
    end

    ldpc_clock_gate u_pnew_gate (
        .clk         (clk),
        .enable      (p2_valid_s2),
        .scan_enable (scan_enable),
        .gclk        (pnew_clk)
    );

    always @(posedge pnew_clk) begin
        pnew_q <= pnew;
        p2_sign_q <= p2_sign;
    end

    // second pass
    wire [447:0] ready;
    wire [447:0] active;

    ldpc_sample_store u_sample_store (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_enable  (scan_enable),
        .put_valid    (smp_put_q),
        .put_addr     (smp_put_addr_q),
        .put_data     (smp_data_q),
        .get_valid    (smp_get_q),
        .get_addr     (smp_get_addr_q),
        .get_slot     (smp_slot_q),
        .get_done     (smp_done_q),
        .activate     (op_s5 == 2'd2),
        .ready        (ready),
        .active       (active),
        .boundary_dec (nbr_out_dec)
    );

    ldpc_reequalizer u_reequalizer (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .start       (op_s6 == 2'd2),
        .start_col   (col_s[6]),
        .part_index  (part_index),
        .active      (active),
        .posterior   (xin_q),
        .nbr_dec     (nbr_dec_q),
        .nbr_soft    (nbr_soft_q),
        .tap1        (tap1_q),
        .tap2        (tap2_q),
        .scale_field (scale_q),
        .soft_table  (table_q),
        .result      (result),
        .soft_out    (nbr_out_soft)
    );

    // status
    wire [63:0] read_sign;

    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_read_sign
            assign read_sign[i] = xin_q[6*i+5];
        end
    endgenerate

    wire [63:0] write_sign;

    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_write_sign
            assign write_sign[i] = pnew_q[6*i+5];
        end
    endgenerate

    ldpc_partition_status u_status (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (stat_clear_q),
        .read_valid   (edge_c6),
        .read_first   (first_s[6]),
        .read_last    (last_s[6]),
        .read_final   (iter_s[6] == 2'd3),
        .read_sign    (read_sign),
        .message_sign (new_sign),
        .write_valid  (p2_valid_s3),
        .write_final  (p2_iter_s3 == 2'd3),
        .write_sign   (write_sign),
        .stored_sign  (p2_sign_q),
        .stat_fail    (stat_fail),
        .stat_unconf  (stat_unconf)
    );

endmodule
