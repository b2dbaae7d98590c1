module ldpc_dfe #(
    parameter INFO_WIDTH = 16
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  in_valid,
    input  wire                  in_restart,
    input  wire [95:0]           in_sample,
    input  wire [31:0]           in_feedback,
    input  wire [5:0]            in_scale,
    input  wire [INFO_WIDTH-1:0] in_info,
    output reg                   out_valid,
    output reg  [95:0]           out_sample,
    output reg  [95:0]           out_llr,
    output reg  [1:0]            out_hist,
    output reg  [INFO_WIDTH-1:0] out_info
);

    genvar i;
    genvar k;

    // feedback candidates, index k = {b(i-1), b(i-2)}
    wire signed [7:0] feedback [0:3];

    assign feedback[0] = in_feedback[7:0];
    assign feedback[1] = in_feedback[15:8];
    assign feedback[2] = in_feedback[23:16];
    assign feedback[3] = in_feedback[31:24];

    // stage 1, candidate decisions
    reg        s1_valid;
    reg        s1_restart;
    reg [95:0] s1_sample;
    reg [31:0] s1_feedback;
    reg [6:0]  s1_scale;
    reg [63:0] s1_cand;
    reg [INFO_WIDTH-1:0] s1_info;

    wire [63:0] cand;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_cand
            wire signed [7:0] sample_wide;

            assign sample_wide = {{2{in_sample[6*i+5]}}, in_sample[6*i+5:6*i]};

            for (k = 0; k < 4; k = k + 1) begin : g_k
                assign cand[4*i+k] = sample_wide < feedback[k];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        s1_restart <= in_restart;
        s1_sample <= in_sample;
        s1_feedback <= in_feedback;
        s1_scale <= {1'b0, in_scale} + 7'd1;
        s1_cand <= cand;
        s1_info <= in_info;
    end

    // transition table, entry s = {b(i-1), b(i-2)} at [2s+1:2s] holds {b(i), b(i-1)}
    function [7:0] compose;
        input [7:0] later;
        input [7:0] earlier;
        integer e;
        begin
            for (e = 0; e < 4; e = e + 1) begin
                compose[2*e +: 2] = later[2*earlier[2*e +: 2] +: 2];
            end
        end
    endfunction

    // stage 2, prefixes inside each group of four samples
    reg         s2_valid;
    reg         s2_restart;
    reg [63:0]  s2_decision;
    reg [31:0]  s2_total;
    reg [95:0]  s2_sample;
    reg [31:0]  s2_feedback;
    reg [6:0]   s2_scale;
    reg [INFO_WIDTH-1:0] s2_info;

    wire [127:0] step;
    wire [127:0] prefix;
    wire [63:0]  decision;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_step
            for (k = 0; k < 4; k = k + 1) begin : g_k
                assign step[8*i+2*k+1:8*i+2*k] = {s1_cand[4*i+k], (k >= 2) ? 1'b1 : 1'b0};
            end
        end

        for (i = 0; i < 4; i = i + 1) begin : g_group
            wire [7:0] pair_high;

            assign pair_high = compose(step[32*i+31:32*i+24], step[32*i+23:32*i+16]);
            assign prefix[32*i+7:32*i] = step[32*i+7:32*i];
            assign prefix[32*i+15:32*i+8] = compose(step[32*i+15:32*i+8], step[32*i+7:32*i]);
            assign prefix[32*i+23:32*i+16] = compose(step[32*i+23:32*i+16], prefix[32*i+15:32*i+8]);
            assign prefix[32*i+31:32*i+24] = compose(pair_high, prefix[32*i+15:32*i+8]);
        end

        // only b(i) of each entry is needed after this stage, besides the group totals
        for (i = 0; i < 16; i = i + 1) begin : g_decision
            for (k = 0; k < 4; k = k + 1) begin : g_k
                assign decision[4*i+k] = prefix[8*i+2*k+1];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always @(posedge clk) begin
        s2_restart <= s1_restart;
        s2_decision <= decision;
        s2_total <= {prefix[127:120], prefix[95:88], prefix[63:56], prefix[31:24]};
        s2_sample <= s1_sample;
        s2_feedback <= s1_feedback;
        s2_scale <= s1_scale;
        s2_info <= s1_info;
    end

    // stage 3, prefixes over the groups
    reg         s3_valid;
    reg         s3_restart;
    reg [63:0]  s3_decision;
    reg [31:0]  s3_carry;
    reg [95:0]  s3_sample;
    reg [31:0]  s3_feedback;
    reg [6:0]   s3_scale;
    reg [INFO_WIDTH-1:0] s3_info;

    wire [7:0] total [0:3];
    wire [7:0] total_32;
    wire [31:0] carry;

    assign total[0] = s2_total[7:0];
    assign total[1] = s2_total[15:8];
    assign total[2] = s2_total[23:16];
    assign total[3] = s2_total[31:24];
    assign total_32 = compose(total[3], total[2]);
    assign carry[7:0] = total[0];
    assign carry[15:8] = compose(total[1], total[0]);
    assign carry[23:16] = compose(total[2], carry[15:8]);
    assign carry[31:24] = compose(total_32, carry[15:8]);

    always @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always @(posedge clk) begin
        s3_restart <= s2_restart;
        s3_decision <= s2_decision;
        s3_carry <= carry;
        s3_sample <= s2_sample;
        s3_feedback <= s2_feedback;
        s3_scale <= s2_scale;
        s3_info <= s2_info;
    end

    // stage 4, decision recursion, the only single-cycle loop
    reg [1:0]  state;
    reg        s4_valid;
    reg [63:0] s4_select;
    reg [31:0] s4_feedback_low;
    reg [31:0] s4_feedback_high;
    reg [1:0]  s4_hist;
    reg [95:0] s4_sample;
    reg [6:0]  s4_scale;
    reg [INFO_WIDTH-1:0] s4_info;

    wire [1:0]  state_start;
    wire [7:0]  group_state;
    wire [15:0] dec;
    wire [16:0] past;
    wire [63:0] select;

    assign state_start = s3_restart ? 2'b00 : state;
    assign group_state[1:0] = state_start;
    assign group_state[3:2] = s3_carry[2*state_start +: 2];
    assign group_state[5:4] = s3_carry[8+2*state_start +: 2];
    assign group_state[7:6] = s3_carry[16+2*state_start +: 2];

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_dec
            wire [1:0] entry;

            assign entry = group_state[2*(i/4)+1:2*(i/4)];
            assign dec[i] = s3_decision[4*i+entry];
        end
    endgenerate

    // feedback index of each sample, one-hot and inverted because feedback[3-k] = -feedback[k] turns
    // the subtraction in stage 5 into an addition
    assign past = {dec[14:0], state_start[1], state_start[0]};

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_select
            for (k = 0; k < 4; k = k + 1) begin : g_k
                assign select[4*i+k] = {past[i+1], past[i]} == 3 - k;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= 2'b00;
            s4_valid <= 1'b0;
        end else begin
            if (s3_valid) begin
                state <= s3_carry[24+2*state_start +: 2];
            end
            s4_valid <= s3_valid;
        end
    end

    always @(posedge clk) begin
        s4_select <= select;
        s4_hist <= {state_start[0], state_start[1]};
        s4_sample <= s3_sample;
        s4_scale <= s3_scale;
        s4_info <= s3_info;
    end

    // feedback values, one copy for each half of the samples, kept apart in synthesis to halve the fanout
    (* keep *)
    always @(posedge clk) begin
        s4_feedback_low <= s3_feedback;
    end

    (* keep *)
    always @(posedge clk) begin
        s4_feedback_high <= s3_feedback;
    end

    // stage 5, equalized sample
    reg         s5_valid;
    reg [127:0] s5_z;
    reg [1:0]   s5_hist;
    reg [95:0]  s5_sample;
    reg [INFO_WIDTH-1:0] s5_info;

    wire [127:0] z;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_z
            wire [7:0]  sample_wide;
            wire [3:0]  index;
            wire [31:0] copy;
            wire [7:0]  term;
            wire [4:0]  low;
            wire [3:0]  high_zero;
            wire [3:0]  high_one;

            assign sample_wide = {{2{s4_sample[6*i+5]}}, s4_sample[6*i+5:6*i]};
            assign index = s4_select[4*i+3:4*i];
            assign copy = (i < 8) ? s4_feedback_low : s4_feedback_high;
            assign term = ({8{index[0]}} & copy[7:0]) | ({8{index[1]}} & copy[15:8])
                        | ({8{index[2]}} & copy[23:16]) | ({8{index[3]}} & copy[31:24]);

            // carry-select sum
            assign low = {1'b0, sample_wide[3:0]} + {1'b0, term[3:0]};
            assign high_zero = sample_wide[7:4] + term[7:4];
            assign high_one = sample_wide[7:4] + term[7:4] + 4'd1;
            assign z[8*i+7:8*i] = {low[4] ? high_one : high_zero, low[3:0]};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
        end
    end

    always @(posedge clk) begin
        s5_z <= z;
        s5_hist <= s4_hist;
        s5_sample <= s4_sample;
        s5_info <= s4_info;
    end

    // stage 6, product z * scale in carry-save form
    reg         s6_valid;
    reg [223:0] s6_sum;
    reg [223:0] s6_carry;
    reg [1:0]   s6_hist;
    reg [95:0]  s6_sample;
    reg [INFO_WIDTH-1:0] s6_info;

    wire [223:0] product_sum;
    wire [223:0] product_carry;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_product
            wire [13:0] z_wide;
            wire [13:0] row [0:6];
            wire [13:0] sum_a;
            wire [13:0] carry_a;
            wire [13:0] sum_b;
            wire [13:0] carry_b;
            wire [13:0] sum_c;
            wire [13:0] carry_c;
            wire [13:0] sum_d;
            wire [13:0] carry_d;
            wire [13:0] sum_e;
            wire [13:0] carry_e;

            reg  [6:0]  scale_copy;

            // one scale register per sample, kept apart in synthesis, so that no bit drives more than 28 gates
            (* keep *)
            always @(posedge clk) begin
                scale_copy <= s4_scale;
            end

            assign z_wide = {{6{s5_z[8*i+7]}}, s5_z[8*i+7:8*i]};

            for (k = 0; k < 7; k = k + 1) begin : g_row
                assign row[k] = scale_copy[k] ? (z_wide << k) : 14'd0;
            end

            assign sum_a = row[0] ^ row[1] ^ row[2];
            assign carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
            assign sum_b = row[3] ^ row[4] ^ row[5];
            assign carry_b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
            assign sum_c = sum_a ^ carry_a ^ sum_b;
            assign carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
            assign sum_d = sum_c ^ carry_c ^ carry_b;
            assign carry_d = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;

            // scale bit 6 is set only for scale 64, when rows 0..5 are zero
            assign sum_e = scale_copy[6] ? row[6] : sum_d;
            assign carry_e = scale_copy[6] ? 14'd0 : carry_d;
            assign product_sum[14*i+13:14*i] = sum_e;
            assign product_carry[14*i+13:14*i] = carry_e;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            s6_valid <= 1'b0;
        end else begin
            s6_valid <= s5_valid;
        end
    end

    always @(posedge clk) begin
        s6_sum <= product_sum;
        s6_carry <= product_carry;
        s6_hist <= s5_hist;
        s6_sample <= s5_sample;
        s6_info <= s5_info;
    end

    // stage 7, carry-select sum, shift and saturation
    wire [95:0] llr;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_llr
            wire [13:0] a;
            wire [13:0] b;
            wire [7:0]  low;
            wire [6:0]  high_zero;
            wire [6:0]  high_one;
            wire [6:0]  high;
            wire [13:0] product;
            wire        above;
            wire        below;

            assign a = s6_sum[14*i+13:14*i];
            assign b = s6_carry[14*i+13:14*i];
            assign low = {1'b0, a[6:0]} + {1'b0, b[6:0]};
            assign high_zero = a[13:7] + b[13:7];
            assign high_one = a[13:7] + b[13:7] + 7'd1;
            assign high = low[7] ? high_one : high_zero;
            assign product = {high, low[6:0]};

            // floor(product / 16) above 15 or below -15
            assign above = !product[13] && (product[12:8] != 5'd0);
            assign below = product[13] && ((product[12:8] != 5'h1F) || (product[7:4] == 4'd0));
            assign llr[6*i+5:6*i] = above ? 6'd15 : below ? 6'h31 : product[9:4];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= s6_valid;
        end
    end

    always @(posedge clk) begin
        out_sample <= s6_sample;
        out_llr <= llr;
        out_hist <= s6_hist;
        out_info <= s6_info;
    end

endmodule
