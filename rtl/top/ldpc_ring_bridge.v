module ldpc_ring_bridge #(
    parameter HOLDOFF_CYCLES = 32
) (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        rq_start,
    input  wire        rq_write,
    input  wire [15:0] rq_addr,
    input  wire [31:0] rq_wdata,
    output wire        rq_busy,
    output reg         rs_valid,
    output reg         rs_error,
    output reg  [31:0] rs_rdata,

    input  wire        core_clk,
    input  wire        core_rst_n,
    output reg         acc_valid,
    output wire        acc_write,
    output wire [15:0] acc_addr,
    output wire [31:0] acc_wdata,
    input  wire        acc_done,
    input  wire        acc_error,
    input  wire [31:0] acc_rdata
);

    localparam RING_IDLE = 2'd0;
    localparam RING_WAIT_ACK = 2'd1;
    localparam RING_WAIT_LOW = 2'd2;

    localparam CORE_IDLE = 2'd0;
    localparam CORE_BUSY = 2'd1;
    localparam CORE_ACK = 2'd2;

    reg  [1:0]  ring_state;
    reg         req;
    wire        ack_sync;

    reg  [1:0]  core_state;
    reg         ack;
    reg         core_error;
    reg  [31:0] core_rdata;
    reg         req_low_seen;
    reg  [5:0]  holdoff;
    wire        holdoff_done;
    wire        req_sync;

    // ring side
    ldpc_sync #(.WIDTH(1)) u_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_state <= RING_IDLE;
            req <= 1'b0;
            rs_valid <= 1'b0;
        end else begin
            rs_valid <= 1'b0;
            case (ring_state)
                RING_IDLE: begin
                    if (rq_start) begin
                        req <= 1'b1;
                        ring_state <= RING_WAIT_ACK;
                    end
                end
                RING_WAIT_ACK: begin
                    if (ack_sync) begin
                        req <= 1'b0;
                        rs_valid <= 1'b1;
                        ring_state <= RING_WAIT_LOW;
                    end
                end
                default: begin
                    if (!ack_sync)
                        ring_state <= RING_IDLE;
                end
            endcase
        end
    end

    // core_rdata and core_error are stable while ack is high
    always @(posedge ring_clk) begin
        if (ring_state == RING_WAIT_ACK && ack_sync) begin
            rs_error <= core_error;
            rs_rdata <= core_rdata;
        end
    end

    assign rq_busy = (ring_state != RING_IDLE);

    // core side
    ldpc_sync #(.WIDTH(1)) u_req_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (req),
        .q     (req_sync)
    );

    // After a core reset the core side ignores req for HOLDOFF_CYCLES (more
    // than three ring cycles), so a ring side that took its answer just before
    // the reset has dropped req and the access is not repeated under it.
    assign holdoff_done = (holdoff == HOLDOFF_CYCLES);

    always @(posedge core_clk) begin
        if (!core_rst_n)
            holdoff <= 6'd0;
        else if (!holdoff_done)
            holdoff <= holdoff + 6'd1;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_state <= CORE_IDLE;
            ack <= 1'b0;
            acc_valid <= 1'b0;
            req_low_seen <= 1'b0;
        end else begin
            acc_valid <= 1'b0;
            case (core_state)
                CORE_IDLE: begin
                    if (req_sync && holdoff_done) begin
                        acc_valid <= 1'b1;
                        req_low_seen <= 1'b0;
                        core_state <= CORE_BUSY;
                    end
                end
                CORE_BUSY: begin
                    if (!req_sync)
                        req_low_seen <= 1'b1;
                    if (acc_done) begin
                        if (req_low_seen || !req_sync) begin
                            core_state <= CORE_IDLE;
                        end else begin
                            ack <= 1'b1;
                            core_state <= CORE_ACK;
                        end
                    end
                end
                default: begin
                    if (!req_sync) begin
                        ack <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // answer registers keep their value through a core reset to avoid a change
    // while the ring side may still be sampling them
    always @(posedge core_clk) begin
        if (core_state == CORE_BUSY && acc_done) begin
            core_error <= acc_error;
            core_rdata <= acc_rdata;
        end
    end

    assign acc_write = rq_write;
    assign acc_addr = rq_addr;
    assign acc_wdata = rq_wdata;

endmodule
