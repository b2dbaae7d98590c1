module ldpc_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    // Two-flop synchronizer that both asserts and releases the reset at a
    // rising edge of clk, so that every register of the domain, which takes
    // rst_out_n as a synchronous reset, enters and leaves reset at one timed
    // edge. The output changes at the second rising edge after the pin does
    // (the first edge samples it), and the registers follow at the third.
    // The kit's DFFASRHQNx1 is used with its set and reset pins tied off, so
    // that the stages stay out of the scan chains; the cell has only QN, so
    // the first stage holds the inverted pin and the second inverts it back.
    wire stage1_n;

    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
        .CLK    (clk),
        .D      (rst_in_n),
        .RESETN (1'b1),
        .SETN   (1'b1),
        .QN     (stage1_n)
    );

    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
        .CLK    (clk),
        .D      (stage1_n),
        .RESETN (1'b1),
        .SETN   (1'b1),
        .QN     (rst_out_n)
    );

endmodule
