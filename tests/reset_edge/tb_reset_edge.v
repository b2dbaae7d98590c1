`timescale 1ps/1ps

module tb_reset_edge;

    localparam CORE_PERIOD = 1000;
    localparam RING_PERIOD = 10000;
    localparam RING_PHASE = 1300;
    localparam RESET_CYCLES = 4;
    localparam OFFSETS = 5;

    reg          core_clk;
    reg          ring_clk;
    reg          core_rst_n;
    reg          ring_rst_n;

    reg          rx_valid;
    reg          rx_first;
    reg          rx_last;
    reg  [95:0]  rx_data;
    reg          pay_ready;
    reg          ring_in_valid;
    reg  [3:0]   ring_in_hop;
    reg          ring_in_resp;
    reg          ring_in_write;
    reg          ring_in_error;
    reg  [15:0]  ring_in_addr;
    reg  [31:0]  ring_in_data;
    reg          scan_enable;
    reg  [7:0]   scan_in;
    reg          scan_ring_in;
    reg  [31:0]  scan_part_in;

    wire         pay_valid;
    wire [127:0] pay_data;
    wire         pay_first;
    wire         pay_last;
    wire [1:0]   pay_status;
    wire         ring_out_valid;
    wire [3:0]   ring_out_hop;
    wire         ring_out_resp;
    wire         ring_out_write;
    wire         ring_out_error;
    wire [15:0]  ring_out_addr;
    wire [31:0]  ring_out_data;
    wire [7:0]   scan_out;
    wire         scan_ring_out;
    wire [31:0]  scan_part_out;

    ldpc_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .rx_valid       (rx_valid),
        .rx_first       (rx_first),
        .rx_last        (rx_last),
        .rx_data        (rx_data),
        .pay_valid      (pay_valid),
        .pay_ready      (pay_ready),
        .pay_data       (pay_data),
        .pay_first      (pay_first),
        .pay_last       (pay_last),
        .pay_status     (pay_status),
        .ring_in_valid  (ring_in_valid),
        .ring_in_hop    (ring_in_hop),
        .ring_in_resp   (ring_in_resp),
        .ring_in_write  (ring_in_write),
        .ring_in_error  (ring_in_error),
        .ring_in_addr   (ring_in_addr),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_hop   (ring_out_hop),
        .ring_out_resp  (ring_out_resp),
        .ring_out_write (ring_out_write),
        .ring_out_error (ring_out_error),
        .ring_out_addr  (ring_out_addr),
        .ring_out_data  (ring_out_data),
        .scan_enable    (scan_enable),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .scan_ring_in   (scan_ring_in),
        .scan_ring_out  (scan_ring_out),
        .scan_part_in   (scan_part_in),
        .scan_part_out  (scan_part_out)
    );

    // resets at the logic
    wire       core_logic_rst_n = dut.u_core_reset.rst_out_n;
    wire       ring_logic_rst_n = dut.u_ring_reset.rst_out_n;
    wire [4:0] core_reset_nets = {dut.u_partition_3.core_rst_n, dut.u_partition_2.core_rst_n,
                                  dut.u_partition_1.core_rst_n, dut.u_partition_0.core_rst_n,
                                  core_logic_rst_n};

    // clocks
    initial begin
        core_clk = 1'b0;
        forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end

    initial begin
        ring_clk = 1'b0;
        #(RING_PHASE);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // Flits for a node further on arrive in every ring cycle, so ring_out_valid
    // is high in every cycle in which the node is out of reset.
    initial begin
        rx_valid = 1'b0;
        rx_first = 1'b0;
        rx_last = 1'b0;
        rx_data = 96'd0;
        pay_ready = 1'b1;
        ring_in_valid = 1'b1;
        ring_in_hop = 4'd3;
        ring_in_resp = 1'b0;
        ring_in_write = 1'b0;
        ring_in_error = 1'b0;
        ring_in_addr = 16'h0042;
        ring_in_data = 32'h5A5A_0F0F;
        scan_enable = 1'b0;
        scan_in = 8'd0;
        scan_ring_in = 1'b0;
        scan_part_in = 32'd0;
    end

    // checking
    integer failures;
    integer checks;

    initial begin
        failures = 0;
        checks = 0;
    end

    task check;
        input              ok;
        input [8*64-1:0]   what;
        begin
            checks = checks + 1;
            if (!ok) begin
                failures = failures + 1;
                if (failures <= 40)
                    $display("FAIL %0s at %0d ps", what, $time);
            end
        end
    endtask

    // rising edges, counted and timed
    integer core_edges;
    integer ring_edges;
    time    core_rise;
    time    ring_rise;

    initial begin
        core_edges = 0;
        ring_edges = 0;
        core_rise = 0;
        ring_rise = 0;
    end

    always @(posedge core_clk) begin
        core_edges = core_edges + 1;
        core_rise = $time;
    end

    always @(posedge ring_clk) begin
        ring_edges = ring_edges + 1;
        ring_rise = $time;
    end

    // changes only at a rising edge of the own clock
    integer core_falls;
    integer core_rises;
    integer ring_falls;
    integer ring_rises;
    integer core_fall_edge;
    integer core_rise_edge;
    integer ring_fall_edge;
    integer ring_rise_edge;
    integer valid_fall_edge;
    integer valid_rise_edge;

    initial begin
        core_falls = 0;
        core_rises = 0;
        ring_falls = 0;
        ring_rises = 0;
    end

    always @(core_reset_nets) begin
        check($time == core_rise, "core reset at the logic changed between core_clk edges");
        check(core_reset_nets === 5'b00000 || core_reset_nets === 5'b11111, "partition core resets differ from the synchronizer output");
    end

    always @(core_logic_rst_n) begin
        if (core_logic_rst_n === 1'b0) begin
            core_falls = core_falls + 1;
            core_fall_edge = core_edges;
        end else if (core_logic_rst_n === 1'b1) begin
            core_rises = core_rises + 1;
            core_rise_edge = core_edges;
        end
    end

    always @(ring_logic_rst_n) begin
        check($time == ring_rise, "ring reset at the logic changed between ring_clk edges");
        if (ring_logic_rst_n === 1'b0) begin
            ring_falls = ring_falls + 1;
            ring_fall_edge = ring_edges;
        end else if (ring_logic_rst_n === 1'b1) begin
            ring_rises = ring_rises + 1;
            ring_rise_edge = ring_edges;
        end
    end

    always @(ring_out_valid) begin
        check($time == ring_rise, "ring_out_valid changed between ring_clk edges");
        if (ring_out_valid === 1'b0)
            valid_fall_edge = ring_edges;
        else if (ring_out_valid === 1'b1)
            valid_rise_edge = ring_edges;
    end

    // ring_out_valid after each ring edge is the reset at the logic before it
    reg ring_reset_before_edge;

    always @(posedge ring_clk) begin
        ring_reset_before_edge = ring_logic_rst_n;
        #1;
        if (ring_reset_before_edge !== 1'bx)
            check(ring_out_valid === ring_reset_before_edge, "ring_out_valid not low exactly at the edges in ring reset");
    end

    // one reset pulse on a pin
    // The pin falls fall_offset after a rising edge and rises rise_offset
    // after one, never less than the minimum length later. Edges are counted
    // from the fall and from the rise of the pin, the first rising edge after
    // either being edge 1.
    integer pin_edge;
    integer release_edge;
    integer episodes;
    time    pin_fall_time;

    initial episodes = 0;

    task core_pulse;
        input integer fall_offset;
        input integer rise_offset;
        integer falls_before;
        integer rises_before;
        integer ring_falls_before;
        begin
            @(posedge core_clk);
            #(fall_offset);
            falls_before = core_falls;
            rises_before = core_rises;
            ring_falls_before = ring_falls;
            pin_edge = core_edges;
            pin_fall_time = $time;
            core_rst_n = 1'b0;
            repeat (RESET_CYCLES) @(posedge core_clk);
            if (rise_offset < fall_offset)
                @(posedge core_clk);
            #(rise_offset);
            check($time - pin_fall_time >= RESET_CYCLES * CORE_PERIOD, "core reset pin held shorter than the minimum");
            release_edge = core_edges;
            core_rst_n = 1'b1;
            repeat (4) @(posedge core_clk);
            #(CORE_PERIOD / 4);

            check(core_falls == falls_before + 1 && core_rises == rises_before + 1, "core reset at the logic not one fall and one rise");
            check(core_fall_edge - pin_edge == 2, "core reset at the logic not fallen at the second edge");
            check(core_rise_edge - release_edge == 2, "core reset at the logic not risen at the second edge");
            check(ring_falls == ring_falls_before && ring_logic_rst_n === 1'b1, "ring reset at the logic moved in a core reset");
            $display("core_rst_n low %4d ps after an edge, high %4d ps after one: reset at the logic fell at edge %0d, rose at edge %0d after the pin rose",
                     fall_offset, rise_offset, core_fall_edge - pin_edge, core_rise_edge - release_edge);
            episodes = episodes + 1;
        end
    endtask

    task ring_pulse;
        input integer fall_offset;
        input integer rise_offset;
        integer falls_before;
        integer rises_before;
        integer core_falls_before;
        begin
            @(posedge ring_clk);
            #(fall_offset);
            falls_before = ring_falls;
            rises_before = ring_rises;
            core_falls_before = core_falls;
            check(ring_out_valid === 1'b1, "ring_out_valid low before the ring reset");
            pin_edge = ring_edges;
            pin_fall_time = $time;
            ring_rst_n = 1'b0;
            repeat (RESET_CYCLES) @(posedge ring_clk);
            if (rise_offset < fall_offset)
                @(posedge ring_clk);
            #(rise_offset);
            check($time - pin_fall_time >= RESET_CYCLES * RING_PERIOD, "ring reset pin held shorter than the minimum");
            release_edge = ring_edges;
            ring_rst_n = 1'b1;
            repeat (4) @(posedge ring_clk);
            #(RING_PERIOD / 4);

            check(ring_falls == falls_before + 1 && ring_rises == rises_before + 1, "ring reset at the logic not one fall and one rise");
            check(ring_fall_edge - pin_edge == 2, "ring reset at the logic not fallen at the second edge");
            check(ring_rise_edge - release_edge == 2, "ring reset at the logic not risen at the second edge");
            check(valid_fall_edge - pin_edge == 3, "ring_out_valid not fallen at the third edge");
            check(valid_rise_edge - release_edge == 3, "ring_out_valid not risen at the third edge");
            check(core_falls == core_falls_before && core_logic_rst_n === 1'b1, "core reset at the logic moved in a ring reset");
            $display("ring_rst_n low %4d ps after an edge, high %4d ps after one: reset at the logic fell at edge %0d, rose at edge %0d, ring_out_valid fell at edge %0d, rose at edge %0d",
                     fall_offset, rise_offset, ring_fall_edge - pin_edge, ring_rise_edge - release_edge,
                     valid_fall_edge - pin_edge, valid_rise_edge - release_edge);
            episodes = episodes + 1;
        end
    endtask

    // pin offsets after a rising edge, none at an edge of either polarity
    integer core_fall_offset [0:OFFSETS-1];
    integer core_rise_offset [0:OFFSETS-1];
    integer ring_fall_offset [0:OFFSETS-1];
    integer ring_rise_offset [0:OFFSETS-1];
    integer n;

    initial begin
        core_fall_offset[0] = 30;   core_rise_offset[0] = 740;
        core_fall_offset[1] = 260;  core_rise_offset[1] = 30;
        core_fall_offset[2] = 480;  core_rise_offset[2] = 970;
        core_fall_offset[3] = 740;  core_rise_offset[3] = 480;
        core_fall_offset[4] = 970;  core_rise_offset[4] = 260;
        ring_fall_offset[0] = 30;   ring_rise_offset[0] = 5100;
        ring_fall_offset[1] = 2600; ring_rise_offset[1] = 9970;
        ring_fall_offset[2] = 5100; ring_rise_offset[2] = 30;
        ring_fall_offset[3] = 8600; ring_rise_offset[3] = 2600;
        ring_fall_offset[4] = 9970; ring_rise_offset[4] = 8600;
    end

    // sequence
    initial begin
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_CYCLES * RING_PERIOD + RING_PERIOD / 2);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        check(core_logic_rst_n === 1'b1 && ring_logic_rst_n === 1'b1, "resets at the logic not released after start-up");

        for (n = 0; n < OFFSETS; n = n + 1)
            core_pulse(core_fall_offset[n], core_rise_offset[n]);
        for (n = 0; n < OFFSETS; n = n + 1)
            ring_pulse(ring_fall_offset[n], ring_rise_offset[n]);

        if (failures != 0) begin
            $display("RESET_EDGE FAIL %0d of %0d checks", failures, checks);
            $fatal(1);
        end
        $display("RESET_EDGE PASS %0d reset pulses, %0d checks", episodes, checks);
        $finish;
    end

endmodule
