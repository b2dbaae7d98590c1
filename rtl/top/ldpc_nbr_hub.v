module ldpc_nbr_hub (
    input  wire        clk,
    input  wire [1:0]  table_dec,
    input  wire [1:0]  dec_from_0,
    input  wire [11:0] soft_from_0,
    input  wire [1:0]  dec_from_1,
    input  wire [11:0] soft_from_1,
    input  wire [1:0]  dec_from_2,
    input  wire [11:0] soft_from_2,
    output wire [1:0]  dec_to_0,
    output wire [11:0] soft_to_0,
    output reg  [1:0]  dec_to_1,
    output reg  [11:0] soft_to_1,
    output reg  [1:0]  dec_to_2,
    output reg  [11:0] soft_to_2,
    output reg  [1:0]  dec_to_3,
    output reg  [11:0] soft_to_3
);

    // boundary table path for partition 0
    // the table is read in the cycle of the second-pass read (I) and its
    // decisions must be at partition 0's pins in I+6; partition 0 builds its
    // boundary symbols from them, so its soft input carries the same decisions
    reg [1:0] table_delay [0:5];
    integer stage;

    always @(posedge clk) begin
        table_delay[0] <= table_dec;
        for (stage = 1; stage < 6; stage = stage + 1) begin
            table_delay[stage] <= table_delay[stage-1];
        end
    end

    assign dec_to_0 = table_delay[5];
    assign soft_to_0[5:0] = table_delay[5][0] ? 6'b110000 : 6'b010000;
    assign soft_to_0[11:6] = table_delay[5][1] ? 6'b110000 : 6'b010000;

    // neighbour registers
    always @(posedge clk) begin
        dec_to_1 <= dec_from_0;
        soft_to_1 <= soft_from_0;
        dec_to_2 <= dec_from_1;
        soft_to_2 <= soft_from_1;
        dec_to_3 <= dec_from_2;
        soft_to_3 <= soft_from_2;
    end

endmodule
