module DFFASRHQNx1_ASAP7_75t_R (
    output wire QN,
    input  wire D,
    input  wire RESETN,
    input  wire SETN,
    input  wire CLK
);

    reg state_n;

    // set wins over reset when both are low, as in the cell's function table
    always @(posedge CLK or negedge SETN or negedge RESETN) begin
        if (!SETN)
            state_n <= 1'b0;
        else if (!RESETN)
            state_n <= 1'b1;
        else
            state_n <= ~D;
    end

    assign QN = state_n;

endmodule
