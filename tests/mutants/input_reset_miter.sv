module input_reset_miter (input wire clk, input wire core_rst_n,
    input wire  scan_enable,
    input wire  rx_valid,
    input wire  rx_first,
    input wire  rx_last,
    input wire [95:0] rx_data,
    input wire  enable,
    input wire  matrix_valid,
    input wire [5:0] set_tap1,
    input wire [5:0] set_tap2,
    input wire [5:0] set_scale,
    input wire [2:0] set_offset,
    input wire [39:0] set_table,
    input wire  slot_loaded,
    input wire [6:0] slot_loaded_idx,
    input wire [1:0] slot_loaded_tag,
    input wire  slot_moved,
    input wire [6:0] slot_moved_idx,
    input wire [1:0] slot_moved_tag,
    input wire  cwq_pop);

    // cycle view of the core reset synchronizer: both stages are set while
    // core_rst_n is low, so rst_n falls with it and rises two edges after it
    reg s1 = 1'b0;
    reg s2 = 1'b0;
    always @(posedge clk) begin
        s1 <= core_rst_n;
        s2 <= core_rst_n & s1;
    end
`ifdef ONE_CYCLE_RESET
    wire rst_n = core_rst_n;
`else
    wire rst_n = core_rst_n & s2;
`endif

    wire [2:0] cwq_count_a;
    wire [1:0] cwq_head_a;
    wire [27:0] cw_base_slot_a;
    wire [27:0] cw_arrived_a;
    wire [3:0] cw_complete_a;
    wire [3:0] cw_cancelled_a;
    wire [3:0] cw_first_a;
    wire [7:0] cw_hist_a;
    wire [243:0] cw_settings_a;
    wire  bb_wr_req_a;
    wire [1:0] bb_wr_macro_a;
    wire [7:0] bb_wr_addr_a;
    wire [255:0] bb_wr_data_a;
    wire  cw_lost_a;
    wire  overrun_a;
    wire  truncated_a;
    wire  input_idle_a;
    wire [2:0] cwq_count_b;
    wire [1:0] cwq_head_b;
    wire [27:0] cw_base_slot_b;
    wire [27:0] cw_arrived_b;
    wire [3:0] cw_complete_b;
    wire [3:0] cw_cancelled_b;
    wire [3:0] cw_first_b;
    wire [7:0] cw_hist_b;
    wire [243:0] cw_settings_b;
    wire  bb_wr_req_b;
    wire [1:0] bb_wr_macro_b;
    wire [7:0] bb_wr_addr_b;
    wire [255:0] bb_wr_data_b;
    wire  cw_lost_b;
    wire  overrun_b;
    wire  truncated_b;
    wire  input_idle_b;
    ldpc_input u_a (
        .clk(clk),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .rx_valid(rx_valid),
        .rx_first(rx_first),
        .rx_last(rx_last),
        .rx_data(rx_data),
        .enable(enable),
        .matrix_valid(matrix_valid),
        .set_tap1(set_tap1),
        .set_tap2(set_tap2),
        .set_scale(set_scale),
        .set_offset(set_offset),
        .set_table(set_table),
        .slot_loaded(slot_loaded),
        .slot_loaded_idx(slot_loaded_idx),
        .slot_loaded_tag(slot_loaded_tag),
        .slot_moved(slot_moved),
        .slot_moved_idx(slot_moved_idx),
        .slot_moved_tag(slot_moved_tag),
        .cwq_pop(cwq_pop),
        .cwq_count(cwq_count_a),
        .cwq_head(cwq_head_a),
        .cw_base_slot(cw_base_slot_a),
        .cw_arrived(cw_arrived_a),
        .cw_complete(cw_complete_a),
        .cw_cancelled(cw_cancelled_a),
        .cw_first(cw_first_a),
        .cw_hist(cw_hist_a),
        .cw_settings(cw_settings_a),
        .bb_wr_req(bb_wr_req_a),
        .bb_wr_macro(bb_wr_macro_a),
        .bb_wr_addr(bb_wr_addr_a),
        .bb_wr_data(bb_wr_data_a),
        .cw_lost(cw_lost_a),
        .overrun(overrun_a),
        .truncated(truncated_a),
        .input_idle(input_idle_a)
    );
    ldpc_input_mut u_b (
        .clk(clk),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .rx_valid(rx_valid),
        .rx_first(rx_first),
        .rx_last(rx_last),
        .rx_data(rx_data),
        .enable(enable),
        .matrix_valid(matrix_valid),
        .set_tap1(set_tap1),
        .set_tap2(set_tap2),
        .set_scale(set_scale),
        .set_offset(set_offset),
        .set_table(set_table),
        .slot_loaded(slot_loaded),
        .slot_loaded_idx(slot_loaded_idx),
        .slot_loaded_tag(slot_loaded_tag),
        .slot_moved(slot_moved),
        .slot_moved_idx(slot_moved_idx),
        .slot_moved_tag(slot_moved_tag),
        .cwq_pop(cwq_pop),
        .cwq_count(cwq_count_b),
        .cwq_head(cwq_head_b),
        .cw_base_slot(cw_base_slot_b),
        .cw_arrived(cw_arrived_b),
        .cw_complete(cw_complete_b),
        .cw_cancelled(cw_cancelled_b),
        .cw_first(cw_first_b),
        .cw_hist(cw_hist_b),
        .cw_settings(cw_settings_b),
        .bb_wr_req(bb_wr_req_b),
        .bb_wr_macro(bb_wr_macro_b),
        .bb_wr_addr(bb_wr_addr_b),
        .bb_wr_data(bb_wr_data_b),
        .cw_lost(cw_lost_b),
        .overrun(overrun_b),
        .truncated(truncated_b),
        .input_idle(input_idle_b)
    );
    // the burst buffer takes its write pins only with bb_wr_req
    wire idle_pins_same = !bb_wr_req_a || (bb_wr_macro_a == bb_wr_macro_b && bb_wr_addr_a == bb_wr_addr_b && bb_wr_data_a == bb_wr_data_b);
    wire outputs_same = cwq_count_a == cwq_count_b && cwq_head_a == cwq_head_b && cw_base_slot_a == cw_base_slot_b && cw_arrived_a == cw_arrived_b && cw_complete_a == cw_complete_b && cw_cancelled_a == cw_cancelled_b && cw_first_a == cw_first_b && cw_hist_a == cw_hist_b && cw_settings_a == cw_settings_b && bb_wr_req_a == bb_wr_req_b && cw_lost_a == cw_lost_b && overrun_a == overrun_b && truncated_a == truncated_b && input_idle_a == input_idle_b;
    always @(*) begin
        if (!$initstate) assert (outputs_same && idle_pins_same);
    end
endmodule
