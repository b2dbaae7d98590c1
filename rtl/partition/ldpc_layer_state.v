module ldpc_layer_state #(
    parameter LANES = 64
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_enable,
    input  wire                 fetch_start,
    input  wire [3:0]           fetch_layer,
    input  wire                 old_first,
    input  wire                 run_valid,
    input  wire                 run_first,
    input  wire [LANES*15-1:0]  run_next,
    input  wire                 final_load,
    input  wire [3:0]           final_layer,
    input  wire [2:0]           final_offset,
    output wire [LANES*15-1:0]  old_state,
    output wire [LANES*15-1:0]  run_state,
    output reg  [LANES*15-1:0]  final_state
);

    localparam QUARTER = LANES / 4;

    // minima memory port
    reg        fetch_busy;
    reg [1:0]  fetch_count;
    reg [3:0]  fetch_layer_q;
    reg [2:0]  land_count;
    reg        hold_data;
    reg [2:0]  store_left;
    reg [3:0]  store_layer;

    wire        fetch_now = fetch_start | fetch_busy;
    wire [5:0]  fetch_addr = fetch_start ? {fetch_layer, 2'b00} : {fetch_layer_q, fetch_count};
    wire        store_now = !fetch_now && !hold_data && (store_left != 3'd0);
    wire [1:0]  store_quarter = 2'd0 - store_left[1:0];
    wire [5:0]  store_addr = {store_layer, store_quarter};
    wire [255:0] minima_rdata;
    wire [255:0] minima_wdata;

    genvar g;

    generate
        for (g = 0; g < QUARTER; g = g + 1) begin : g_pack
            wire [14:0] lane0 = final_state[15*g+:15];
            wire [14:0] lane1 = final_state[15*(QUARTER+g)+:15];
            wire [14:0] lane2 = final_state[15*(2*QUARTER+g)+:15];
            wire [14:0] lane3 = final_state[15*(3*QUARTER+g)+:15];
            wire [14:0] lane = (store_quarter == 2'd0) ? lane0 : ((store_quarter == 2'd1) ? lane1 : ((store_quarter == 2'd2) ? lane2 : lane3));

            assign minima_wdata[16*g+15:16*g] = {1'b0, lane};
        end
    endgenerate

    ldpc_ram_64x256 u_minima (
        .clk   (clk),
        .ce    (fetch_now | store_now),
        .we    (store_now),
        .addr  (fetch_now ? fetch_addr : store_addr),
        .wdata (minima_wdata),
        .rdata (minima_rdata)
    );

    // fetch sequence: words 4l..4l+3 in the four cycles from the first edge;
    // the fourth word is used straight from the macro in the fifth cycle, so
    // no store may start before it has been taken
    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_busy <= 1'b0;
            fetch_count <= 2'd0;
            fetch_layer_q <= 4'd0;
            land_count <= 3'd0;
            hold_data <= 1'b0;
        end else begin
            if (fetch_start) begin
                fetch_busy <= 1'b1;
                fetch_count <= 2'd1;
                fetch_layer_q <= fetch_layer;
            end else if (fetch_busy) begin
                fetch_count <= fetch_count + 2'd1;
                if (fetch_count == 2'd3)
                    fetch_busy <= 1'b0;
            end
            hold_data <= fetch_busy && (fetch_count == 2'd3);
            if (fetch_start)
                land_count <= 3'd4;
            else if (land_count != 3'd0)
                land_count <= land_count - 3'd1;
        end
    end

    // store of the finished layer
    always @(posedge clk) begin
        if (!rst_n) begin
            store_left <= 3'd0;
            store_layer <= 4'd0;
        end else if (final_load) begin
            store_left <= 3'd4;
            store_layer <= final_layer;
        end else if (store_now) begin
            store_left <= store_left - 3'd1;
        end
    end

    // staging of quarters 0..2
    wire [2:0] stage_load;
    wire [2:0] stage_clk;
    reg  [QUARTER*15-1:0] stage_q0;
    reg  [QUARTER*15-1:0] stage_q1;
    reg  [QUARTER*15-1:0] stage_q2;
    wire [QUARTER*15-1:0] fetch_unpacked;

    generate
        for (g = 0; g < QUARTER; g = g + 1) begin : g_unpack
            assign fetch_unpacked[15*g+14:15*g] = minima_rdata[16*g+14:16*g];
        end
    endgenerate

    assign stage_load[0] = (land_count == 3'd4);
    assign stage_load[1] = (land_count == 3'd3);
    assign stage_load[2] = (land_count == 3'd2);

    generate
        for (g = 0; g < 3; g = g + 1) begin : g_stage_gate
            ldpc_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_load[g]),
                .scan_enable (scan_enable),
                .gclk        (stage_clk[g])
            );
        end
    endgenerate

    always @(posedge stage_clk[0]) begin
        stage_q0 <= fetch_unpacked;
    end

    always @(posedge stage_clk[1]) begin
        stage_q1 <= fetch_unpacked;
    end

    always @(posedge stage_clk[2]) begin
        stage_q2 <= fetch_unpacked;
    end

    // old state of the layer in phase 1
    wire [LANES*15-1:0] fetched = {fetch_unpacked, stage_q2, stage_q1, stage_q0};
    wire                active_clk;
    reg  [LANES*15-1:0] active_state;

    ldpc_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (old_first),
        .scan_enable (scan_enable),
        .gclk        (active_clk)
    );

    always @(posedge active_clk) begin
        active_state <= fetched;
    end

    assign old_state = old_first ? fetched : active_state;

    // running minima
    wire                run_clk;
    reg  [LANES*15-1:0] run_q;

    ldpc_clock_gate u_run_gate (
        .clk         (clk),
        .enable      (run_valid),
        .scan_enable (scan_enable),
        .gclk        (run_clk)
    );

    always @(posedge run_clk) begin
        run_q <= run_next;
    end

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_init
            assign run_state[15*g+14:15*g] = run_first ? {1'b0, 6'd0, 4'd8, 4'd8} : run_q[15*g+14:15*g];
        end
    endgenerate

    // final state for phase 2 and the store
    wire final_clk;

    ldpc_clock_gate u_final_gate (
        .clk         (clk),
        .enable      (final_load),
        .scan_enable (scan_enable),
        .gclk        (final_clk)
    );

    // the offset is taken off once here, so that phase 2 and the next
    // iteration's phase 1 read max(min - offset, 0) straight from the state
    wire [LANES*15-1:0] run_offset;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_offset
            wire [3:0] min1 = run_q[15*g+:4];
            wire [3:0] min2 = run_q[15*g+4+:4];
            wire [4:0] diff1 = {1'b0, min1} - {2'b00, final_offset};
            wire [4:0] diff2 = {1'b0, min2} - {2'b00, final_offset};

            assign run_offset[15*g+:15] = {run_q[15*g+8+:7], diff2[4] ? 4'd0 : diff2[3:0], diff1[4] ? 4'd0 : diff1[3:0]};
        end
    endgenerate

    always @(posedge final_clk) begin
        final_state <= run_offset;
    end

endmodule
