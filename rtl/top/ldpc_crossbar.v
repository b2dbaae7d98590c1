module ldpc_crossbar (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_enable,
    input  wire [383:0]  xout0,
    input  wire [383:0]  xout1,
    input  wire [383:0]  xout2,
    input  wire [383:0]  xout3,
    input  wire          iss_valid,
    input  wire [7:0]    iss_delta,
    input  wire          ld_inject,
    input  wire [1535:0] ld_data,
    output wire [1535:0] xin
);

    reg  [3:0]    valid_pipe;
    reg  [3:0]    inject_pipe;
    reg  [7:0]    delta_d1;
    reg  [7:0]    delta_d2;
    reg  [7:0]    delta_d3;
    reg  [7:0]    delta_d4;
    wire [1535:0] xout_all;
    wire [1535:0] stage3;

    wire          stage3_load;
    wire          stage4_load;
    wire [1535:0] level [0:8];

    // command delay, valid_pipe[k] is the command of cycle I seen in I+k+1
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= 4'd0;
            inject_pipe <= 4'd0;
        end else begin
            valid_pipe <= {valid_pipe[2:0], iss_valid};
            inject_pipe <= {inject_pipe[2:0], ld_inject};
        end
    end

    always @(posedge clk) begin
        delta_d1 <= iss_delta;
        delta_d2 <= delta_d1;
        delta_d3 <= delta_d2;
        delta_d4 <= delta_d3;
    end

    assign xout_all = {xout3, xout2, xout1, xout0};
    assign stage3_load = valid_pipe[2];
    assign stage4_load = valid_pipe[3] || inject_pipe[3];

    // stage 3 and stage 4, one clock gate per partition slice
    genvar p;
    genvar k;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_slice
            wire         stage3_clk;
            wire         stage4_clk;
            reg  [383:0] stage3_q;
            reg  [383:0] stage4_q;

            ldpc_clock_gate u_stage3_gate (
                .clk         (clk),
                .enable      (stage3_load),
                .scan_enable (scan_enable),
                .gclk        (stage3_clk)
            );

            always @(posedge stage3_clk) begin
                stage3_q <= xout_all[384*p+383:384*p];
            end

            assign stage3[384*p+383:384*p] = stage3_q;

            ldpc_clock_gate u_stage4_gate (
                .clk         (clk),
                .enable      (stage4_load),
                .scan_enable (scan_enable),
                .gclk        (stage4_clk)
            );

            always @(posedge stage4_clk) begin
                stage4_q <= inject_pipe[3] ? ld_data[384*p+383:384*p] : level[8][384*p+383:384*p];
            end

            assign xin[384*p+383:384*p] = stage4_q;
        end
    endgenerate

    // cyclic rotate, level k moves every value down by 2^k lanes
    assign level[0] = stage3;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_level
            assign level[k+1] = delta_d4[k] ? {level[k][6*(1<<k)-1:0], level[k][1535:6*(1<<k)]} : level[k];
        end
    endgenerate

endmodule
