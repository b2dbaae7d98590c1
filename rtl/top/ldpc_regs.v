module ldpc_regs (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        acc_valid,
    input  wire        acc_write,
    input  wire [15:0] acc_addr,
    input  wire [31:0] acc_wdata,
    output reg         acc_done,
    output reg         acc_error,
    output reg  [31:0] acc_rdata,

    output reg         enable,
    output reg  [5:0]  set_tap1,
    output reg  [5:0]  set_tap2,
    output reg  [5:0]  set_scale,
    output reg  [2:0]  set_offset,
    output reg  [39:0] set_table,

    output reg         mx_req,
    output reg         mx_write,
    output reg  [7:0]  mx_addr,
    output reg  [31:0] mx_wdata,
    output reg         commit,
    input  wire        mx_ack,
    input  wire [31:0] mx_rdata,
    input  wire        matrix_valid,
    input  wire        chk_busy,
    input  wire        mx_error,
    input  wire [3:0]  mx_error_code,
    input  wire        seq_idle,

    input  wire        iter_len_valid,
    input  wire [15:0] iter_len,
    input  wire        cw_cycles_valid,
    input  wire [15:0] cw_cycles,

    input  wire        cw_lost,
    input  wire        overrun,
    input  wire        truncated,
    input  wire        input_idle,

    input  wire        cw_done,
    input  wire        cw_fail,
    input  wire        cw_unconf,
    input  wire        pl_empty
);

    // MATRIX fields: column [6:0], shift [15:8], layer_end [16], matrix_end
    // [17]; the other bits are stored as 0 and read as 0
    localparam [31:0] MATRIX_FIELDS = 32'h0003_FF7F;
    localparam ADDR_ID = 16'h0000;
    localparam ADDR_CTRL = 16'h0001;
    localparam ADDR_STATUS = 16'h0002;
    localparam ADDR_DFE_TAPS = 16'h0004;
    localparam ADDR_LLR_SCALE = 16'h0005;
    localparam ADDR_MS_OFFSET = 16'h0006;
    localparam ADDR_SOFT_TABLE_LO = 16'h0007;
    localparam ADDR_SOFT_TABLE_HI = 16'h0008;
    localparam ADDR_CW_DONE = 16'h0010;
    localparam ADDR_CW_FAIL = 16'h0011;
    localparam ADDR_CW_UNCONF = 16'h0012;
    localparam ADDR_CW_LOST = 16'h0013;
    localparam ADDR_ITER_CYCLES_MAX = 16'h0014;
    localparam ADDR_CW_CYCLES_LAST = 16'h0015;

    localparam ID_VALUE = 32'h4C445043;
    localparam TABLE_RESET = {5'd16, 5'd15, 5'd14, 5'd13, 5'd11, 5'd8, 5'd5, 5'd2};

    reg         status_overrun;
    reg         status_truncated;
    reg  [31:0] count_done;
    reg  [31:0] count_fail;
    reg  [31:0] count_unconf;
    reg  [31:0] count_lost;
    reg  [15:0] iter_cycles_max;
    reg  [15:0] cw_cycles_last;

    wire        idle;
    wire        matrix_allowed;
    wire        is_matrix;
    wire        is_write;
    wire        matrix_refused;
    wire        commit_refused;
    wire        write_ctrl;
    wire        write_status;
    wire        write_iter_max;
    wire [31:0] status_word;
    reg  [31:0] read_word;
    reg         read_mapped;
    reg         write_allowed;

    assign idle = seq_idle && input_idle && pl_empty;
    assign matrix_allowed = !enable && idle && !chk_busy;

    assign is_matrix = (acc_addr[15:8] == 8'h01);
    assign is_write = acc_valid && acc_write;
    assign matrix_refused = is_matrix && acc_write && !matrix_allowed;
    assign commit_refused = (acc_addr == ADDR_CTRL) && acc_wdata[1] && !matrix_allowed;

    assign status_word = {14'd0, status_truncated, status_overrun, 6'd0, chk_busy, idle, mx_error_code, 2'd0, mx_error, matrix_valid};

    // read decode
    always @(*) begin
        read_mapped = 1'b1;
        case (acc_addr)
            ADDR_ID: read_word = ID_VALUE;
            ADDR_CTRL: read_word = {31'd0, enable};
            ADDR_STATUS: read_word = status_word;
            ADDR_DFE_TAPS: read_word = {18'd0, set_tap2, 2'd0, set_tap1};
            ADDR_LLR_SCALE: read_word = {26'd0, set_scale};
            ADDR_MS_OFFSET: read_word = {29'd0, set_offset};
            ADDR_SOFT_TABLE_LO: read_word = {2'd0, set_table[29:0]};
            ADDR_SOFT_TABLE_HI: read_word = {22'd0, set_table[39:30]};
            ADDR_CW_DONE: read_word = count_done;
            ADDR_CW_FAIL: read_word = count_fail;
            ADDR_CW_UNCONF: read_word = count_unconf;
            ADDR_CW_LOST: read_word = count_lost;
            ADDR_ITER_CYCLES_MAX: read_word = {16'd0, iter_cycles_max};
            ADDR_CW_CYCLES_LAST: read_word = {16'd0, cw_cycles_last};
            default: begin
                read_word = 32'd0;
                read_mapped = 1'b0;
            end
        endcase
    end

    // write decode
    always @(*) begin
        case (acc_addr)
            ADDR_CTRL: write_allowed = !commit_refused;
            ADDR_STATUS: write_allowed = 1'b1;
            ADDR_DFE_TAPS: write_allowed = 1'b1;
            ADDR_LLR_SCALE: write_allowed = 1'b1;
            ADDR_MS_OFFSET: write_allowed = 1'b1;
            ADDR_SOFT_TABLE_LO: write_allowed = 1'b1;
            ADDR_SOFT_TABLE_HI: write_allowed = 1'b1;
            ADDR_ITER_CYCLES_MAX: write_allowed = 1'b1;
            default: write_allowed = 1'b0;
        endcase
    end

    assign write_ctrl = is_write && (acc_addr == ADDR_CTRL) && !commit_refused;
    assign write_status = is_write && (acc_addr == ADDR_STATUS);
    assign write_iter_max = is_write && (acc_addr == ADDR_ITER_CYCLES_MAX);

    // access answer
    always @(posedge clk) begin
        if (!rst_n) begin
            acc_done <= 1'b0;
            acc_error <= 1'b0;
            acc_rdata <= 32'd0;
            mx_req <= 1'b0;
            mx_write <= 1'b0;
            mx_addr <= 8'd0;
            mx_wdata <= 32'd0;
        end else begin
            acc_done <= 1'b0;
            if (mx_req) begin
                if (mx_ack) begin
                    mx_req <= 1'b0;
                    acc_done <= 1'b1;
                    acc_error <= 1'b0;
                    acc_rdata <= mx_write ? 32'd0 : (mx_rdata & MATRIX_FIELDS);
                end
            end else if (acc_valid && is_matrix && !matrix_refused) begin
                mx_req <= 1'b1;
                mx_write <= acc_write;
                mx_addr <= acc_addr[7:0];
                mx_wdata <= acc_wdata & MATRIX_FIELDS;
            end else if (acc_valid) begin
                acc_done <= 1'b1;
                if (is_matrix) begin
                    acc_error <= 1'b1;
                    acc_rdata <= 32'd0;
                end else if (acc_write) begin
                    acc_error <= !write_allowed;
                    acc_rdata <= 32'd0;
                end else begin
                    acc_error <= !read_mapped;
                    acc_rdata <= read_word;
                end
            end
        end
    end

    // settings
    always @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
            commit <= 1'b0;
            set_tap1 <= 6'd0;
            set_tap2 <= 6'd0;
            set_scale <= 6'd15;
            set_offset <= 3'd1;
            set_table <= TABLE_RESET;
        end else begin
            commit <= write_ctrl && acc_wdata[1];
            if (write_ctrl)
                enable <= acc_wdata[0];
            if (is_write && acc_addr == ADDR_DFE_TAPS) begin
                set_tap1 <= acc_wdata[5:0];
                set_tap2 <= acc_wdata[13:8];
            end
            if (is_write && acc_addr == ADDR_LLR_SCALE)
                set_scale <= acc_wdata[5:0];
            if (is_write && acc_addr == ADDR_MS_OFFSET)
                set_offset <= acc_wdata[2:0];
            if (is_write && acc_addr == ADDR_SOFT_TABLE_LO)
                set_table[29:0] <= acc_wdata[29:0];
            if (is_write && acc_addr == ADDR_SOFT_TABLE_HI)
                set_table[39:30] <= acc_wdata[9:0];
        end
    end

    // sticky status, set wins over a clear in the same cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            status_overrun <= 1'b0;
            status_truncated <= 1'b0;
        end else begin
            if (overrun)
                status_overrun <= 1'b1;
            else if (write_status && acc_wdata[16])
                status_overrun <= 1'b0;
            if (truncated)
                status_truncated <= 1'b1;
            else if (write_status && acc_wdata[17])
                status_truncated <= 1'b0;
        end
    end

    // The loss pulse is formed late in the input unit's cycle, so it is
    // registered here and counted one cycle later.
    reg lost_q;

    always @(posedge clk) begin
        if (!rst_n)
            lost_q <= 1'b0;
        else
            lost_q <= cw_lost;
    end

    // counters
    always @(posedge clk) begin
        if (!rst_n) begin
            count_done <= 32'd0;
            count_fail <= 32'd0;
            count_unconf <= 32'd0;
            count_lost <= 32'd0;
        end else begin
            if (cw_done)
                count_done <= count_done + 32'd1;
            if (cw_done && cw_fail)
                count_fail <= count_fail + 32'd1;
            if (cw_done && cw_unconf && !cw_fail)
                count_unconf <= count_unconf + 32'd1;
            if (lost_q)
                count_lost <= count_lost + 32'd1;
        end
    end

    // cycle figures
    always @(posedge clk) begin
        if (!rst_n) begin
            iter_cycles_max <= 16'd0;
            cw_cycles_last <= 16'd0;
        end else begin
            if (write_iter_max)
                iter_cycles_max <= iter_len_valid ? iter_len : 16'd0;
            else if (iter_len_valid && iter_len > iter_cycles_max)
                iter_cycles_max <= iter_len;
            if (cw_cycles_valid)
                cw_cycles_last <= cw_cycles;
        end
    end

endmodule
