module ldpc_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    wire stage1_n;
    wire stage1;

    // both flops are set asynchronously (QN low) while rst_in_n is low; the
    // cell has only QN, so the second stage samples the inverted first stage
    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
        .CLK    (clk),
        .D      (1'b0),
        .RESETN (1'b1),
        .SETN   (rst_in_n),
        .QN     (stage1_n)
    );

    assign stage1 = ~stage1_n;

    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
        .CLK    (clk),
        .D      (stage1),
        .RESETN (1'b1),
        .SETN   (rst_in_n),
        .QN     (rst_out_n)
    );

endmodule
