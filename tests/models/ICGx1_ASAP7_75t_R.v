module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latch;

    // transparent while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch <= ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
