module ldpc_scale_product (
    input  wire signed [7:0]  value,
    input  wire        [35:0] multiples,
    input  wire signed [13:0] addend,
    output wire        [15:0] product_sum,
    output wire        [15:0] product_carry
);

    // radix-4 digits pick one of the shared multiples {-2s, -s, 2s, s}
    wire signed [8:0] times_one = multiples[8:0];
    wire signed [8:0] times_two = multiples[17:9];
    wire signed [8:0] minus_one = multiples[26:18];
    wire signed [8:0] minus_two = multiples[35:27];
    wire        [8:0] digits = {value, 1'b0};

    function signed [8:0] partial;
        input [2:0]        digit;
        input signed [8:0] one;
        input signed [8:0] two;
        input signed [8:0] minus1;
        input signed [8:0] minus2;
        begin
            case (digit)
                3'b001, 3'b010: partial = one;
                3'b011:         partial = two;
                3'b100:         partial = minus2;
                3'b101, 3'b110: partial = minus1;
                default:        partial = 9'sd0;
            endcase
        end
    endfunction

    wire signed [8:0]  term0 = partial(digits[2:0], times_one, times_two, minus_one, minus_two);
    wire signed [8:0]  term1 = partial(digits[4:2], times_one, times_two, minus_one, minus_two);
    wire signed [8:0]  term2 = partial(digits[6:4], times_one, times_two, minus_one, minus_two);
    wire signed [8:0]  term3 = partial(digits[8:6], times_one, times_two, minus_one, minus_two);
    wire signed [15:0] wide0 = term0;
    wire signed [15:0] wide1 = {{5{term1[8]}}, term1, 2'b00};
    wire signed [15:0] wide2 = {{3{term2[8]}}, term2, 4'b0000};
    wire signed [15:0] wide3 = {term3[8], term3, 6'b000000};
    wire signed [15:0] wide_addend = addend;

    // carry-save reduction of the five terms; the two halves are added
    // where the product is used
    wire [15:0] sum1 = wide0 ^ wide1 ^ wide2;
    wire [15:0] carry1 = {(wide0[14:0] & wide1[14:0]) | (wide0[14:0] & wide2[14:0]) | (wide1[14:0] & wide2[14:0]), 1'b0};
    wire [15:0] sum2 = sum1 ^ carry1 ^ wide3;
    wire [15:0] carry2 = {(sum1[14:0] & carry1[14:0]) | (sum1[14:0] & wide3[14:0]) | (carry1[14:0] & wide3[14:0]), 1'b0};
    wire [15:0] sum3 = sum2 ^ carry2 ^ wide_addend;
    wire [15:0] carry3 = {(sum2[14:0] & carry2[14:0]) | (sum2[14:0] & wide_addend[14:0]) | (carry2[14:0] & wide_addend[14:0]), 1'b0};

    assign product_sum = sum3;
    assign product_carry = carry3;

endmodule
