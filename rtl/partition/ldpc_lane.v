module ldpc_lane (
    input  wire [14:0] old_state,
    input  wire [5:0]  old_pos,
    input  wire        old_sign,
    input  wire        old_zero,
    output wire [4:0]  rold,
    input  wire [5:0]  posterior,
    input  wire [4:0]  rold_q,
    input  wire [14:0] run_state,
    input  wire [5:0]  pos,
    output wire [14:0] run_next,
    output wire [3:0]  code,
    output wire        q_sign,
    input  wire [14:0] final_state,
    input  wire [5:0]  p2_pos,
    input  wire [3:0]  p2_code,
    input  wire        p2_sign,
    output wire [5:0]  pnew
);

    // old check message as sign and magnitude; the stored minima already
    // have the offset taken off
    wire [3:0] old_m1 = old_state[3:0];
    wire [3:0] old_m2 = old_state[7:4];
    wire [5:0] old_idx = old_state[13:8];
    wire       old_par = old_state[14];
    wire [3:0] old_mag = (old_pos == old_idx) ? old_m2 : old_m1;

    assign rold = old_zero ? 5'd0 : {old_par ^ old_sign, old_mag};

    // variable-to-check message: Q and -Q side by side, so that |Q| needs
    // no negation after the adder
    wire signed [6:0] p_ext = {posterior[5], posterior};
    wire signed [6:0] r_mag = {3'b000, rold_q[3:0]};
    wire signed [6:0] q_raw = rold_q[4] ? p_ext + r_mag : p_ext - r_mag;
    wire signed [6:0] q_neg = rold_q[4] ? -p_ext - r_mag : r_mag - p_ext;
    wire [6:0]        q_size = q_raw[6] ? q_neg : q_raw;
    wire [4:0]        q_abs = (q_size > 7'd31) ? 5'd31 : q_size[4:0];

    assign q_sign = q_raw[6];

    // magnitude code
    assign code = (q_abs < 5'd12) ? q_abs[3:0] :
                  (q_abs < 5'd15) ? 4'd12 :
                  (q_abs < 5'd19) ? 4'd13 :
                  (q_abs < 5'd25) ? 4'd14 : 4'd15;

    // running minima
    wire [3:0] run_min1 = run_state[3:0];
    wire [3:0] run_min2 = run_state[7:4];
    wire [5:0] run_idx = run_state[13:8];
    wire       run_par = run_state[14];
    wire [3:0] q_min = (q_abs > 5'd8) ? 4'd8 : q_abs[3:0];
    wire       below1 = q_min < run_min1;
    wire       below2 = q_min < run_min2;
    wire [3:0] next_min1 = below1 ? q_min : run_min1;
    wire [3:0] next_min2 = below1 ? run_min1 : (below2 ? q_min : run_min2);
    wire [5:0] next_idx = below1 ? pos : run_idx;

    assign run_next = {run_par ^ q_sign, next_idx, next_min2, next_min1};

    // new posterior
    wire [3:0] fin_m1 = final_state[3:0];
    wire [3:0] fin_m2 = final_state[7:4];
    wire [5:0] fin_idx = final_state[13:8];
    wire       fin_par = final_state[14];
    wire [3:0] fin_mag = (p2_pos == fin_idx) ? fin_m2 : fin_m1;
    wire [4:0] rep = (p2_code == 4'd12) ? 5'd13 :
                     (p2_code == 4'd13) ? 5'd16 :
                     (p2_code == 4'd14) ? 5'd21 :
                     (p2_code == 4'd15) ? 5'd28 : {1'b0, p2_code};

    // magnitude sum first, sign last: Qd and Rnew share the sign unless par is set
    wire signed [6:0] total = fin_par ? ({2'b00, rep} - {3'b000, fin_mag}) : ({2'b00, rep} + {3'b000, fin_mag});
    wire signed [6:0] total_sat = (total > 7'sd31) ? 7'sd31 : total;
    wire signed [6:0] signed_total = p2_sign ? -total_sat : total_sat;

    assign pnew = signed_total[5:0];

endmodule
