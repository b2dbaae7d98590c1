module ldpc_loader (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_enable,
    input  wire          ld_req,
    input  wire [6:0]    ld_req_col,
    input  wire [6:0]    ld_req_slot,
    input  wire [1:0]    ld_req_tag,
    output wire          ld_ready,
    output reg           ld_full,
    input  wire          ld_take,
    output wire [1535:0] ld_data,
    output wire [3:0]    bb_ld_need,
    output wire [7:0]    bb_ld_addr,
    input  wire [3:0]    bb_ld_grant,
    input  wire [3:0]    bb_ld_rvalid,
    input  wire [1023:0] bb_rd_data,
    output reg           slot_loaded,
    output reg  [6:0]    slot_loaded_idx,
    output reg  [1:0]    slot_loaded_tag
);

    genvar r;
    genvar m;

    reg        busy;
    reg        fill_full;
    reg        fill_zero;
    reg        zero_column;
    reg        last_column;
    reg        word;
    reg        issuing;
    reg [3:0]  need;
    reg [3:0]  read_word;
    reg [3:0]  left;
    reg [7:0]  read_addr;
    reg [2:0]  drain;
    reg [1023:0] low_bits;
    reg [511:0]  high_bits;
    reg [1535:0] out_bits;

    wire          fill_free;
    wire          transfer;
    wire          reading;
    wire [3:0]    need_next;
    wire [3:0]    low_capture;
    wire [3:0]    high_capture;
    wire          complete;
    wire          zero_load;
    wire [1023:0] read_masked;
    wire [511:0]  read_high;
    wire [1535:0] fill_data;

    // fill buffer and output buffer, one request in flight
    assign ld_ready = !busy && !(ld_full && fill_full);

    // the crossbar samples ld_data up to 5 cycles after ld_take, so the output buffer reloads no earlier
    assign transfer = fill_full && !ld_full && (drain <= 3'd1);
    assign fill_free = !fill_full || transfer;

    assign reading = busy && !zero_column && issuing && fill_free;
    assign bb_ld_need = reading ? need : 4'd0;
    assign bb_ld_addr = read_addr;
    assign need_next = need & ~bb_ld_grant;
    assign low_capture = bb_ld_rvalid & ~read_word;
    assign high_capture = bb_ld_rvalid & read_word;
    assign complete = busy && !zero_column && (left != 4'd0) && ((left & ~high_capture) == 4'd0);
    assign zero_load = busy && zero_column && fill_free;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            fill_full <= 1'b0;
            fill_zero <= 1'b0;
            ld_full <= 1'b0;
            drain <= 3'd0;
            issuing <= 1'b0;
            left <= 4'd0;
            slot_loaded <= 1'b0;
        end else begin
            slot_loaded <= complete;

            if (ld_req && ld_ready) begin
                busy <= 1'b1;
                issuing <= 1'b1;
                left <= 4'hF;
            end else if (zero_load || complete) begin
                busy <= 1'b0;
                left <= 4'd0;
            end else begin
                left <= left & ~high_capture;
                if (reading && (need_next == 4'd0) && word) begin
                    issuing <= 1'b0;
                end
            end

            if (zero_load || complete) begin
                fill_full <= 1'b1;
                fill_zero <= zero_load;
            end else if (transfer) begin
                fill_full <= 1'b0;
            end

            if (transfer) begin
                ld_full <= 1'b1;
            end else if (ld_take) begin
                ld_full <= 1'b0;
            end

            if (ld_take) begin
                drain <= 3'd5;
            end else if (drain != 3'd0) begin
                drain <= drain - 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (ld_req && ld_ready) begin
            zero_column <= ld_req_col == 7'd0;
            last_column <= ld_req_col == 7'd68;
            word <= 1'b0;
            need <= 4'hF;
            read_addr <= {1'b0, ld_req_slot} + {ld_req_slot, 1'b0};
            slot_loaded_idx <= ld_req_slot;
            slot_loaded_tag <= ld_req_tag;
        end else if (reading) begin
            if ((need_next == 4'd0) && !word) begin
                word <= 1'b1;
                need <= 4'hF;
                read_addr <= read_addr + 8'd1;
            end else begin
                need <= need_next;
            end
        end
    end

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_word
            always @(posedge clk) begin
                if (bb_ld_grant[m]) begin
                    read_word[m] <= word;
                end
            end
        end
    endgenerate

    // fill buffer, rows 128..255 of column 68 are punctured
    assign read_masked = last_column ? {512'd0, bb_rd_data[511:0]} : bb_rd_data;

    generate
        for (r = 0; r < 256; r = r + 1) begin : g_row
            assign read_high[2*r+1:2*r] = read_masked[4*r+1:4*r];
            assign fill_data[6*r+5:6*r] = {high_bits[2*r+1:2*r], low_bits[4*r+3:4*r]};
        end

        for (m = 0; m < 4; m = m + 1) begin : g_slice
            wire low_clk;
            wire high_clk;

            ldpc_clock_gate u_low_gate (
                .clk         (clk),
                .enable      (low_capture[m]),
                .scan_enable (scan_enable),
                .gclk        (low_clk)
            );

            ldpc_clock_gate u_high_gate (
                .clk         (clk),
                .enable      (high_capture[m]),
                .scan_enable (scan_enable),
                .gclk        (high_clk)
            );

            always @(posedge low_clk) begin
                low_bits[256*m+255:256*m] <= read_masked[256*m+255:256*m];
            end

            always @(posedge high_clk) begin
                high_bits[128*m+127:128*m] <= read_high[128*m+127:128*m];
            end
        end
    endgenerate

    // output buffer, column 0 is cleared here and never read from the burst buffer
    wire out_clk;

    ldpc_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (transfer),
        .scan_enable (scan_enable),
        .gclk        (out_clk)
    );

    always @(posedge out_clk) begin
        out_bits <= fill_zero ? 1536'd0 : fill_data;
    end

    assign ld_data = out_bits;

endmodule
