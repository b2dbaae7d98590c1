module ldpc_matrix_check (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           start,
    input  wire           invalidate,
    input  wire           ram_free,
    output wire           rd_en,
    output wire [7:0]     rd_addr,
    input  wire [31:0]    rd_data,
    output reg            busy,
    output reg            valid,
    output reg            error,
    output reg  [3:0]     error_code,
    output reg  [8:0]     num_edges,
    output reg  [69*8-1:0] last_use,
    output reg  [69*8-1:0] last_shift,
    output reg  [69*7-1:0] sp_order
);

    // one entry every four cycles: read, capture, verdict, update
    localparam READ = 2'd0;
    localparam CAPTURE = 2'd1;
    localparam VERDICT = 2'd2;
    localparam UPDATE = 2'd3;

    reg  [1:0]  step;
    reg  [7:0]  addr;
    reg  [6:0]  column;
    reg  [7:0]  shift;
    reg         layer_end;
    reg         matrix_end;
    reg  [7:0]  index;
    reg  [3:0]  verdict;
    reg         column_new;
    reg  [6:0]  degree;
    reg  [4:0]  layers;
    reg  [68:0] seen;
    reg  [68:0] used;
    reg  [6:0]  first_count;
    integer     k;

    assign rd_en = busy && ram_free && (step == READ);
    assign rd_addr = addr;

    // per-entry verdict, first failing rule wins
    wire       column_bad = column > 7'd68;
    wire       column_seen = column_bad ? 1'b0 : seen[column];
    wire       column_unused = column_bad ? 1'b0 : !used[column];
    wire [6:0] first_next = first_count + {6'd0, column_unused};
    reg  [3:0] entry_error;
    always @(*) begin
        entry_error = 4'd0;
        if (column_bad)
            entry_error = 4'd4;
        else if (column_seen)
            entry_error = 4'd3;
        else if (degree == 7'd64)
            entry_error = 4'd1;
        else if (degree == 7'd0 && layers == 5'd16)
            entry_error = 4'd6;
        else if (layer_end && degree < 7'd11)
            entry_error = 4'd2;
        else if (matrix_end && layers == 5'd0)
            entry_error = 4'd6;
        else if (matrix_end && first_next != 7'd69)
            entry_error = 4'd7;
        else if (!matrix_end && index == 8'd255)
            entry_error = 4'd5;
    end

    wire restart = start || (invalidate && busy);

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            valid <= 1'b0;
            error <= 1'b0;
            error_code <= 4'd0;
            step <= READ;
            addr <= 8'd0;
            column <= 7'd0;
            shift <= 8'd0;
            layer_end <= 1'b0;
            matrix_end <= 1'b0;
            index <= 8'd0;
            verdict <= 4'd0;
            column_new <= 1'b0;
            degree <= 7'd0;
            layers <= 5'd0;
            seen <= 69'd0;
            used <= 69'd0;
            first_count <= 7'd0;
            num_edges <= 9'd0;
        end else if (restart) begin
            busy <= 1'b1;
            valid <= 1'b0;
            error <= 1'b0;
            error_code <= 4'd0;
            step <= READ;
            addr <= 8'd0;
            degree <= 7'd0;
            layers <= 5'd0;
            seen <= 69'd0;
            used <= 69'd0;
            first_count <= 7'd0;
        end else begin
            if (invalidate)
                valid <= 1'b0;

            case (step)
                READ: begin
                    if (rd_en)
                        step <= CAPTURE;
                end
                CAPTURE: begin
                    column <= rd_data[6:0];
                    shift <= rd_data[15:8];
                    layer_end <= rd_data[16] | rd_data[17];
                    matrix_end <= rd_data[17];
                    index <= addr;
                    step <= VERDICT;
                end
                VERDICT: begin
                    verdict <= entry_error;
                    column_new <= column_unused;
                    step <= UPDATE;
                end
                default: begin
                    step <= READ;
                    addr <= addr + 8'd1;
                    if (verdict != 4'd0) begin
                        busy <= 1'b0;
                        error <= 1'b1;
                        error_code <= verdict;
                    end else begin
                        seen[column] <= 1'b1;
                        used[column] <= 1'b1;
                        first_count <= first_count + {6'd0, column_new};
                        for (k = 0; k < 69; k = k + 1) begin
                            if (column_new && first_count == k)
                                sp_order[7*k +: 7] <= column;
                            if (column == k) begin
                                last_use[8*k +: 8] <= index;
                                last_shift[8*k +: 8] <= shift;
                            end
                        end
                        if (layer_end) begin
                            degree <= 7'd0;
                            seen <= 69'd0;
                            layers <= layers + 5'd1;
                        end else begin
                            degree <= degree + 7'd1;
                        end
                        if (matrix_end) begin
                            busy <= 1'b0;
                            valid <= 1'b1;
                            num_edges <= {1'b0, index} + 9'd1;
                        end
                    end
                end
            endcase
        end
    end

endmodule
