module ldpc_reequalizer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,
    input  wire         start,
    input  wire [6:0]   start_col,
    input  wire [1:0]   part_index,
    input  wire [447:0] active,
    input  wire [383:0] posterior,
    input  wire [1:0]   nbr_dec,
    input  wire [11:0]  nbr_soft,
    input  wire [5:0]   tap1,
    input  wire [5:0]   tap2,
    input  wire [5:0]   scale_field,
    input  wire [39:0]  soft_table,
    output wire [383:0] result,
    output reg  [11:0]  soft_out
);

    genvar i;

    // stage[k] is high k cycles after X, the cycle that holds the column's P.
    // stage A selects group 3 (rows 48..63) at X, then groups 2, 1 and 0, so
    // that rows 62 and 63 reach the neighbour first; stage B selects the
    // groups in the same order from X+4 and reads the symbols of the two
    // rows before a group a cycle later, once that group has them
    reg  [10:1] stage;

    always @(posedge clk) begin
        if (!rst_n)
            stage <= 10'd0;
        else
            stage <= {stage[9:1], start};
    end

    wire at0 = start;
    wire at1 = stage[1];
    wire at2 = stage[2];
    wire at3 = stage[3];
    wire at4 = stage[4];
    wire at5 = stage[5];
    wire at6 = stage[6];
    wire at7 = stage[7];
    wire at8 = stage[8];
    wire at9 = stage[9];
    wire at10 = stage[10];

    // settings products
    wire [35:0] multiples;
    wire [55:0] channel_offset;
    wire [87:0] tap1_product;
    wire [87:0] tap2_product;
    wire [39:0] magnitude;

    ldpc_reequalizer_settings u_settings (
        .clk            (clk),
        .rst_n          (rst_n),
        .tap1           (tap1),
        .tap2           (tap2),
        .scale_field    (scale_field),
        .soft_table     (soft_table),
        .multiples      (multiples),
        .channel_offset (channel_offset),
        .tap1_product   (tap1_product),
        .tap2_product   (tap2_product),
        .magnitude      (magnitude)
    );

    // column registers; a punctured row passes P unchanged
    wire        through_now = (start_col == 7'd0) || (start_col == 7'd68 && part_index[1]);
    wire        post_clk;
    reg [287:0] post_hold;
    reg         through_x;
    reg [1:0]   dec_hold;
    reg [1:0]   dec_edge;

    ldpc_clock_gate u_post_gate (
        .clk         (clk),
        .enable      (at0),
        .scan_enable (scan_enable),
        .gclk        (post_clk)
    );

    always @(posedge post_clk) begin
        post_hold <= posterior[287:0];
    end

    always @(posedge clk) begin
        if (at0)
            through_x <= through_now;
        if (at1)
            dec_hold <= nbr_dec;
        if (at4)
            dec_edge <= dec_hold;
    end

    // stage A0: the group's samples, decisions and P
    wire [111:0] a_samples = ({112{at0}} & active[447:336]) | ({112{at1}} & active[335:224])
                           | ({112{at2}} & active[223:112]) | ({112{at3}} & active[111:0]);
    wire [95:0]  a_post = ({96{at0}} & posterior[383:288]) | ({96{at1}} & post_hold[287:192])
                        | ({96{at2}} & post_hold[191:96]) | ({96{at3}} & post_hold[95:0]);
    wire [1:0]   a_history = at0 ? {active[7*46+6], active[7*47+6]} :
                             at1 ? {active[7*30+6], active[7*31+6]} :
                             at2 ? {active[7*14+6], active[7*15+6]} : dec_hold;
    wire         a0_clk;
    reg  [16:0]  a0_decision_q;
    reg  [95:0]  a0_post_q;
    reg  [95:0]  a0_y_q;
    reg          a0_through_q;
    wire [95:0]  a_y;
    wire [16:0]  a_decision = {a_samples[104], a_samples[97], a_samples[90], a_samples[83],
                               a_samples[76], a_samples[69], a_samples[62], a_samples[55],
                               a_samples[48], a_samples[41], a_samples[34], a_samples[27],
                               a_samples[20], a_samples[13], a_samples[6], a_history[0], a_history[1]};

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_a0
            assign a_y[6*i+:6] = a_samples[7*i+5:7*i];
        end
    endgenerate

    ldpc_clock_gate u_a0_gate (
        .clk         (clk),
        .enable      (at0 | at1 | at2 | at3),
        .scan_enable (scan_enable),
        .gclk        (a0_clk)
    );

    always @(posedge a0_clk) begin
        a0_decision_q <= a_decision;
        a0_post_q <= a_post;
        a0_y_q <= a_y;
        a0_through_q <= at0 ? through_now : through_x;
    end

    // stage A1: y*scale less the channel offset of the two decisions before
    wire [159:0] a1_level;
    wire         a1_clk;
    reg  [159:0] a1_level_q;
    reg  [95:0]  a1_post_q;
    reg  [95:0]  a1_y_q;
    reg          a1_through_q;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_a1
            wire signed [5:0]  y = a0_y_q[6*i+:6];
            wire               b1 = a0_decision_q[i+1];
            wire               b2 = a0_decision_q[i];
            wire signed [13:0] offset = channel_offset[14*{b2, b1}+:14];
            wire        [15:0] product_sum;
            wire        [15:0] product_carry;
            wire        [15:0] product = product_sum + product_carry;

            ldpc_scale_product u_product (
                .value         ({{2{y[5]}}, y}),
                .multiples     (multiples),
                .addend        (offset),
                .product_sum   (product_sum),
                .product_carry (product_carry)
            );

            assign a1_level[10*i+:10] = product[13:4];
        end
    endgenerate

    ldpc_clock_gate u_a1_gate (
        .clk         (clk),
        .enable      (at1 | at2 | at3 | at4),
        .scan_enable (scan_enable),
        .gclk        (a1_clk)
    );

    always @(posedge a1_clk) begin
        a1_level_q <= a1_level;
        a1_post_q <= a0_post_q;
        a1_y_q <= a0_y_q;
        a1_through_q <= a0_through_q;
    end

    // stage A2: first-pass LLR and extrinsic; a punctured row keeps P as e
    wire [111:0] a2_extr;
    wire         a2_clk;
    reg  [111:0] a2_extr_q;
    reg  [95:0]  a2_y_q;
    reg          a2_through_q;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_a2
            wire signed [9:0] level = a1_level_q[10*i+:10];
            wire signed [4:0] lold = a1_through_q ? 5'sd0 :
                                     (level > 10'sd15) ? 5'sd15 :
                                     (level < -10'sd15) ? -5'sd15 : level[4:0];
            wire signed [5:0] post = a1_post_q[6*i+:6];
            wire signed [6:0] extr = post - lold;

            assign a2_extr[7*i+:7] = extr;
        end
    endgenerate

    ldpc_clock_gate u_a2_gate (
        .clk         (clk),
        .enable      (at2 | at3 | at4 | at5),
        .scan_enable (scan_enable),
        .gclk        (a2_clk)
    );

    always @(posedge a2_clk) begin
        a2_extr_q <= a2_extr;
        a2_y_q <= a1_y_q;
        a2_through_q <= a1_through_q;
    end

    // stage A3: symbol code {sign, min(|e|, 15) >> 1} into the group's slot.
    // the products of rows 14 and 15 go with it for rows 0 and 1 of the
    // next group, each as {inverted, T term} so that stage B1 only adds
    wire [63:0] a3_code;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_a3
            wire signed [6:0] extr = a2_extr_q[7*i+:7];
            wire        [6:0] size = extr[6] ? -extr : extr;

            assign a3_code[4*i+:4] = {extr[6], (size > 7'd15) ? 3'd7 : size[3:1]};
        end
    endgenerate

    wire [3:0]   code15 = a3_code[63:60];
    wire [3:0]   code14 = a3_code[59:56];
    wire [10:0]  tail1_15 = tap1_product[11*code15[2:0]+:11];
    wire [10:0]  tail2_15 = tap2_product[11*code15[2:0]+:11];
    wire [10:0]  tail2_14 = tap2_product[11*code14[2:0]+:11];
    wire [35:0]  tail = {!code14[3], code14[3] ? tail2_14 : ~tail2_14,
                         !code15[3], code15[3] ? tail2_15 : ~tail2_15,
                         !code15[3], code15[3] ? tail1_15 : ~tail1_15};
    wire [308:0] slot_next = {a2_through_q, tail, a2_y_q, a2_extr_q, a3_code};
    wire [308:0] slot0;
    wire [308:0] slot1;
    wire [308:0] slot2;
    wire [308:0] slot3;

    ldpc_reequalizer_slot u_slot3 (
        .clk (clk), .scan_enable (scan_enable), .load (at3), .data_in (slot_next), .data (slot3)
    );

    ldpc_reequalizer_slot u_slot2 (
        .clk (clk), .scan_enable (scan_enable), .load (at4), .data_in (slot_next), .data (slot2)
    );

    ldpc_reequalizer_slot u_slot1 (
        .clk (clk), .scan_enable (scan_enable), .load (at5), .data_in (slot_next), .data (slot1)
    );

    ldpc_reequalizer_slot u_slot0 (
        .clk (clk), .scan_enable (scan_enable), .load (at6), .data_in (slot_next), .data (slot0)
    );

    // symbols of rows 63 and 62 for the next partition, X+5 to X+8
    wire [3:0] code63 = slot3[63:60];
    wire [3:0] code62 = slot3[59:56];
    wire [4:0] size63 = magnitude[5*code63[2:0]+:5];
    wire [4:0] size62 = magnitude[5*code62[2:0]+:5];

    always @(posedge clk) begin
        if (!rst_n)
            soft_out <= 12'd0;
        else if (at4)
            soft_out <= {code62[3] ? -{1'b0, size62} : {1'b0, size62},
                         code63[3] ? -{1'b0, size63} : {1'b0, size63}};
    end

    // products of the two symbols before row 0, ready at X+8. partition 0
    // takes +-16 from the entry decisions; a neighbour's symbol is a table
    // magnitude, so its products are found by matching the magnitude
    wire        first_part = (part_index == 2'd0);
    wire [5:0]  soft_m1 = nbr_soft[5:0];
    wire [5:0]  soft_m2 = nbr_soft[11:6];
    wire [4:0]  size_m1 = soft_m1[5] ? -soft_m1[4:0] : soft_m1[4:0];
    wire [4:0]  size_m2 = soft_m2[5] ? -soft_m2[4:0] : soft_m2[4:0];
    wire        neg_m1 = first_part ? dec_edge[0] : soft_m1[5];
    wire        neg_m2 = first_part ? dec_edge[1] : soft_m2[5];
    reg  [10:0] match1_m1;
    reg  [10:0] match2_m1;
    reg  [10:0] match2_m2;
    reg  [35:0] edge_q;
    integer     m;

    always @(*) begin
        match1_m1 = 11'd0;
        match2_m1 = 11'd0;
        match2_m2 = 11'd0;
        for (m = 0; m < 8; m = m + 1) begin
            if (size_m1 == magnitude[5*m+:5]) begin
                match1_m1 = match1_m1 | tap1_product[11*m+:11];
                match2_m1 = match2_m1 | tap2_product[11*m+:11];
            end
            if (size_m2 == magnitude[5*m+:5])
                match2_m2 = match2_m2 | tap2_product[11*m+:11];
        end
        if (first_part) begin
            match1_m1 = {tap1[5], tap1, 4'd0};
            match2_m1 = {tap2[5], tap2, 4'd0};
            match2_m2 = {tap2[5], tap2, 4'd0};
        end
    end

    // same layout as a slot's tail: row -2 for tap2, row -1 for tap2 and tap1
    always @(posedge clk) begin
        if (at7)
            edge_q <= {!neg_m2, neg_m2 ? match2_m2 : ~match2_m2,
                       !neg_m1, neg_m1 ? match2_m1 : ~match2_m1,
                       !neg_m1, neg_m1 ? match1_m1 : ~match1_m1};
    end

    // stage B0: the group's samples and the T terms of rows 1..15 from
    // symbols inside the group
    wire [159:0] b_slot = ({160{at4}} & {slot3[271:176], slot3[63:0]})
                        | ({160{at5}} & {slot2[271:176], slot2[63:0]})
                        | ({160{at6}} & {slot1[271:176], slot1[63:0]})
                        | ({160{at7}} & {slot0[271:176], slot0[63:0]});
    wire [191:0] b0_term1;
    wire [191:0] b0_term2;
    wire         b0_clk;
    reg  [95:0]  b0_y_q;
    reg  [191:0] b0_term1_q;
    reg  [191:0] b0_term2_q;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_b0
            if (i >= 1) begin : g_term1
                wire [3:0]  code = b_slot[4*(i-1)+:4];
                wire [10:0] product = tap1_product[11*code[2:0]+:11];

                assign b0_term1[12*i+:12] = {!code[3], code[3] ? product : ~product};
            end else begin : g_no_term1
                assign b0_term1[12*i+:12] = 12'd0;
            end

            if (i >= 2) begin : g_term2
                wire [3:0]  code = b_slot[4*(i-2)+:4];
                wire [10:0] product = tap2_product[11*code[2:0]+:11];

                assign b0_term2[12*i+:12] = {!code[3], code[3] ? product : ~product};
            end else begin : g_no_term2
                assign b0_term2[12*i+:12] = 12'd0;
            end
        end
    endgenerate

    ldpc_clock_gate u_b0_gate (
        .clk         (clk),
        .enable      (at4 | at5 | at6 | at7),
        .scan_enable (scan_enable),
        .gclk        (b0_clk)
    );

    always @(posedge b0_clk) begin
        b0_y_q <= b_slot[159:64];
        b0_term1_q <= b0_term1;
        b0_term2_q <= b0_term2;
    end

    // stage B1: z' = y - floor(T/16) as floor((16y + 15 - T)/16), each
    // negated product taken as its inverse plus one. rows 0 and 1 take the
    // previous group's tail, a cycle after it was written
    wire [35:0]  b_tail = ({36{at5}} & slot2[307:272]) | ({36{at6}} & slot1[307:272])
                        | ({36{at7}} & slot0[307:272]) | ({36{at8}} & edge_q);
    wire [127:0] b1_z;
    wire         b1_clk;
    reg  [127:0] b1_z_q;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_b1
            wire signed [5:0]  y = b0_y_q[6*i+:6];
            wire        [11:0] term1;
            wire        [11:0] term2;

            if (i == 0) begin : g_row0
                assign term1 = b_tail[11:0];
                assign term2 = b_tail[35:24];
            end else if (i == 1) begin : g_row1
                assign term1 = b0_term1_q[12*i+:12];
                assign term2 = b_tail[23:12];
            end else begin : g_row
                assign term1 = b0_term1_q[12*i+:12];
                assign term2 = b0_term2_q[12*i+:12];
            end

            wire signed [12:0] sum = {{3{y[5]}}, y, 4'b1111} + {{2{term1[10]}}, term1[10:0]}
                                   + {{2{term2[10]}}, term2[10:0]} + {12'd0, term1[11]} + {12'd0, term2[11]};

            assign b1_z[8*i+:8] = sum[11:4];
        end
    endgenerate

    ldpc_clock_gate u_b1_gate (
        .clk         (clk),
        .enable      (at5 | at6 | at7 | at8),
        .scan_enable (scan_enable),
        .gclk        (b1_clk)
    );

    always @(posedge b1_clk) begin
        b1_z_q <= b1_z;
    end

    // stage B2: z'*scale
    wire [111:0] b2_extr = ({112{at6}} & slot3[175:64]) | ({112{at7}} & slot2[175:64])
                         | ({112{at8}} & slot1[175:64]) | ({112{at9}} & slot0[175:64]);
    wire         b2_through = (at6 & slot3[308]) | (at7 & slot2[308])
                            | (at8 & slot1[308]) | (at9 & slot0[308]);
    wire [159:0] b2_level;
    wire         b2_clk;
    reg  [159:0] b2_level_q;
    reg  [111:0] b2_extr_q;
    reg          b2_through_q;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_b2
            wire [15:0] product_sum;
            wire [15:0] product_carry;
            wire [15:0] product = product_sum + product_carry;

            ldpc_scale_product u_product (
                .value         (b1_z_q[8*i+:8]),
                .multiples     (multiples),
                .addend        (14'sd0),
                .product_sum   (product_sum),
                .product_carry (product_carry)
            );

            assign b2_level[10*i+:10] = product[13:4];
        end
    endgenerate

    ldpc_clock_gate u_b2_gate (
        .clk         (clk),
        .enable      (at6 | at7 | at8 | at9),
        .scan_enable (scan_enable),
        .gclk        (b2_clk)
    );

    always @(posedge b2_clk) begin
        b2_level_q <= b2_level;
        b2_extr_q <= b2_extr;
        b2_through_q <= b2_through;
    end

    // stage B3: P = sat31(L' + e); a punctured row keeps e, which is P
    wire [95:0] b3_post;

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_b3
            wire signed [9:0] level = b2_level_q[10*i+:10];
            wire signed [4:0] lnew = b2_through_q ? 5'sd0 :
                                     (level > 10'sd15) ? 5'sd15 :
                                     (level < -10'sd15) ? -5'sd15 : level[4:0];
            wire signed [6:0] extr = b2_extr_q[7*i+:7];
            wire signed [7:0] sum = lnew + extr;

            assign b3_post[6*i+:6] = (sum > 8'sd31) ? 6'sd31 : ((sum < -8'sd31) ? -6'sd31 : sum[5:0]);
        end
    endgenerate

    // result groups land at X+7 .. X+10 and hold through X+11, the bank write
    wire [3:0]  result_clk;
    wire [3:0]  result_load = {at7, at8, at9, at10};
    reg  [95:0] result0;
    reg  [95:0] result1;
    reg  [95:0] result2;
    reg  [95:0] result3;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_result_gate
            ldpc_clock_gate u_result_gate (
                .clk         (clk),
                .enable      (result_load[i]),
                .scan_enable (scan_enable),
                .gclk        (result_clk[i])
            );
        end
    endgenerate

    always @(posedge result_clk[0]) begin
        result0 <= b3_post;
    end

    always @(posedge result_clk[1]) begin
        result1 <= b3_post;
    end

    always @(posedge result_clk[2]) begin
        result2 <= b3_post;
    end

    always @(posedge result_clk[3]) begin
        result3 <= b3_post;
    end

    assign result = {result3, result2, result1, result0};

endmodule
