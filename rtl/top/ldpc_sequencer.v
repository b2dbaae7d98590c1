module ldpc_sequencer (
    input  wire           clk,
    input  wire           rst_n,

    input  wire           mx_req,
    input  wire           mx_write,
    input  wire [7:0]     mx_addr,
    input  wire [31:0]    mx_wdata,
    input  wire           commit,
    output reg            mx_ack,
    output reg  [31:0]    mx_rdata,
    output wire           chk_busy,
    output wire           mx_error,
    output wire [3:0]     mx_error_code,
    output wire           matrix_valid,
    output reg            seq_idle,
    output reg            iter_len_valid,
    output reg  [15:0]    iter_len,
    output reg            cw_cycles_valid,
    output reg  [15:0]    cw_cycles,

    input  wire [2:0]     cwq_count,
    input  wire [1:0]     cwq_head,
    input  wire [27:0]    cw_base_slot,
    input  wire [27:0]    cw_arrived,
    input  wire [3:0]     cw_complete,
    input  wire [3:0]     cw_cancelled,
    input  wire [3:0]     cw_first,
    input  wire [243:0]   cw_settings,
    output reg            cwq_pop,

    output reg            ld_req,
    output reg  [6:0]     ld_req_col,
    output reg  [6:0]     ld_req_slot,
    output reg  [1:0]     ld_req_tag,
    input  wire           ld_ready,
    input  wire           ld_full,
    output reg            ld_take,
    output reg            ld_inject,

    output reg            iss_valid,
    output reg  [7:0]     iss_delta,

    output reg            pl_wr,
    output reg  [5:0]     pl_col,
    output reg            pl_status_valid,
    output reg            pl_fail,
    output reg            pl_unconf,
    output reg            pl_first,
    input  wire           pl_empty,

    output wire [69*7-1:0] sp_order,
    output wire           sp_valid,
    output reg            mv_allow,
    output reg            mv_ack,
    input  wire           mv_done,
    input  wire [1:0]     mv_tag,
    output reg  [6:0]     bt_col,

    output reg            seq_rd_valid,
    output reg  [6:0]     seq_rd_addr,
    output reg  [1:0]     seq_op,
    output reg  [7:0]     seq_edge,
    output reg  [5:0]     seq_pos,
    output reg  [3:0]     seq_layer,
    output reg            seq_first,
    output reg            seq_last,
    output reg  [1:0]     seq_iter,
    output reg  [6:0]     seq_col,
    output reg            seq_p2_valid,
    output reg  [5:0]     seq_p2_pos,
    output reg  [7:0]     seq_p2_edge,
    output reg            seq_p2_first,
    output reg  [1:0]     seq_p2_iter,
    output reg  [6:0]     seq_p2_addr,
    output reg            seq_wr_valid,
    output reg            seq_wr_src,
    output reg  [6:0]     seq_wr_addr,
    output reg            seq_smp_valid,
    output reg  [7:0]     seq_smp_addr,
    output reg  [2:0]     seq_smp_slot,
    output reg            seq_smp_done,
    output reg            seq_stat_clear,

    output reg  [5:0]     cfg_tap1,
    output reg  [5:0]     cfg_tap2,
    output reg  [5:0]     cfg_scale,
    output reg  [2:0]     cfg_offset,
    output reg  [39:0]    cfg_table,
    input  wire [3:0]     stat_fail,
    input  wire [3:0]     stat_unconf
);

    integer i;
    integer e;
    integer g;

    // matrix memory port
    reg         mx_req_q;
    reg         mx_pend;
    reg         mx_pend_write;
    reg  [7:0]  mx_pend_addr;
    reg  [31:0] mx_pend_wdata;
    reg         mx_read_q;
    reg         mx_write_q;
    wire        chk_rd;
    wire [7:0]  chk_addr;
    wire        pf_rd;
    reg  [7:0]  pf_e;
    wire [31:0] ram_rdata;
    wire        ram_ce = mx_pend | chk_rd | pf_rd;
    wire        ram_we = mx_pend & mx_pend_write;
    wire [7:0]  ram_addr = mx_pend ? mx_pend_addr : (chk_rd ? chk_addr : pf_e);

    ldpc_ram_256x32 u_matrix (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (mx_pend_wdata),
        .rdata (ram_rdata)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            mx_req_q <= 1'b0;
            mx_pend <= 1'b0;
            mx_pend_write <= 1'b0;
            mx_pend_addr <= 8'd0;
            mx_pend_wdata <= 32'd0;
            mx_read_q <= 1'b0;
            mx_write_q <= 1'b0;
            mx_ack <= 1'b0;
            mx_rdata <= 32'd0;
        end else begin
            mx_req_q <= mx_req;
            if (mx_req && !mx_req_q) begin
                mx_pend <= 1'b1;
                mx_pend_write <= mx_write;
                mx_pend_addr <= mx_addr;
                mx_pend_wdata <= mx_wdata;
            end else begin
                mx_pend <= 1'b0;
            end
            mx_read_q <= mx_pend;
            mx_write_q <= mx_pend & mx_pend_write;
            mx_ack <= mx_read_q;
            if (mx_read_q)
                mx_rdata <= mx_write_q ? mx_pend_wdata : ram_rdata;
        end
    end

    // matrix check
    wire           chk_valid;
    wire [8:0]     num_edges;
    wire [69*8-1:0] last_use;
    wire [69*8-1:0] last_shift;

    ldpc_matrix_check u_check (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (commit),
        .invalidate (mx_pend & mx_pend_write),
        .ram_free   (!mx_pend),
        .rd_en      (chk_rd),
        .rd_addr    (chk_addr),
        .rd_data    (ram_rdata),
        .busy       (chk_busy),
        .valid      (chk_valid),
        .error      (mx_error),
        .error_code (mx_error_code),
        .num_edges  (num_edges),
        .last_use   (last_use),
        .last_shift (last_shift),
        .sp_order   (sp_order)
    );

    assign matrix_valid = chk_valid;
    assign sp_valid = chk_valid;
    wire [7:0] last_edge = num_edges[7:0] - 8'd1;

    // codeword bookkeeping
    // Codewords are counted modulo 8 and the tag is the low two bits. Two-bit
    // tags alone alias once abandoned codewords wait behind older ones.
    reg  [2:0]  head_seq;
    reg  [2:0]  load_seq;
    reg  [2:0]  dec_seq;
    reg  [2:0]  sw_seq;
    reg  [2:0]  pay_seq;
    reg         dec_valid;
    reg         dec_active;
    reg         dec_copied;
    reg         pay_active;
    reg  [1:0]  pop_settle;
    reg  [3:0]  fin;
    reg  [3:0]  p2_fin;
    reg  [3:0]  st_valid;
    reg  [3:0]  st_sent;
    reg  [3:0]  st_fail;
    reg  [3:0]  st_unconf;
    wire [1:0]  load_tag = load_seq[1:0];
    wire [1:0]  dec_tag = dec_seq[1:0];
    wire [1:0]  pay_tag = pay_seq[1:0];
    wire [1:0]  head_tag = head_seq[1:0];
    // load_seq - head_seq, load_seq == dec_seq and the one-hot load tag, kept
    // as registers since they feed the load slot's priority over the
    // iteration read
    reg  [2:0]  load_distance;
    reg         load_is_dec;
    reg  [3:0]  load_select;
    wire        load_exists = (pop_settle == 2'd0) && (load_distance < cwq_count);
    wire        load_cancel = load_exists && (|(cw_cancelled & load_select));
    wire [1:0]  sw_tag = sw_seq[1:0];
    wire [2:0]  sw_distance = sw_seq - head_seq;
    wire        sw_exists = (pop_settle == 2'd0) && (sw_distance < cwq_count);
    // Codewords between the switch and load pointers that hold a column map:
    // +1 when a load completes, -1 at a switch (7 while the decoding codeword
    // is still being loaded). An abandoned codeword holds no map and is not
    // counted, so a codeword that is cancelled behind a loaded one does not
    // hold back that one's switch or the next load.
    reg  [2:0]  load_ahead;
    // The switch pointer passes an abandoned codeword wherever it stands: in
    // the cycle of the abandon if the loader abandons the codeword it points
    // at, else as soon as it reaches one that was abandoned (fin is set on an
    // abandon, and by the payload only for codewords already switched in).
    wire        sw_skip = sw_exists && fin[sw_tag];
    reg         load_bank;
    reg         dec_bank;

    // column maps
    // Two maps used in turn by the codewords that are loaded (an abandoned
    // codeword keeps its map for the next), so loading runs one codeword ahead
    // of decoding without a copy. Rotation is kept per column of the decoding
    // codeword. Every entry of the other codewords is at rotation 0 (loaded) or
    // at the shift of its column's last use (payload reads), which the matrix
    // check keeps as last_shift.
    reg  [6:0]  map0 [0:68];
    reg  [6:0]  map1 [0:68];
    reg  [68:0] written0;
    reg  [68:0] written1;
    reg  [6:0]  pay_map [0:56];
    reg  [7:0]  rot [0:68];
    reg  [68:0] sp_done;
    reg  [127:0] pending;
    reg  [127:0] free_mask;
    reg  [127:0] load_owned;

    // write command history for the 3-cycle read rule
    reg         wh0_valid;
    reg  [6:0]  wh0_addr;
    reg         wh1_valid;
    reg  [6:0]  wh1_addr;

    // free entry search
    wire        find_found;
    wire [6:0]  find_entry;
    reg  [2:0]  alloc_hold;
    wire        alloc_ok = find_found && (alloc_hold == 3'd0);

    ldpc_seq_free_find u_free (
        .clk       (clk),
        .rst_n     (rst_n),
        .free_mask (free_mask),
        .found     (find_found),
        .entry     (find_entry)
    );

    // edge prefetch
    // The matrix read, field register and map lookup feed a 4-entry queue and the
    // head register. A read is issued only while the queue and pipeline hold at
    // most 3 edges.
    reg         pf_run;
    reg  [1:0]  pf_iter;
    reg         r_valid;
    reg  [7:0]  r_e;
    reg  [1:0]  r_iter;
    reg         r2_valid;
    reg  [6:0]  r2_c;
    reg  [7:0]  r2_s;
    reg  [7:0]  r2_e;
    reg  [1:0]  r2_iter;
    reg  [5:0]  r2_pos;
    reg  [3:0]  r2_layer;
    reg         r2_last;
    reg  [5:0]  pos_count;
    reg  [3:0]  layer_count;

    reg  [6:0]  q_c [0:3];
    reg  [7:0]  q_s [0:3];
    reg  [6:0]  q_x [0:3];
    reg  [7:0]  q_e [0:3];
    reg  [5:0]  q_pos [0:3];
    reg  [3:0]  q_layer [0:3];
    reg  [1:0]  q_iter [0:3];
    reg         q_last [0:3];
    reg         q_free [0:3];
    reg         q_cw_last [0:3];
    reg         q_written [0:3];
    reg  [1:0]  q_wp;
    reg  [1:0]  q_rp;
    reg  [2:0]  q_count;
    reg  [6:0]  q_head_c;
    reg  [6:0]  q_head_x;

    wire [2:0]  pf_credit = q_count + {2'd0, r_valid} + {2'd0, r2_valid};
    assign pf_rd = pf_run && !mx_pend && !chk_busy && (pf_credit <= 3'd3);

    // head register, the candidate edge
    // The rotation and the second-pass flag are looked up a cycle ahead and
    // refreshed while the edge waits. A column's rotation and flag cannot change in
    // the cycle before its edge issues, because its previous read, its phase-2 write
    // and its second-pass write all lie 3 or more cycles back.
    reg         h_valid;
    reg  [6:0]  h_c;
    reg  [7:0]  h_s;
    reg  [6:0]  h_x;
    reg  [7:0]  h_e;
    reg  [5:0]  h_pos;
    reg  [3:0]  h_layer;
    reg  [1:0]  h_iter;
    reg         h_last;
    reg         h_free;
    reg         h_cw_last;
    reg  [7:0]  h_rot;
    reg         h_sp_ok;
    reg         h_pending;
    reg         h_written_now;
    reg         h_written;
    wire        h_first = (h_pos == 6'd0);

    // layer rule counter
    reg  [3:0]  since_first;

    // write reservations
    // Bit k is set when the write command decided k cycles from now is taken
    // by a second-pass write (14 after its read) or a staging write (5 after
    // its load slot). A read that would need a taken cycle waits. Phase-2
    // commands reserve nothing but their first cycle and fill the free cycles.
    reg  [13:0] wres;

    // delayed table updates
    // Scoreboard, free list, rotation, map and entry-list writes act one cycle
    // after the decision to keep the issue select's fanout small. The read now
    // in the output register is compared directly until its pending bit is set.
    reg         mark_valid;
    reg  [6:0]  mark_x;
    reg         mark1_valid;
    reg  [6:0]  mark1_x;
    reg         unmark_valid;
    reg  [6:0]  unmark_x;
    reg         alloc_valid;
    reg  [6:0]  alloc_x;
    reg  [6:0]  alloc_col;
    reg         alloc_bank;
    reg         release_valid;
    reg  [6:0]  release_x;
    reg         release_pl_valid;
    reg  [6:0]  release_pl_x;
    reg         rot_valid;
    reg  [6:0]  rot_col;
    reg  [7:0]  rot_value;
    reg         list_valid;
    reg  [6:0]  list_x;
    reg         list_free;
    reg         done_valid;
    reg  [6:0]  done_col;

    // phase-2 generator
    reg         p2_pend;
    reg  [2:0]  p2_pend_count;
    reg  [7:0]  p2_pend_e0;
    reg  [5:0]  p2_pend_last_pos;
    reg  [1:0]  p2_pend_iter;
    reg  [2:0]  p2_pend_seq;
    reg         p2_pend_cw_last;
    reg         p2_run;
    reg  [5:0]  p2_left;
    reg  [5:0]  p2_pos;
    reg  [5:0]  p2_last_pos;
    reg  [7:0]  p2_e;
    reg  [1:0]  p2_iter;
    reg  [2:0]  p2_seq;
    reg         p2_cw_last;

    // A run slowed down by reserved cycles lets the next layer's edges pile
    // up, so iteration edges stop while 77 or more are listed (two more may
    // be on their way into the list).
    reg  [6:0]  fifo_x [0:79];
    reg         fifo_free [0:79];
    reg  [6:0]  fifo_wp;
    reg  [6:0]  fifo_rp;
    reg  [6:0]  fifo_used;
    reg         fifo_room;
    wire        p2_start = p2_pend && (p2_pend_count == 3'd5);
    wire [5:0]  p2_cmd_pos = p2_start ? 6'd0 : p2_pos;
    wire [7:0]  p2_cmd_e = p2_start ? p2_pend_e0 : p2_e;
    wire [1:0]  p2_cmd_iter = p2_start ? p2_pend_iter : p2_iter;
    wire [2:0]  p2_cmd_seq = p2_start ? p2_pend_seq : p2_seq;
    wire [5:0]  p2_cmd_last_pos = p2_start ? p2_pend_last_pos : p2_last_pos;
    wire        p2_cmd_cw_last = p2_start ? p2_pend_cw_last : p2_cw_last;
    wire        p2_cmd_last = (p2_cmd_pos == p2_cmd_last_pos);
    wire [6:0]  p2_cmd_x = fifo_x[fifo_rp];
    wire        p2_cmd_free = fifo_free[fifo_rp];

    // read rule for an entry
    function entry_clear;
        input [6:0]   x;
        input [127:0] pend;
        input         v0;
        input [6:0]   a0;
        input         v1;
        input [6:0]   a1;
        input         v2;
        input [6:0]   a2;
        begin
            entry_clear = !pend[x] && !(v0 && a0 == x) && !(v1 && a1 == x) && !(v2 && a2 == x);
        end
    endfunction

    // A last edge issues only if the running phase-2 run fits into the free
    // cycles among the six before the new run starts. No read issued later
    // can reserve one of those cycles. The fit is registered from the next
    // cycle's run, pending flag and reservations, so that the count and the
    // compare stay off the issue decision.
    wire [2:0]  p2_room = {2'd0, !wres[0]} + {2'd0, !wres[1]} + {2'd0, !wres[2]}
                        + {2'd0, !wres[3]} + {2'd0, !wres[4]} + {2'd0, !wres[5]};
    reg         h_p2_fits;

    // h_pending may miss a pending bit set by either of the last two reads
    wire it_ok = h_valid && !h_pending
              && !(mark1_valid && mark1_x == h_x)
              && entry_clear(h_x, 128'd0, wh0_valid, wh0_addr, wh1_valid, wh1_addr, mark_valid, mark_x)
              && (h_iter != 2'd2 || h_sp_ok)
              && (h_iter != 2'd0 || h_written)
              && (!h_first || since_first >= 4'd11)
              && fifo_room
              && (!h_last || h_p2_fits);

    // Iteration 3 waits for the second pass while its next column has not
    // been second-passed; the column's pending bit is then set by the second
    // pass itself, so it does not count as a hazard of the iteration.
    wire it_sp_wait = h_valid && (h_iter == 2'd2) && !h_sp_ok;


    // phase-2 progress of the decoding codeword
    reg         prog_valid;
    reg  [1:0]  prog_iter;
    reg  [8:0]  prog_edges;

    // status capture
    reg         st_run;
    reg  [3:0]  st_count;
    reg  [1:0]  st_tag;

    // second pass
    localparam SP_LOOK1 = 2'd0;
    localparam SP_LOOK2 = 2'd1;
    localparam SP_READ = 2'd2;
    localparam SP_IDLE = 2'd3;
    reg  [1:0]  sp_state;
    reg  [6:0]  sp_k;
    reg  [6:0]  sp_c;
    reg  [6:0]  sp_x;
    // The pending bits of the 16 entries that share the low three bits of
    // sp_x are registered, so that the read slot decision only selects one
    // of them.
    reg  [15:0] sp_group_pending;
    reg  [7:0]  sp_lu;
    reg  [7:0]  sp_delta;
    reg  [1:0]  since_sp_read;
    reg         mv_ok;
    reg         mv_busy;
    reg         mv_done_q;
    wire [6:0]  sp_map_x = dec_bank ? map1[sp_c] : map0[sp_c];
    wire        sp_eligible = prog_valid
                           && (prog_iter[1] || (prog_iter == 2'd1 && {1'b0, sp_lu} < prog_edges));

    // second-pass writes in flight, each exactly 14 cycles after its read
    reg  [13:0] sp_pipe;
    reg  [6:0]  spq_x [0:3];
    reg  [6:0]  spq_c [0:3];
    reg         spq_final [0:3];
    reg  [1:0]  spq_wp;
    reg  [1:0]  spq_rp;
    wire        sp_wr_go = sp_pipe[13];

    // sample reads
    // A column's four words are read on consecutive cycles, starting no earlier
    // than the previous column's second-pass read, so its done flag lands
    // between that read + 3 and its own read + 2.
    reg  [6:0]  smp_k;
    reg  [1:0]  smp_w;
    reg  [6:0]  smp_c;
    reg  [6:0]  smp_c_k;
    // Readiness is taken a cycle late: it only grows until the read, and the
    // cycle after a read is blocked by the 4-cycle spacing anyway.
    reg         smp_ready;
    wire        sp_rd_ok = dec_valid && (sp_state == SP_READ) && mv_ok && smp_ready
                        && sp_eligible && (since_sp_read == 2'd3)
                        && !sp_group_pending[sp_x[6:3]]
                        && entry_clear(sp_x, 128'd0, wh0_valid, wh0_addr, wh1_valid, wh1_addr, mark_valid, mark_x);
    wire        smp_start = (smp_k == sp_k) && (smp_c_k == smp_k);
    wire        smp_go = dec_valid && mv_ok && (smp_k < 7'd69) && ((smp_w != 2'd0) || smp_start);
    wire        smp_odd = smp_c[0];
    wire [7:0]  smp_pair_base = {smp_c[6:1], 2'b00} + {smp_c[6:1], 1'b0} + {1'b0, smp_c[6:1]};
    wire [7:0]  smp_word = smp_pair_base + (smp_odd ? 8'd3 : 8'd0) + {6'd0, smp_w};
    wire [2:0]  smp_slot = {smp_odd, smp_w};
    wire        smp_last = (smp_w == 2'd3);

    // payload reads
    reg  [5:0]  pl_k;
    reg         pl_look;
    reg  [6:0]  pl_x;
    reg  [6:0]  pl_x_ahead;
    reg         pl_pending;
    reg  [7:0]  pl_lu;
    reg  [7:0]  pl_delta;
    reg         pl_own;
    reg         pl_busy;
    reg         pl_seen_low;
    reg         pl_reads_done;
    wire        pl_eligible = p2_fin[pay_tag]
                           || ((pay_seq == dec_seq) && prog_valid && (prog_iter == 2'd3)
                               && ({1'b0, pl_lu} < prog_edges));
    wire        pl_ok = pay_active && !pl_reads_done && !pl_look && pl_eligible
                     && (pl_own || (!pl_busy && pl_empty))
                     && !pl_pending
                     && entry_clear(pl_x, 128'd0, wh0_valid, wh0_addr, wh1_valid, wh1_addr, mark_valid, mark_x);
    wire        st_go = pay_active && pl_own && st_valid[pay_tag] && !st_sent[pay_tag];

    // loads
    reg  [6:0]  ld_col;
    reg  [6:0]  ld_next;
    reg  [1:0]  ld_out;
    reg  [4:0]  ld_pipe;
    reg  [6:0]  ldq_x [0:1];
    reg  [6:0]  ldq_c [0:1];
    reg         ldq_bank [0:1];
    reg         ldq_final [0:1];
    reg         ldq_wp;
    reg         ldq_rp;
    wire        ld_wr_go = ld_pipe[4];
    wire [6:0]  ld_arrived = cw_arrived[7*load_tag +: 7];
    wire [6:0]  ld_base = cw_base_slot[7*load_tag +: 7];
    wire [7:0]  ld_slot_sum = {1'b0, ld_base} + {1'b0, ld_next} - 8'd1;
    wire [6:0]  ld_slot = (ld_next == 7'd0) ? 7'd0
                        : ((ld_slot_sum >= 8'd85) ? (ld_slot_sum[6:0] - 7'd85) : ld_slot_sum[6:0]);
    wire        ld_arrived_ok = (ld_next == 7'd0) || (ld_arrived >= ld_next);
    // Loading may run at most one codeword ahead of the next one to be
    // switched in, because only two maps exist.
    wire        ld_bank_ok = (load_ahead == 3'd0) || (load_ahead == 3'd7);
    // Two requests may be outstanding (the loader holds a column and fetches
    // the next); ld_ready and ld_full lag a request or take by a cycle.
    wire        ld_req_ok = load_exists && !load_cancel && ld_bank_ok && (ld_out != 2'd2) && !ld_req
                         && (ld_next <= 7'd68) && ld_arrived_ok && ld_ready && matrix_valid;
    wire        ld_take_ok = load_exists && !load_cancel && (ld_out != 2'd0) && ld_full && !ld_take
                          && alloc_ok && !wres[5] && !(p2_pend && p2_pend_count == 3'd0);
    wire        ld_discard = load_cancel && (ld_out != 2'd0) && ld_full && !ld_take;
    wire        ld_abandon = load_cancel && (ld_out == 2'd0) && !ld_req && (ld_pipe == 5'd0);
    wire        ld_wr_final = ld_wr_go && ldq_final[ldq_rp];

    // decode switch
    // The next codeword starts once it has fully arrived and every edge of the
    // current one has issued; its phase-2 writes still drain from the entry list.
    // Iteration 1 reads each column only after the column's staging write.
    wire        pf_idle = !pf_run && !r_valid && !r2_valid && (q_count == 3'd0) && !h_valid;
    reg         switch_go;
    wire        switch_ready = sw_exists && cw_complete[sw_tag] && !cw_cancelled[sw_tag]
                            && (load_ahead[2:1] == 2'd0) && matrix_valid && pf_idle
                            && (!dec_valid || (!dec_active && dec_copied));
    wire [68:0] dec_written = dec_bank ? written1 : written0;

    // read slot and write port arbitration
    // A load of the decoding codeword, or any load during its iteration 4, goes
    // first; otherwise iteration, second pass, payload, load.
    wire        ld_urgent = dec_valid && dec_active && (load_is_dec || (h_valid && h_iter == 2'd3));
    wire        ld_first = ld_urgent && ld_take_ok;
    wire        it_go = it_ok && !ld_first;
    wire        sp_rd_go = !it_ok && !ld_first && sp_rd_ok;
    wire        pl_go = !it_ok && !ld_first && !sp_rd_ok && pl_ok;
    wire        ld_go = ld_first || (!it_ok && !sp_rd_ok && !pl_ok && ld_take_ok);
    wire        p2_skip = sp_wr_go || ld_wr_go;
    wire        p2_go = p2_start || (p2_run && !p2_skip);
    wire        wr_any = p2_go || sp_wr_go || ld_wr_go;

    // phase-2 fit of the next cycle
    // A load slot taken now reserves a cycle inside the next window.
    wire [3:0]  p2_room_next = {1'b0, p2_room} + {3'd0, !wres[6]} - {3'd0, !wres[0]};
    wire        p2_run_next = p2_go ? !p2_cmd_last : p2_run;
    wire [5:0]  p2_left_next = p2_go ? (p2_cmd_last_pos - p2_cmd_pos) : p2_left;
    wire        p2_fits_free = !p2_run_next || (p2_left_next <= {2'd0, p2_room_next});
    wire        p2_fits_load = !p2_run_next || (p2_left_next < {2'd0, p2_room_next});
    wire        p2_load_reserve = ld_go && !wres[5];
    wire        p2_pend_stays = p2_pend && !p2_start;
    wire [6:0]  wr_addr = p2_go ? p2_cmd_x : (sp_wr_go ? spq_x[spq_rp] : ldq_x[ldq_rp]);
    reg         pay_copy;
    wire        pop_go = fin[head_tag] && (pop_settle == 2'd0) && !cwq_pop;

    // figures
    reg  [15:0] iter_count;
    reg  [15:0] cw_count;
    reg         cw_seen;
    wire [15:0] iter_count_1 = (iter_count == 16'hFFFF) ? iter_count : iter_count + 16'd1;
    wire [15:0] iter_count_2 = (iter_count >= 16'hFFFE) ? 16'hFFFF : iter_count + 16'd2;
    wire [15:0] cw_count_1 = (cw_count == 16'hFFFF) ? cw_count : cw_count + 16'd1;

    // prefetch and queue
    wire        head_load = (!h_valid || it_go) && (q_count != 3'd0);
    wire        push = r2_valid;
    wire [6:0]  push_x = dec_bank ? map1[r2_c] : map0[r2_c];
    wire [6:0]  head_map_x = dec_bank ? map1[h_c] : map0[h_c];
    wire [7:0]  push_lu = last_use[8*r2_c +: 8];
    wire        push_free = (r2_iter == 2'd3) && (push_lu == r2_e) && (r2_c >= 7'd57);
    wire        r_layer_end = ram_rdata[16] | ram_rdata[17];

    // look-ups for the queue head and for the waiting edge
    // Both are formed and then joined as and-or terms, since a select in front
    // of one shared look-up would put the issue decision ahead of it. The
    // head's column and entry are kept in registers of their own for the same
    // reason. They equal q_c[q_rp] and q_x[q_rp] whenever the queue holds an
    // edge.
    wire [1:0]  q_rp_step = q_rp + 2'd1;
    wire        q_push_head = push && (q_wp == q_rp);
    wire        q_push_step = push && (q_wp == q_rp_step);
    wire [7:0]  q_head_rot = rot[q_head_c];
    wire        q_head_sp_ok = sp_done[q_head_c];
    wire        q_head_pending = pending[q_head_x];
    wire [7:0]  h_rot_refresh = rot[h_c];
    wire        h_sp_ok_refresh = sp_done[h_c];
    wire        h_pending_refresh = pending[h_x];

    // scoreboard's next state, a mark before an unmark
    reg  [127:0] pending_next;
    always @(*) begin
        for (e = 0; e < 128; e = e + 1)
            pending_next[e] = (mark_valid && mark_x == e[6:0])
                           || (pending[e] && !(unmark_valid && unmark_x == e[6:0]));
    end

    // next second-pass entry
    wire        sp_x_look = !switch_go && ((sp_state == SP_LOOK2) || (sp_state == SP_READ));
    wire [6:0]  sp_x_next = sp_x_look ? sp_map_x : sp_x;

    // entry of the next payload read
    // The entry is looked up a cycle ahead (pl_k + 1 after a read, 0 after the
    // copy) and its pending bit is registered from the scoreboard's next
    // state, so that the 128-entry look-up stays off the read slot decision.
    wire [6:0]  pl_x_next = (pl_look && !pay_copy) ? pl_x_ahead : pl_x;
    wire        pl_pending_next = pending_next[pl_x_next];

    always @(posedge clk) begin
        if (!rst_n) begin
            pf_run <= 1'b0;
            pf_e <= 8'd0;
            pf_iter <= 2'd0;
            r_valid <= 1'b0;
            r_e <= 8'd0;
            r_iter <= 2'd0;
            r2_valid <= 1'b0;
            r2_c <= 7'd0;
            r2_s <= 8'd0;
            r2_e <= 8'd0;
            r2_iter <= 2'd0;
            r2_pos <= 6'd0;
            r2_layer <= 4'd0;
            r2_last <= 1'b0;
            pos_count <= 6'd0;
            layer_count <= 4'd0;
            q_wp <= 2'd0;
            q_rp <= 2'd0;
            q_count <= 3'd0;
            q_head_c <= 7'd0;
            q_head_x <= 7'd0;
            h_valid <= 1'b0;
            h_c <= 7'd0;
            h_s <= 8'd0;
            h_x <= 7'd0;
            h_e <= 8'd0;
            h_pos <= 6'd0;
            h_layer <= 4'd0;
            h_iter <= 2'd0;
            h_last <= 1'b0;
            h_free <= 1'b0;
            h_cw_last <= 1'b0;
            h_rot <= 8'd0;
            h_sp_ok <= 1'b0;
            h_pending <= 1'b0;
            h_written_now <= 1'b0;
            h_written <= 1'b0;
        end else begin
            if (switch_go) begin
                pf_run <= 1'b1;
                pf_e <= 8'd0;
                pf_iter <= 2'd0;
                pos_count <= 6'd0;
                layer_count <= 4'd0;
            end else if (pf_rd) begin
                if (pf_e == last_edge) begin
                    pf_e <= 8'd0;
                    pf_iter <= pf_iter + 2'd1;
                    if (pf_iter == 2'd3)
                        pf_run <= 1'b0;
                end else begin
                    pf_e <= pf_e + 8'd1;
                end
            end
            r_valid <= pf_rd;
            r_e <= pf_e;
            r_iter <= pf_iter;

            r2_valid <= r_valid;
            if (r_valid) begin
                r2_c <= ram_rdata[6:0];
                r2_s <= ram_rdata[15:8];
                r2_e <= r_e;
                r2_iter <= r_iter;
                r2_pos <= pos_count;
                r2_layer <= layer_count;
                r2_last <= r_layer_end;
                if (r_layer_end) begin
                    pos_count <= 6'd0;
                    layer_count <= (r_e == last_edge) ? 4'd0 : layer_count + 4'd1;
                end else begin
                    pos_count <= pos_count + 6'd1;
                end
            end

            if (push) begin
                q_c[q_wp] <= r2_c;
                q_s[q_wp] <= r2_s;
                q_x[q_wp] <= push_x;
                q_e[q_wp] <= r2_e;
                q_pos[q_wp] <= r2_pos;
                q_layer[q_wp] <= r2_layer;
                q_iter[q_wp] <= r2_iter;
                q_last[q_wp] <= r2_last;
                q_free[q_wp] <= push_free;
                q_cw_last[q_wp] <= (r2_iter == 2'd3) && (r2_e == last_edge);
                q_written[q_wp] <= dec_written[r2_c];
                q_wp <= q_wp + 2'd1;
            end
            if (head_load) begin
                h_c <= q_head_c;
                h_s <= q_s[q_rp];
                h_x <= q_head_x;
                h_e <= q_e[q_rp];
                h_pos <= q_pos[q_rp];
                h_layer <= q_layer[q_rp];
                h_iter <= q_iter[q_rp];
                h_last <= q_last[q_rp];
                h_free <= q_free[q_rp];
                h_cw_last <= q_cw_last[q_rp];
                h_written_now <= q_written[q_rp];
                h_written <= q_written[q_rp];
                q_rp <= q_rp + 2'd1;
            end else begin
                // an edge queued before its column was allocated refreshes its
                // entry; h_pending follows a cycle later, so h_written does too
                if (!h_written_now) begin
                    h_x <= head_map_x;
                    h_written_now <= dec_written[h_c];
                end
                h_written <= h_written_now;
            end
            h_rot <= ({8{head_load}} & q_head_rot) | ({8{!head_load}} & h_rot_refresh);
            h_sp_ok <= (head_load && q_head_sp_ok) || (!head_load && h_sp_ok_refresh);
            h_pending <= (head_load && q_head_pending) || (!head_load && h_pending_refresh);
            if (head_load)
                h_valid <= 1'b1;
            else if (it_go)
                h_valid <= 1'b0;
            q_count <= q_count + {2'd0, push} - {2'd0, head_load};
            if (head_load) begin
                q_head_c <= q_push_step ? r2_c : q_c[q_rp_step];
                q_head_x <= q_push_step ? push_x : q_x[q_rp_step];
            end else if (q_push_head) begin
                q_head_c <= r2_c;
                q_head_x <= push_x;
            end
        end
    end

    // issue state, scoreboard, maps
    always @(posedge clk) begin
        if (!rst_n) begin
            since_first <= 4'hF;
            wres <= 14'd0;
            written0 <= 69'd0;
            written1 <= 69'd0;
            pending <= 128'd0;
            pl_pending <= 1'b0;
            free_mask <= {128{1'b1}};
            load_owned <= 128'd0;
            sp_done <= 69'd0;
            wh0_valid <= 1'b0;
            wh0_addr <= 7'd0;
            wh1_valid <= 1'b0;
            wh1_addr <= 7'd0;
            alloc_hold <= 3'd0;
            mark_valid <= 1'b0;
            mark_x <= 7'd0;
            mark1_valid <= 1'b0;
            mark1_x <= 7'd0;
            unmark_valid <= 1'b0;
            unmark_x <= 7'd0;
            alloc_valid <= 1'b0;
            alloc_x <= 7'd0;
            alloc_col <= 7'd0;
            alloc_bank <= 1'b0;
            release_valid <= 1'b0;
            release_x <= 7'd0;
            release_pl_valid <= 1'b0;
            release_pl_x <= 7'd0;
            rot_valid <= 1'b0;
            rot_col <= 7'd0;
            rot_value <= 8'd0;
            list_valid <= 1'b0;
            list_x <= 7'd0;
            list_free <= 1'b0;
            done_valid <= 1'b0;
            done_col <= 7'd0;
            fifo_wp <= 7'd0;
            fifo_rp <= 7'd0;
            fifo_used <= 7'd0;
            fifo_room <= 1'b1;
            for (i = 0; i < 69; i = i + 1)
                rot[i] <= 8'd0;
        end else begin
            // layer rules
            if (it_go && h_first)
                since_first <= 4'd0;
            else if (since_first != 4'hF)
                since_first <= since_first + 4'd1;

            // write reservations, shifted by one as time moves on
            wres <= {1'b0, wres[13:1]}
                  | (sp_rd_go ? {1'b1, 13'd0} : 14'd0)
                  | (ld_go ? {9'd0, 1'b1, 4'd0} : 14'd0);

            // write history
            wh1_valid <= wh0_valid;
            wh1_addr <= wh0_addr;
            wh0_valid <= wr_any;
            wh0_addr <= wr_addr;

            // captured updates
            mark_valid <= it_go || sp_rd_go;
            mark_x <= it_go ? h_x : sp_x;
            mark1_valid <= mark_valid;
            mark1_x <= mark_x;
            unmark_valid <= p2_go || sp_wr_go;
            unmark_x <= p2_go ? p2_cmd_x : spq_x[spq_rp];
            alloc_valid <= ld_go;
            alloc_x <= find_entry;
            alloc_col <= ld_col;
            alloc_bank <= load_bank;
            release_valid <= p2_go && p2_cmd_free;
            release_x <= p2_cmd_x;
            release_pl_valid <= pl_go;
            release_pl_x <= pl_x;
            rot_valid <= it_go || sp_rd_go;
            rot_col <= it_go ? h_c : sp_c;
            rot_value <= it_go ? h_s : 8'd0;
            list_valid <= it_go;
            list_x <= h_x;
            list_free <= h_free;
            done_valid <= sp_wr_go;
            done_col <= spq_c[spq_rp];

            // scoreboard
            pending <= pending_next;
            pl_pending <= pl_pending_next;

            // free list
            for (i = 0; i < 128; i = i + 1) begin
                if (alloc_valid && alloc_x == i[6:0])
                    free_mask[i] <= 1'b0;
                else if ((release_valid && release_x == i[6:0]) || (release_pl_valid && release_pl_x == i[6:0])
                         || (ld_abandon && load_owned[i]))
                    free_mask[i] <= 1'b1;
            end
            if (ld_go)
                alloc_hold <= 3'd3;
            else if (alloc_hold != 3'd0)
                alloc_hold <= alloc_hold - 3'd1;
            if (ld_wr_final || ld_abandon)
                load_owned <= 128'd0;
            else if (alloc_valid)
                load_owned[alloc_x] <= 1'b1;

            // phase-2 entry list
            if (list_valid) begin
                fifo_x[fifo_wp] <= list_x;
                fifo_free[fifo_wp] <= list_free;
                fifo_wp <= (fifo_wp == 7'd79) ? 7'd0 : fifo_wp + 7'd1;
            end
            if (p2_go)
                fifo_rp <= (fifo_rp == 7'd79) ? 7'd0 : fifo_rp + 7'd1;
            fifo_used <= fifo_used + {6'd0, list_valid} - {6'd0, p2_go};
            fifo_room <= (fifo_used + {6'd0, list_valid} - {6'd0, p2_go}) < 7'd77;

            // rotation and second-pass flags
            if (switch_go) begin
                for (i = 0; i < 69; i = i + 1)
                    rot[i] <= 8'd0;
                sp_done <= 69'd0;
            end else begin
                for (i = 0; i < 69; i = i + 1)
                    if (rot_valid && rot_col == i[6:0])
                        rot[i] <= rot_value;
                if (done_valid)
                    sp_done[done_col] <= 1'b1;
            end

            // maps and staging-write flags
            // written per entry, so that the arrays stay 69 deep in synthesis
            for (i = 0; i < 69; i = i + 1) begin
                if (alloc_valid && !alloc_bank && alloc_col == i[6:0])
                    map0[i] <= alloc_x;
                if (alloc_valid && alloc_bank && alloc_col == i[6:0])
                    map1[i] <= alloc_x;
            end
            if (ld_wr_go && !ldq_bank[ldq_rp])
                written0[ldq_c[ldq_rp]] <= 1'b1;
            if (ld_wr_go && ldq_bank[ldq_rp])
                written1[ldq_c[ldq_rp]] <= 1'b1;
            if (ld_go && ld_col == 7'd0 && !load_bank)
                written0 <= 69'd0;
            if (ld_go && ld_col == 7'd0 && load_bank)
                written1 <= 69'd0;
            if (pay_copy)
                for (i = 0; i < 57; i = i + 1)
                    pay_map[i] <= dec_bank ? map1[i] : map0[i];
        end
    end

    // phase-2 generator and progress
    always @(posedge clk) begin
        if (!rst_n) begin
            p2_pend <= 1'b0;
            p2_pend_count <= 3'd0;
            p2_pend_e0 <= 8'd0;
            p2_pend_last_pos <= 6'd0;
            p2_pend_iter <= 2'd0;
            p2_pend_seq <= 3'd0;
            p2_pend_cw_last <= 1'b0;
            p2_run <= 1'b0;
            p2_left <= 6'd0;
            h_p2_fits <= 1'b1;
            p2_pos <= 6'd0;
            p2_last_pos <= 6'd0;
            p2_e <= 8'd0;
            p2_iter <= 2'd0;
            p2_seq <= 3'd0;
            p2_cw_last <= 1'b0;
            prog_valid <= 1'b0;
            prog_iter <= 2'd0;
            prog_edges <= 9'd0;
            p2_fin <= 4'd0;
            st_run <= 1'b0;
            st_count <= 4'd0;
            st_tag <= 2'd0;
            st_valid <= 4'd0;
            st_fail <= 4'd0;
            st_unconf <= 4'd0;
        end else begin
            if (it_go && h_last) begin
                p2_pend <= 1'b1;
                p2_pend_count <= 3'd0;
                p2_pend_e0 <= h_e - {2'd0, h_pos};
                p2_pend_last_pos <= h_pos;
                p2_pend_iter <= h_iter;
                p2_pend_seq <= dec_seq;
                p2_pend_cw_last <= h_cw_last;
            end else if (p2_start) begin
                p2_pend <= 1'b0;
            end else if (p2_pend) begin
                p2_pend_count <= p2_pend_count + 3'd1;
            end

            h_p2_fits <= !(it_go && h_last) && !p2_pend_stays && !wres[7]
                      && (p2_load_reserve ? p2_fits_load : p2_fits_free);

            if (p2_go) begin
                p2_run <= !p2_cmd_last;
                p2_left <= p2_cmd_last_pos - p2_cmd_pos;
                p2_pos <= p2_cmd_pos + 6'd1;
                p2_e <= p2_cmd_e + 8'd1;
                p2_last_pos <= p2_cmd_last_pos;
                p2_iter <= p2_cmd_iter;
                p2_seq <= p2_cmd_seq;
                p2_cw_last <= p2_cmd_cw_last;
            end

            if (switch_go)
                prog_valid <= 1'b0;
            else if (p2_go && p2_cmd_seq == dec_seq) begin
                prog_valid <= 1'b1;
                prog_iter <= p2_cmd_iter;
                prog_edges <= {1'b0, p2_cmd_e} + 9'd1;
            end

            // status 8 cycles after the last phase-2 command
            if (p2_go && p2_cmd_last && p2_cmd_cw_last) begin
                st_run <= 1'b1;
                st_count <= 4'd8;
                st_tag <= p2_cmd_seq[1:0];
            end else if (st_run) begin
                if (st_count == 4'd0) begin
                    st_run <= 1'b0;
                    st_valid[st_tag] <= 1'b1;
                    st_fail[st_tag] <= |stat_fail;
                    st_unconf[st_tag] <= |stat_unconf;
                end
                st_count <= st_count - 4'd1;
            end

            if (p2_go && p2_cmd_last && p2_cmd_cw_last)
                p2_fin[p2_cmd_seq[1:0]] <= 1'b1;
            if (pop_go) begin
                p2_fin[head_tag] <= 1'b0;
                st_valid[head_tag] <= 1'b0;
            end
        end
    end

    // second pass and sample reads
    always @(posedge clk) begin
        if (!rst_n) begin
            sp_state <= SP_IDLE;
            sp_k <= 7'd0;
            sp_c <= 7'd0;
            sp_x <= 7'd0;
            sp_group_pending <= 16'd0;
            sp_lu <= 8'd0;
            sp_delta <= 8'd0;
            since_sp_read <= 2'd3;
            sp_pipe <= 14'd0;
            spq_wp <= 2'd0;
            spq_rp <= 2'd0;
            smp_c <= 7'd0;
            smp_c_k <= 7'h7F;
            smp_ready <= 1'b0;
            mv_ok <= 1'b0;
            mv_busy <= 1'b0;
            mv_done_q <= 1'b0;
            mv_ack <= 1'b0;
            mv_allow <= 1'b0;
            smp_k <= 7'd0;
            smp_w <= 2'd0;
            bt_col <= 7'd0;
        end else begin
            mv_ok <= dec_valid && mv_done && (mv_tag == dec_tag);
            mv_done_q <= mv_done;
            mv_ack <= 1'b0;
            if (sp_rd_go)
                since_sp_read <= 2'd0;
            else if (since_sp_read != 2'd3)
                since_sp_read <= since_sp_read + 2'd1;

            // writes in flight
            sp_pipe <= {sp_pipe[12:0], sp_rd_go};
            if (sp_rd_go) begin
                spq_x[spq_wp] <= sp_x;
                spq_c[spq_wp] <= sp_c;
                spq_final[spq_wp] <= (sp_k == 7'd68);
                spq_wp <= spq_wp + 2'd1;
            end
            if (sp_wr_go) begin
                spq_rp <= spq_rp + 2'd1;
                if (spq_final[spq_rp])
                    mv_ack <= 1'b1;
            end

            // column of the next sample reads
            if (smp_k < 7'd69)
                smp_c <= sp_order[7*smp_k +: 7];
            smp_c_k <= smp_k;
            smp_ready <= !switch_go && ((smp_k > sp_k) || ((smp_k == sp_k) && (smp_w != 2'd0)));

            // entry of the second-pass read, looked up in LOOK2 and again
            // while the read waits, since the column may have been loaded
            // after the look-up
            sp_x <= sp_x_next;
            for (g = 0; g < 16; g = g + 1)
                sp_group_pending[g] <= pending_next[{g[3:0], sp_x_next[2:0]}];

            if (switch_go) begin
                sp_state <= SP_LOOK1;
                sp_k <= 7'd0;
                smp_k <= 7'd0;
                smp_w <= 2'd0;
            end else begin
                case (sp_state)
                    SP_LOOK1: begin
                        sp_c <= sp_order[7*sp_k +: 7];
                        sp_state <= SP_LOOK2;
                    end
                    SP_LOOK2: begin
                        sp_lu <= last_use[8*sp_c +: 8];
                        sp_delta <= 8'd0 - last_shift[8*sp_c +: 8];
                        sp_state <= SP_READ;
                    end
                    SP_READ: begin
                        if (sp_rd_go) begin
                            bt_col <= sp_c;
                            sp_k <= sp_k + 7'd1;
                            if (sp_k == 7'd68)
                                sp_state <= SP_IDLE;
                            else
                                sp_state <= SP_LOOK1;
                        end
                    end
                    default: ;
                endcase

                if (smp_go) begin
                    if (smp_last) begin
                        smp_w <= 2'd0;
                        smp_k <= smp_k + 7'd1;
                    end else begin
                        smp_w <= smp_w + 2'd1;
                    end
                end
            end

            // samples held from mv_done to mv_ack
            if (mv_ack)
                mv_busy <= 1'b0;
            else if (mv_done && !mv_done_q)
                mv_busy <= 1'b1;
            mv_allow <= matrix_valid && !mv_busy;
        end
    end

    // payload reads and status hand-over
    always @(posedge clk) begin
        if (!rst_n) begin
            pl_k <= 6'd0;
            pl_look <= 1'b0;
            pl_x <= 7'd0;
            pl_x_ahead <= 7'd0;
            pl_lu <= 8'd0;
            pl_delta <= 8'd0;
            pl_own <= 1'b0;
            pl_busy <= 1'b0;
            pl_seen_low <= 1'b0;
            pl_reads_done <= 1'b0;
            st_sent <= 4'd0;
        end else begin
            if (pay_copy) begin
                pl_k <= 6'd0;
                pl_look <= 1'b1;
                pl_own <= 1'b0;
                pl_reads_done <= 1'b0;
            end else if (pl_look) begin
                pl_lu <= last_use[8*pl_k +: 8];
                pl_delta <= 8'd0 - last_shift[8*pl_k +: 8];
                pl_look <= 1'b0;
            end else if (pl_go) begin
                pl_k <= pl_k + 6'd1;
                pl_look <= 1'b1;
                pl_own <= 1'b1;
                if (pl_k == 6'd56)
                    pl_reads_done <= 1'b1;
            end
            pl_x <= pl_x_next;
            pl_x_ahead <= pay_copy ? (dec_bank ? map1[0] : map0[0]) : pay_map[pl_k + 6'd1];

            // pl_empty still shows the previous drain for a few cycles after the
            // first write, so the buffer is free again only after it fell and rose
            if (pl_go && !pl_own) begin
                pl_busy <= 1'b1;
                pl_seen_low <= 1'b0;
            end else if (pl_busy) begin
                if (!pl_empty)
                    pl_seen_low <= 1'b1;
                else if (pl_seen_low)
                    pl_busy <= 1'b0;
            end

            if (st_go)
                st_sent[pay_tag] <= 1'b1;
            if (pop_go)
                st_sent[head_tag] <= 1'b0;
        end
    end

    // codeword states, loads, queue pops
    // switch_go and pay_copy are registered to keep their wide fanout off the
    // decision paths; their conditions hold until they act.
    always @(posedge clk) begin
        if (!rst_n) begin
            switch_go <= 1'b0;
            pay_copy <= 1'b0;
            head_seq <= 3'd0;
            load_seq <= 3'd0;
            load_distance <= 3'd0;
            load_is_dec <= 1'b1;
            load_select <= 4'b0001;
            dec_seq <= 3'd0;
            pay_seq <= 3'd0;
            dec_valid <= 1'b0;
            dec_active <= 1'b0;
            dec_copied <= 1'b0;
            pay_active <= 1'b0;
            pop_settle <= 2'd0;
            fin <= 4'd0;
            cwq_pop <= 1'b0;
            ld_col <= 7'd0;
            ld_next <= 7'd0;
            ld_out <= 2'd0;
            sw_seq <= 3'd0;
            load_ahead <= 3'd0;
            load_bank <= 1'b0;
            dec_bank <= 1'b0;
            ld_pipe <= 5'd0;
            ldq_wp <= 1'b0;
            ldq_rp <= 1'b0;
        end else begin
            switch_go <= switch_ready && !switch_go;
            pay_copy <= !pay_active && dec_valid && !dec_copied && !switch_go && !pay_copy
                     && (load_seq != dec_seq);

            // decode switch
            if (switch_go) begin
                dec_seq <= sw_seq;
                dec_bank <= (load_ahead == 3'd0) ? load_bank : !load_bank;
                dec_valid <= 1'b1;
                dec_active <= 1'b1;
                dec_copied <= 1'b0;
            end else begin
                if (it_go && h_cw_last)
                    dec_active <= 1'b0;
                if (pay_copy)
                    dec_copied <= 1'b1;
            end

            // payload map owner
            if (pay_copy) begin
                pay_active <= 1'b1;
                pay_seq <= dec_seq;
            end else if (pay_active && pl_reads_done && st_sent[pay_tag]) begin
                pay_active <= 1'b0;
            end

            if (switch_go || (ld_abandon && load_seq == sw_seq) || sw_skip)
                sw_seq <= sw_seq + 3'd1;
            load_ahead <= load_ahead + {2'd0, ld_wr_final} - {2'd0, switch_go};

            // loads, staging write exactly 5 cycles after the load slot
            ld_out <= ld_out + {1'b0, ld_req_ok} - {1'b0, ld_go || ld_discard};
            if (ld_req_ok)
                ld_next <= ld_next + 7'd1;
            ld_pipe <= {ld_pipe[3:0], ld_go};
            if (ld_go) begin
                ldq_x[ldq_wp] <= find_entry;
                ldq_c[ldq_wp] <= ld_col;
                ldq_bank[ldq_wp] <= load_bank;
                ldq_final[ldq_wp] <= (ld_col == 7'd68);
                ldq_wp <= !ldq_wp;
                ld_col <= ld_col + 7'd1;
            end
            if (ld_wr_go)
                ldq_rp <= !ldq_rp;
            if (ld_wr_final)
                load_bank <= !load_bank;
            load_distance <= load_distance + {2'd0, ld_wr_final || ld_abandon} - {2'd0, pop_go};
            load_is_dec <= (load_seq + {2'd0, ld_wr_final || ld_abandon}) == (switch_go ? sw_seq : dec_seq);
            if (ld_wr_final || ld_abandon) begin
                load_seq <= load_seq + 3'd1;
                load_select <= {load_select[2:0], load_select[3]};
                ld_col <= 7'd0;
                ld_next <= 7'd0;
            end

            // finished codewords leave the queue in order
            if (pop_settle != 2'd0)
                pop_settle <= pop_settle - 2'd1;
            cwq_pop <= 1'b0;
            if (ld_abandon)
                fin[load_tag] <= 1'b1;
            if (pay_active && pl_reads_done && st_sent[pay_tag])
                fin[pay_tag] <= 1'b1;
            if (pop_go) begin
                cwq_pop <= 1'b1;
                fin[head_tag] <= 1'b0;
                head_seq <= head_seq + 3'd1;
                pop_settle <= 2'd3;
            end
        end
    end

    // command outputs
    always @(posedge clk) begin
        if (!rst_n) begin
            seq_rd_valid <= 1'b0;
            seq_rd_addr <= 7'd0;
            seq_op <= 2'd0;
            seq_edge <= 8'd0;
            seq_pos <= 6'd0;
            seq_layer <= 4'd0;
            seq_first <= 1'b0;
            seq_last <= 1'b0;
            seq_iter <= 2'd0;
            seq_col <= 7'd0;
            iss_valid <= 1'b0;
            iss_delta <= 8'd0;
            ld_inject <= 1'b0;
            ld_take <= 1'b0;
            pl_wr <= 1'b0;
            pl_col <= 6'd0;
            seq_p2_valid <= 1'b0;
            seq_p2_pos <= 6'd0;
            seq_p2_edge <= 8'd0;
            seq_p2_first <= 1'b0;
            seq_p2_iter <= 2'd0;
            seq_p2_addr <= 7'd0;
            seq_wr_valid <= 1'b0;
            seq_wr_src <= 1'b0;
            seq_wr_addr <= 7'd0;
            seq_smp_valid <= 1'b0;
            seq_smp_addr <= 8'd0;
            seq_smp_slot <= 3'd0;
            seq_smp_done <= 1'b0;
            seq_stat_clear <= 1'b0;
            ld_req <= 1'b0;
            ld_req_col <= 7'd0;
            ld_req_slot <= 7'd0;
            ld_req_tag <= 2'd0;
            pl_status_valid <= 1'b0;
            pl_fail <= 1'b0;
            pl_unconf <= 1'b0;
            pl_first <= 1'b0;
            cfg_tap1 <= 6'd0;
            cfg_tap2 <= 6'd0;
            cfg_scale <= 6'd15;
            cfg_offset <= 3'd1;
            cfg_table <= {5'd16, 5'd15, 5'd14, 5'd13, 5'd11, 5'd8, 5'd5, 5'd2};
        end else begin
            // read slot
            seq_rd_valid <= it_go || sp_rd_go || pl_go;
            seq_op <= it_go ? 2'd1 : (sp_rd_go ? 2'd2 : (ld_go ? 2'd3 : 2'd0));
            iss_valid <= it_go || sp_rd_go || pl_go;
            ld_inject <= ld_go;
            ld_take <= ld_go || ld_discard;
            pl_wr <= pl_go;
            if (it_go) begin
                seq_rd_addr <= h_x;
                seq_edge <= h_e;
                seq_pos <= h_pos;
                seq_layer <= h_layer;
                seq_first <= h_first;
                seq_last <= h_last;
                seq_iter <= h_iter;
                iss_delta <= h_s - h_rot;
            end else if (sp_rd_go) begin
                seq_rd_addr <= sp_x;
                seq_col <= sp_c;
                iss_delta <= sp_delta;
            end else if (pl_go) begin
                seq_rd_addr <= pl_x;
                pl_col <= pl_k;
                iss_delta <= pl_delta;
            end

            // write port
            seq_p2_valid <= p2_go;
            if (p2_go) begin
                seq_p2_pos <= p2_cmd_pos;
                seq_p2_edge <= p2_cmd_e;
                seq_p2_first <= (p2_cmd_pos == 6'd0);
                seq_p2_iter <= p2_cmd_iter;
                seq_p2_addr <= p2_cmd_x;
            end
            seq_wr_valid <= sp_wr_go || ld_wr_go;
            if (sp_wr_go || ld_wr_go) begin
                seq_wr_src <= sp_wr_go;
                seq_wr_addr <= sp_wr_go ? spq_x[spq_rp] : ldq_x[ldq_rp];
            end

            // sample memory
            seq_smp_valid <= smp_go;
            if (smp_go) begin
                seq_smp_addr <= smp_word;
                seq_smp_slot <= smp_slot;
                seq_smp_done <= smp_last;
            end else begin
                seq_smp_done <= 1'b0;
            end

            seq_stat_clear <= st_run && (st_count == 4'd0);

            // loader request
            ld_req <= ld_req_ok;
            if (ld_req_ok) begin
                ld_req_col <= ld_next;
                ld_req_slot <= ld_slot;
                ld_req_tag <= load_tag;
            end

            // status to the payload unit
            pl_status_valid <= st_go;
            if (st_go) begin
                pl_fail <= st_fail[pay_tag];
                pl_unconf <= st_unconf[pay_tag];
                pl_first <= cw_first[pay_tag];
            end

            // settings of the next codeword, taken at the switch after the last edge
            // of the previous one and before the first edge of the new one
            if (switch_go) begin
                cfg_tap1 <= cw_settings[61*sw_tag +: 6];
                cfg_tap2 <= cw_settings[61*sw_tag + 6 +: 6];
                cfg_scale <= cw_settings[61*sw_tag + 12 +: 6];
                cfg_offset <= cw_settings[61*sw_tag + 18 +: 3];
                cfg_table <= cw_settings[61*sw_tag + 21 +: 40];
            end
        end
    end

    // cycle figures and idle
    always @(posedge clk) begin
        if (!rst_n) begin
            iter_count <= 16'd0;
            cw_count <= 16'd0;
            cw_seen <= 1'b0;
            iter_len_valid <= 1'b0;
            iter_len <= 16'd0;
            cw_cycles_valid <= 1'b0;
            cw_cycles <= 16'd0;
            seq_idle <= 1'b1;
        end else begin
            iter_len_valid <= 1'b0;
            cw_cycles_valid <= 1'b0;
            if (it_go && h_e == 8'd0) begin
                iter_count <= 16'd0;
                if (h_iter != 2'd0) begin
                    iter_len_valid <= 1'b1;
                    iter_len <= iter_count_1;
                end
            end else if (!it_sp_wait) begin
                iter_count <= iter_count_1;
            end
            if (it_go && h_cw_last) begin
                iter_len_valid <= 1'b1;
                iter_len <= iter_count_2;
                cw_count <= 16'd0;
                cw_seen <= 1'b1;
                if (cw_seen) begin
                    cw_cycles_valid <= 1'b1;
                    cw_cycles <= cw_count_1;
                end
            end else begin
                cw_count <= cw_count_1;
            end
            seq_idle <= (cwq_count == 3'd0) && !dec_active && !pay_active && !p2_pend && !p2_run
                     && !st_run && (ld_out == 2'd0) && (ld_pipe == 5'd0) && (sp_pipe == 14'd0) && pf_idle
                     && (head_seq == load_seq);
        end
    end

endmodule
