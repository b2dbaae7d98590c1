module ldpc_reequalizer_slot #(
    parameter WIDTH = 309
) (
    input  wire         clk,
    input  wire         scan_enable,
    input  wire         load,
    input  wire [WIDTH-1:0] data_in,
    output reg  [WIDTH-1:0] data
);

    wire slot_clk;

    ldpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .scan_enable (scan_enable),
        .gclk        (slot_clk)
    );

    always @(posedge slot_clk) begin
        data <= data_in;
    end

endmodule
