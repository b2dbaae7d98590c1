module ldpc_partition_status (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        read_valid,
    input  wire        read_first,
    input  wire        read_last,
    input  wire        read_final,
    input  wire [63:0] read_sign,
    input  wire [63:0] message_sign,
    input  wire        write_valid,
    input  wire        write_final,
    input  wire [63:0] write_sign,
    input  wire [63:0] stored_sign,
    output reg         stat_fail,
    output reg         stat_unconf
);

    reg [63:0] parity;
    reg [63:0] differ;
    reg        check_valid;
    reg        check_last;

    // parity of the read signs per layer, sign changes in phase 1
    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
            check_last <= 1'b0;
        end else begin
            check_valid <= read_valid && read_final;
            check_last <= read_valid && read_final && read_last;
        end
    end

    always @(posedge clk) begin
        if (read_valid) begin
            parity <= (read_first ? 64'd0 : parity) ^ read_sign;
            differ <= read_sign ^ message_sign;
        end
    end

    wire fail_event = check_last && (|parity);
    wire read_event = check_valid && (|differ);
    wire write_event = write_valid && write_final && (|(write_sign ^ stored_sign));

    always @(posedge clk) begin
        if (!rst_n) begin
            stat_fail <= 1'b0;
            stat_unconf <= 1'b0;
        end else begin
            stat_fail <= (stat_fail && !clear) || fail_event;
            stat_unconf <= (stat_unconf && !clear) || read_event || write_event;
        end
    end

endmodule
