module ldpc_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_enable,
    output wire gclk
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_enable),
        .GCLK (gclk)
    );

endmodule
