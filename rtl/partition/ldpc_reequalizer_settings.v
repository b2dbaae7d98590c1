module ldpc_reequalizer_settings (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [5:0]  tap1,
    input  wire [5:0]  tap2,
    input  wire [5:0]  scale_field,
    input  wire [39:0] soft_table,
    output reg  [35:0] multiples,
    output reg  [55:0] channel_offset,
    output reg  [87:0] tap1_product,
    output reg  [87:0] tap2_product,
    output wire [39:0] magnitude
);

    genvar t;

    // scale multiples for the radix-4 digits
    wire signed [8:0] scale = {3'b000, scale_field} + 9'sd1;

    always @(posedge clk) begin
        multiples <= {-(scale <<< 1), -scale, scale <<< 1, scale};
    end

    // table magnitudes above 16 count as 16
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_magnitude
            wire [4:0] entry = soft_table[5*t+:5];

            assign magnitude[5*t+:5] = (entry > 5'd16) ? 5'd16 : entry;
        end
    endgenerate

    // settings hold for hundreds of cycles before a second pass, so the
    // products are refreshed one table entry a cycle instead of all at once
    reg  [2:0]        refresh;
    reg  [2:0]        refresh_q;
    reg  [4:0]        entry_q;
    reg  signed [7:0] shift_q;
    wire [4:0]        entry_now = magnitude[5*refresh+:5];
    // the channel offsets are stored negated, so that the lanes only add them
    wire signed [7:0] tap1_wide = {{2{tap1[5]}}, tap1};
    wire signed [7:0] tap2_wide = {{2{tap2[5]}}, tap2};
    wire signed [7:0] term1 = refresh[0] ? tap1_wide : -tap1_wide;
    wire signed [7:0] term2 = refresh[1] ? tap2_wide : -tap2_wide;

    always @(posedge clk) begin
        if (!rst_n)
            refresh <= 3'd0;
        else
            refresh <= refresh + 3'd1;
    end

    always @(posedge clk) begin
        refresh_q <= refresh;
        entry_q <= entry_now;
        shift_q <= term1 + term2;
    end

    wire [15:0]        offset_sum;
    wire [15:0]        offset_carry;
    wire signed [10:0] product1 = $signed(tap1) * $signed({1'b0, entry_q});
    wire signed [10:0] product2 = $signed(tap2) * $signed({1'b0, entry_q});
    reg  [2:0]         refresh_q2;
    reg  [13:0]        offset_sum_q;
    reg  [13:0]        offset_carry_q;
    reg  [10:0]        product1_q;
    reg  [10:0]        product2_q;
    integer            k;

    ldpc_scale_product u_offset (
        .value         (shift_q),
        .multiples     (multiples),
        .addend        (14'sd0),
        .product_sum   (offset_sum),
        .product_carry (offset_carry)
    );

    always @(posedge clk) begin
        refresh_q2 <= refresh_q;
        offset_sum_q <= offset_sum[13:0];
        offset_carry_q <= offset_carry[13:0];
        product1_q <= product1;
        product2_q <= product2;
    end

    always @(posedge clk) begin
        for (k = 0; k < 8; k = k + 1) begin
            if (refresh_q2 == k) begin
                tap1_product[11*k+:11] <= product1_q;
                tap2_product[11*k+:11] <= product2_q;
            end
            if (refresh_q2 == k && k < 4)
                channel_offset[14*k+:14] <= offset_sum_q + offset_carry_q;
        end
    end

endmodule
