module ldpc_sample_store (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,
    input  wire         put_valid,
    input  wire [7:0]   put_addr,
    input  wire [127:0] put_data,
    input  wire         get_valid,
    input  wire [7:0]   get_addr,
    input  wire [2:0]   get_slot,
    input  wire         get_done,
    input  wire         activate,
    output reg  [447:0] ready,
    output reg  [447:0] active,
    output reg  [1:0]   boundary_dec
);

    wire [127:0] rdata;

    // a read wins: the mover fills the memory only while no second pass runs
    ldpc_ram_256x128 u_samples (
        .clk   (clk),
        .ce    (get_valid | put_valid),
        .we    (!get_valid),
        .addr  (get_valid ? get_addr : put_addr),
        .wdata (put_data),
        .rdata (rdata)
    );

    reg       land;
    reg [2:0] land_slot;
    reg       land_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            land <= 1'b0;
            land_done <= 1'b0;
        end else begin
            land <= get_valid;
            land_done <= get_valid && get_done;
        end
    end

    always @(posedge clk) begin
        land_slot <= get_slot;
    end

    // column assembly; an odd column starts with the high half of the word
    // that ends its even partner
    reg  [447:0] assembly;
    reg  [447:0] assembly_next;

    always @(*) begin
        assembly_next = assembly;
        case (land_slot)
            3'd0: assembly_next[127:0] = rdata;
            3'd1: assembly_next[255:128] = rdata;
            3'd2: assembly_next[383:256] = rdata;
            3'd3: assembly_next[447:384] = rdata[63:0];
            3'd4: assembly_next[63:0] = rdata[127:64];
            3'd5: assembly_next[191:64] = rdata;
            3'd6: assembly_next[319:192] = rdata;
            default: assembly_next[447:320] = rdata;
        endcase
    end

    wire assembly_clk;
    wire ready_clk;
    wire active_clk;

    ldpc_clock_gate u_assembly_gate (
        .clk         (clk),
        .enable      (land),
        .scan_enable (scan_enable),
        .gclk        (assembly_clk)
    );

    ldpc_clock_gate u_ready_gate (
        .clk         (clk),
        .enable      (land_done | !rst_n),
        .scan_enable (scan_enable),
        .gclk        (ready_clk)
    );

    ldpc_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (activate),
        .scan_enable (scan_enable),
        .gclk        (active_clk)
    );

    always @(posedge assembly_clk) begin
        assembly <= assembly_next;
    end

    // rows 63 and 62 leave with the ready column so the neighbour has them by I+5
    always @(posedge ready_clk) begin
        ready <= assembly_next;
        if (!rst_n)
            boundary_dec <= 2'b00;
        else
            boundary_dec <= {assembly_next[7*62+6], assembly_next[7*63+6]};
    end

    always @(posedge active_clk) begin
        active <= ready;
    end

endmodule
