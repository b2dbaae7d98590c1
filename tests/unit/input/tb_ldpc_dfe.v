`timescale 1ns/1ps

module tb_ldpc_dfe;

    reg clk;
    reg rst_n;

    reg         in_valid;
    reg         in_restart;
    reg [95:0]  in_sample;
    reg [5:0]   in_tap1;
    reg [5:0]   in_tap2;
    reg [5:0]   in_scale;
    reg [15:0]  in_info;

    wire [7:0]  tap1_wide = {{2{in_tap1[5]}}, in_tap1};
    wire [7:0]  tap2_wide = {{2{in_tap2[5]}}, in_tap2};
    wire [31:0] feedback = {-tap1_wide - tap2_wide, tap2_wide - tap1_wide, tap1_wide - tap2_wide, tap1_wide + tap2_wide};

    wire        out_valid;
    wire [95:0] out_sample;
    wire [95:0] out_llr;
    wire [1:0]  out_hist;
    wire [15:0] out_info;

    reg [115:0] stim [0:9999];
    reg [115:0] expected [0:9999];
    reg [15:0]  counts [0:1];
    reg [95:0]  sent_sample [0:9999];

    reg [1023:0] vectors;
    integer cycles;
    integer outputs;
    integer n;
    integer sent;
    integer received;
    integer errors;

    ldpc_dfe #(
        .INFO_WIDTH  (16)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (in_valid),
        .in_restart  (in_restart),
        .in_sample   (in_sample),
        .in_feedback (feedback),
        .in_scale    (in_scale),
        .in_info     (in_info),
        .out_valid   (out_valid),
        .out_sample  (out_sample),
        .out_llr     (out_llr),
        .out_hist    (out_hist),
        .out_info    (out_info)
    );

    always #0.5 clk = !clk;

    // compare every output with the model, in order
    always @(posedge clk) begin
        if (rst_n && out_valid) begin
            if (received >= outputs) begin
                $display("FAIL dfe: unexpected output %0d", received);
                errors = errors + 1;
            end else if ({out_info, out_llr, out_hist} !== expected[received][113:0]) begin
                if (errors < 10) begin
                    $display("FAIL dfe: output %0d got hist %b llr %h info %0d, expected hist %b llr %h info %0d",
                             received, out_hist, out_llr, out_info,
                             expected[received][1:0], expected[received][97:2], expected[received][113:98]);
                end
                errors = errors + 1;
            end else if (out_sample !== sent_sample[received]) begin
                $display("FAIL dfe: output %0d sample passed through wrongly", received);
                errors = errors + 1;
            end
            received = received + 1;
        end
    end

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            $display("FAIL dfe: no +vectors= directory");
            $finish;
        end
        $readmemh({vectors, "/dfe_count.hex"}, counts);
        cycles = counts[0];
        outputs = counts[1];
        $readmemh({vectors, "/dfe_stim.hex"}, stim, 0, cycles - 1);
        $readmemh({vectors, "/dfe_expect.hex"}, expected, 0, outputs - 1);
        clk = 0;
        rst_n = 0;
        in_valid = 0;
        in_restart = 0;
        in_sample = 0;
        in_tap1 = 0;
        in_tap2 = 0;
        in_scale = 0;
        in_info = 0;
        sent = 0;
        received = 0;
        errors = 0;
        repeat (4) @(posedge clk);
        #0.1 rst_n = 1;
        for (n = 0; n < cycles; n = n + 1) begin
            @(posedge clk);
            #0.1;
            in_valid = stim[n][0];
            in_restart = stim[n][1];
            in_tap1 = stim[n][7:2];
            in_tap2 = stim[n][13:8];
            in_scale = stim[n][19:14];
            in_sample = stim[n][115:20];
            in_info = sent;
            if (stim[n][0]) begin
                sent_sample[sent] = stim[n][115:20];
                sent = sent + 1;
            end
        end
        @(posedge clk);
        #0.1 in_valid = 0;
        repeat (20) @(posedge clk);
        if (received != outputs || sent != outputs) begin
            $display("FAIL dfe: %0d outputs for %0d valid inputs, model has %0d", received, sent, outputs);
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("PASS dfe: %0d cycles, %0d outputs bit-exact", cycles, received);
        end else begin
            $display("FAIL dfe: %0d mismatches", errors);
        end
        $finish;
    end

endmodule
