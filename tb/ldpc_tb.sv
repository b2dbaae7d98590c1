`timescale 1ns/1ps

module ldpc_tb;

  // register map
  localparam [15:0] ADDR_ID = 16'h000;
  localparam [15:0] ADDR_CTRL = 16'h001;
  localparam [15:0] ADDR_STATUS = 16'h002;
  localparam [15:0] ADDR_DFE_TAPS = 16'h004;
  localparam [15:0] ADDR_LLR_SCALE = 16'h005;
  localparam [15:0] ADDR_MS_OFFSET = 16'h006;
  localparam [15:0] ADDR_SOFT_TABLE_LO = 16'h007;
  localparam [15:0] ADDR_SOFT_TABLE_HI = 16'h008;
  localparam [15:0] ADDR_CW_DONE = 16'h010;
  localparam [15:0] ADDR_CW_FAIL = 16'h011;
  localparam [15:0] ADDR_CW_UNCONF = 16'h012;
  localparam [15:0] ADDR_CW_LOST = 16'h013;
  localparam [15:0] ADDR_ITER_CYCLES_MAX = 16'h014;
  localparam [15:0] ADDR_CW_CYCLES_LAST = 16'h015;
  localparam [15:0] ADDR_RING_DROPS = 16'h016;
  localparam [15:0] ADDR_MATRIX = 16'h100;

  localparam [31:0] ID_VALUE = 32'h4C445043;
  localparam [31:0] TABLE_LO_RESET = 32'd2 | (32'd5 << 5) | (32'd8 << 10) | (32'd11 << 15) | (32'd13 << 20) | (32'd14 << 25);
  localparam [31:0] TABLE_HI_RESET = 32'd15 | (32'd16 << 5);

  localparam integer LINES_PER_CW = 1080;
  localparam integer BEATS_PER_CW = 114;
  localparam integer MAX_CW = 48;
  localparam integer MAX_BURSTS = 48;
  localparam integer MAX_EXPECTED = 256;
  localparam integer RESPONSE_TIMEOUT = 60;
  localparam integer RING_GAP = 2;

  // valid density that stays below the specification's 78% over every codeword
  localparam integer ADMISSIBLE_DENSITY = 75;

  // sustained limits for the test matrix: an iteration and a codeword
  localparam integer ITERATION_LIMIT = 300;
  localparam integer CODEWORD_LIMIT = 1380;

  // clocks and resets
  real core_period_ns;
  real ring_period_ns;
  reg core_clk;
  reg ring_clk;
  reg core_rst_n;
  reg ring_rst_n;

  // ports
  reg rx_valid;
  reg rx_first;
  reg rx_last;
  reg [95:0] rx_data;
  wire pay_valid;
  reg pay_ready;
  wire [127:0] pay_data;
  wire pay_first;
  wire pay_last;
  wire [1:0] pay_status;
  reg ring_in_valid;
  reg [3:0] ring_in_hop;
  reg ring_in_resp;
  reg ring_in_write;
  reg ring_in_error;
  reg [15:0] ring_in_addr;
  reg [31:0] ring_in_data;
  wire ring_out_valid;
  wire [3:0] ring_out_hop;
  wire ring_out_resp;
  wire ring_out_write;
  wire ring_out_error;
  wire [15:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [7:0] scan_out;
  wire scan_ring_out;
  wire [31:0] scan_part_out;

  ldpc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rx_valid(rx_valid),
    .rx_first(rx_first),
    .rx_last(rx_last),
    .rx_data(rx_data),
    .pay_valid(pay_valid),
    .pay_ready(pay_ready),
    .pay_data(pay_data),
    .pay_first(pay_first),
    .pay_last(pay_last),
    .pay_status(pay_status),
    .ring_in_valid(ring_in_valid),
    .ring_in_hop(ring_in_hop),
    .ring_in_resp(ring_in_resp),
    .ring_in_write(ring_in_write),
    .ring_in_error(ring_in_error),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_hop(ring_out_hop),
    .ring_out_resp(ring_out_resp),
    .ring_out_write(ring_out_write),
    .ring_out_error(ring_out_error),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_enable(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .scan_ring_in(1'b0),
    .scan_ring_out(scan_ring_out),
    .scan_part_in(32'd0),
    .scan_part_out(scan_part_out)
  );

  // run state
  string test_name;
  string case_name;
  integer errors;
  integer error_prints;
  integer print_limit;
  integer seed_state;
  longint core_cycles;

  // case data
  reg [31:0] matrix_mem [0:255];
  reg [31:0] settings_mem [0:5*MAX_CW-1];
  reg [95:0] samples_mem [0:LINES_PER_CW*MAX_CW-1];
  reg [31:0] bursts_mem [0:MAX_BURSTS-1];
  reg [127:0] expect_mem [0:BEATS_PER_CW*MAX_CW-1];
  reg [3:0] status_mem [0:MAX_CW-1];
  reg [3:0] error_mem [0:0];
  integer cw_total;
  integer burst_total;
  integer burst_start [0:MAX_BURSTS-1];
  integer burst_size [0:MAX_BURSTS-1];
  integer matrix_entries;

  // what the bench knows of the design
  reg [31:0] known_matrix [0:255];
  reg known_matrix_valid [0:255];
  reg [31:0] current_settings [0:4];
  reg enabled;

  // payload expectation
  integer expected_cw [0:MAX_EXPECTED-1];
  integer expected_burst [0:MAX_EXPECTED-1];
  reg expected_burst_start [0:MAX_EXPECTED-1];
  integer expected_count;
  integer expected_ptr;
  integer sent_bursts;
  reg lossy;
  integer lost_expected;
  integer skipped_total;
  integer delivered;
  integer delivered_fail;
  integer delivered_unconf;
  integer beat;
  integer current_entry;
  longint last_beat_cycle [0:MAX_EXPECTED-1];
  longint input_end_cycle [0:MAX_EXPECTED-1];

  // payload ready patterns: 0 always, 1 random, 2 held low
  integer ready_mode;
  integer ready_density;

  // ring monitor
  integer flits_seen;
  reg [3:0] flit_hop_q [0:15];
  reg flit_resp_q [0:15];
  reg flit_write_q [0:15];
  reg flit_error_q [0:15];
  reg [15:0] flit_addr_q [0:15];
  reg [31:0] flit_data_q [0:15];
  longint flit_cycle_q [0:15];
  reg ring_lock;
  reg ring_request;
  reg request_write;
  reg [15:0] request_addr;
  reg [31:0] request_data;
  bit request_expect_error;
  bit request_may_drop;
  bit request_now;
  reg [31:0] reply_data;
  reg [31:0] request_mask;
  reg [31:0] request_value;
  string request_what;
  bit reply_got;
  reg burst_request;
  integer burst_index;
  integer burst_codewords;
  bit burst_expect;
  integer burst_density;
  longint last_request_cycle;
  integer ring_out_in_reset;
  realtime ring_edge_time;
  bit forwarding;

  // input driver state
  reg settings_busy;
  reg burst_running;
  integer cut_line;
  reg cut_with_last;
  reg rx_start_now;
  integer gate_lead;
  integer gate_delay;
  integer payload_started;
  integer core_generation;
  longint first_beat_cycle [0:MAX_EXPECTED-1];

  // core reset tracking for the checkers
  integer core_reset_edges;
  integer core_quiet;
  reg pay_hold_valid;
  reg [127:0] pay_hold_data;
  reg [4:0] pay_hold_flags;

  // random numbers (own generator, so runs repeat exactly)
  function automatic integer next_random();
    reg [31:0] x;
    x = seed_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    if (x == 0) x = 32'h1234567;
    seed_state = x;
    return x & 32'h7fffffff;
  endfunction

  function automatic integer percent();
    return next_random() % 100;
  endfunction

  task automatic fail(input string reason);
    errors = errors + 1;
    if (error_prints < print_limit) $display("BENCH FAIL: %s (at %0t ps)", reason, $time);
    error_prints = error_prints + 1;
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in test %s", errors, test_name);
    end
    $finish;
  endtask

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(ring_period_ns * 0.37);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  // resets at their minimum length unless told otherwise
  task automatic core_reset_pulse(input integer cycles);
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b0;
    clear_core_expectations();
    repeat (cycles) @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input integer cycles);
    @(posedge ring_clk);
    #(ring_period_ns * 0.3);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(ring_period_ns * 0.3);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    fork
      begin
        core_rst_n = 1'b0;
        clear_core_expectations();
        repeat (4) @(posedge core_clk);
        #(core_period_ns * 0.3);
        core_rst_n = 1'b1;
      end
      begin
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        #(ring_period_ns * 0.3);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // core reset loses every codeword, and counters and settings return to reset values
  task automatic clear_core_expectations();
    core_generation = core_generation + 1;
    payload_started = 0;
    expected_count = 0;
    expected_ptr = 0;
    current_entry = -1;
    beat = 0;
    delivered = 0;
    delivered_fail = 0;
    delivered_unconf = 0;
    lost_expected = 0;
    skipped_total = 0;
    current_settings[0] = 32'd0;
    current_settings[1] = 32'd15;
    current_settings[2] = 32'd1;
    current_settings[3] = TABLE_LO_RESET;
    current_settings[4] = TABLE_HI_RESET;
    enabled = 1'b0;
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_quiet <= 0;
    end else begin
      core_reset_edges <= 0;
      core_quiet <= core_quiet + 1;
    end
  end

  // payload ready
  always @(posedge core_clk) begin
    case (ready_mode)
      0: pay_ready <= 1'b1;
      1: pay_ready <= (percent() < ready_density);
      default: pay_ready <= 1'b0;
    endcase
  end

  // payload link protocol: once valid, held with stable data until taken
  always @(posedge core_clk) begin
    // judged from the fourth edge of a reset, once the synchronizer's two edges and the one behind it have passed
    if (!core_rst_n && core_reset_edges >= 3 && pay_valid) begin
      fail("pay_valid high during core reset");
    end
    if (core_rst_n && core_quiet > 2 && pay_hold_valid) begin
      if (!pay_valid) begin
        fail("pay_valid fell before the beat was taken");
      end else if (pay_data !== pay_hold_data || {pay_first, pay_last, pay_status, 1'b1} !== pay_hold_flags) begin
        fail("payload changed while pay_valid waited for pay_ready");
      end
    end
    pay_hold_valid <= core_rst_n && pay_valid && !pay_ready;
    pay_hold_data <= pay_data;
    pay_hold_flags <= {pay_first, pay_last, pay_status, 1'b1};
  end

  // payload checker
  function automatic bit beat_matches(input integer cw, input integer b);
    return pay_data === expect_mem[cw * BEATS_PER_CW + b]
        && pay_first === status_mem[cw][2]
        && pay_status === status_mem[cw][1:0]
        && pay_last === (b == BEATS_PER_CW - 1);
  endfunction

  // every accepted codeword that never leaves counts once in CW_LOST
  task automatic count_skipped(input integer from_entry, input integer to_entry);
    if (to_entry > from_entry) $display("not delivered: codewords %0d to %0d of the sent list", from_entry, to_entry - 1);
    if (to_entry > from_entry) begin
      lost_expected = lost_expected + to_entry - from_entry;
      skipped_total = skipped_total + to_entry - from_entry;
    end
  endtask

  always @(posedge core_clk) begin : payload_checker
    integer choice;
    integer j;
    integer cw;
    if (core_rst_n && core_quiet > 2 && pay_valid && pay_ready) begin
      if (beat == 0) begin
        choice = -1;
        if (expected_ptr < expected_count && beat_matches(expected_cw[expected_ptr], 0)) begin
          choice = expected_ptr;
        end else if (lossy) begin
          // after a loss the next payload can only open a later burst; its data tells which
          for (j = expected_ptr + 1; j < expected_count && choice < 0; j = j + 1) begin
            if (expected_burst_start[j] && pay_data === expect_mem[expected_cw[j] * BEATS_PER_CW]) choice = j;
          end
          if (choice > 0) count_skipped(expected_ptr, choice);
          if (choice > 0 && !beat_matches(expected_cw[choice], 0)) begin
            cw = expected_cw[choice];
            fail($sformatf("payload of codeword %0d (case %s) beat 0: first %0d/%0d, status %0d/%0d, last %0d",
                           cw, case_name, pay_first, status_mem[cw][2], pay_status, status_mem[cw][1:0], pay_last));
          end
        end
        if (choice < 0 && expected_ptr < expected_count) begin
          cw = expected_cw[expected_ptr];
          fail($sformatf("payload of codeword %0d (case %s) beat 0 differs: data %0s, first %0d/%0d, status %0d/%0d, last %0d",
                         cw, case_name, pay_data === expect_mem[cw * BEATS_PER_CW] ? "equal" : "differs",
                         pay_first, status_mem[cw][2], pay_status, status_mem[cw][1:0], pay_last));
          choice = expected_ptr;
        end
        if (choice < 0) begin
          fail("payload beat with no codeword expected");
        end else begin
          current_entry = choice;
          expected_ptr = choice + 1;
          first_beat_cycle[choice] = core_cycles;
          payload_started = payload_started + 1;
          beat = 1;
        end
      end else begin
        cw = expected_cw[current_entry];
        if (!beat_matches(cw, beat)) begin
          fail($sformatf("payload of codeword %0d (case %s) beat %0d differs: data %0s, first %0d/%0d, status %0d/%0d, last %0d",
                         cw, case_name, beat, pay_data === expect_mem[cw * BEATS_PER_CW + beat] ? "equal" : "differs",
                         pay_first, status_mem[cw][2], pay_status, status_mem[cw][1:0], pay_last));
        end
        if (beat == BEATS_PER_CW - 1) begin
          last_beat_cycle[current_entry] = core_cycles;
          if (lossy) $display("delivered: codeword %0d of the sent list (case codeword %0d, sent burst %0d)", current_entry, cw, expected_burst[current_entry]);
          delivered = delivered + 1;
          if (status_mem[cw][0]) delivered_fail = delivered_fail + 1;
          if (status_mem[cw][1] && !status_mem[cw][0]) delivered_unconf = delivered_unconf + 1;
          beat = 0;
        end else begin
          beat = beat + 1;
        end
      end
    end
  end

  // ring monitor
  always @(posedge ring_clk) begin
    // judged from the fourth edge of a reset, as pay_valid is
    if (!ring_rst_n) begin
      ring_out_in_reset <= ring_out_in_reset + 1;
      if (ring_out_in_reset >= 3 && ring_out_valid) fail("ring_out_valid high during ring reset");
    end else begin
      ring_out_in_reset <= 0;
    end
    if (ring_out_valid) begin
      flit_hop_q[flits_seen % 16] <= ring_out_hop;
      flit_resp_q[flits_seen % 16] <= ring_out_resp;
      flit_write_q[flits_seen % 16] <= ring_out_write;
      flit_error_q[flits_seen % 16] <= ring_out_error;
      flit_addr_q[flits_seen % 16] <= ring_out_addr;
      flit_data_q[flits_seen % 16] <= ring_out_data;
      flit_cycle_q[flits_seen % 16] <= core_cycles;
      flits_seen <= flits_seen + 1;
    end
  end

  // ring outputs change only at a ring_clk rising edge
  always @(posedge ring_clk) ring_edge_time = $realtime;

  always @(ring_out_valid, ring_out_hop, ring_out_resp, ring_out_write, ring_out_error, ring_out_addr, ring_out_data) begin
    if ($realtime > 0 && $realtime != ring_edge_time) begin
      fail($sformatf("ring_out_ changed %0.3f ns after a ring_clk edge (ring_out_valid %0d, ring_rst_n %0d)",
                     $realtime - ring_edge_time, ring_out_valid, ring_rst_n));
    end
  end

  function automatic [55:0] ring_outputs();
    return {ring_out_valid, ring_out_hop, ring_out_resp, ring_out_write, ring_out_error, ring_out_addr, ring_out_data};
  endfunction

  task automatic ring_acquire();
    while (ring_lock) @(posedge ring_clk);
    ring_lock = 1'b1;
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  task automatic ring_idle_fields();
    ring_in_valid = 1'b0;
    ring_in_hop = next_random();
    ring_in_resp = next_random();
    ring_in_write = next_random();
    ring_in_error = next_random();
    ring_in_addr = next_random();
    ring_in_data = next_random();
  endtask

  // one flit for one ring cycle, driven after a ring edge
  task automatic ring_drive(input [3:0] hop, input resp, input write, input error, input [15:0] addr, input [31:0] data,
                            input bit now);
    if (!now) begin
      @(posedge ring_clk);
      #(ring_period_ns * 0.1);
    end
    ring_in_valid = 1'b1;
    ring_in_hop = hop;
    ring_in_resp = resp;
    ring_in_write = write;
    ring_in_error = error;
    ring_in_addr = addr;
    ring_in_data = data;
    last_request_cycle = core_cycles;
    @(posedge ring_clk);
    #(ring_period_ns * 0.1);
    ring_idle_fields();
  endtask

  // wait for the next flit after index start; got = 0 on time-out
  task automatic ring_wait_flit(input integer start, input integer timeout, output bit got);
    integer waited;
    waited = 0;
    got = 1'b0;
    while (flits_seen <= start && waited < timeout) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    #0.01;
    if (flits_seen > start) got = 1'b1;
  endtask

  // one request, its response checked; no response is a failure unless allowed
  task automatic ring_access_raw(input write, input [15:0] addr, input [31:0] data, input bit expect_error,
                                 input bit may_drop, output [31:0] read_data, output bit got);
    ring_access_full(write, addr, data, expect_error, may_drop, 1'b0, 1'b0, read_data, got);
  endtask

  // requests go through one server process, so the access code exists once
  task automatic ring_access_full(input write, input [15:0] addr, input [31:0] data, input bit expect_error,
                                  input bit may_drop, input bit held, input bit now, output [31:0] read_data, output bit got);
    if (!held) ring_acquire();
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_expect_error = expect_error;
    request_may_drop = may_drop;
    request_now = now;
    ring_request = 1'b1;
    wait (!ring_request);
    request_mask = 32'd0;
    read_data = reply_data;
    got = reply_got;
    if (!held) ring_release();
  endtask

  initial begin : ring_server
    integer start;
    integer index;
    bit got;
    ring_request = 1'b0;
    request_mask = 32'd0;
    forever begin
      wait (ring_request);
      start = flits_seen;
      ring_drive(4'd0, 1'b0, request_write, 1'b0, request_addr, request_data, request_now);
      ring_wait_flit(start, RESPONSE_TIMEOUT, got);
      reply_data = 32'd0;
      reply_got = got;
      if (!got) begin
        if (!request_may_drop) fail($sformatf("no ring response to %0s of 0x%03h", request_write ? "write" : "read", request_addr));
      end else begin
        index = start % 16;
        reply_data = flit_data_q[index];
        if (!flit_resp_q[index] || flit_hop_q[index] != 4'd0 || flit_write_q[index] != request_write || flit_addr_q[index] != request_addr) begin
          fail($sformatf("ring response fields wrong for 0x%03h: resp %0d hop %0d write %0d addr 0x%03h",
                         request_addr, flit_resp_q[index], flit_hop_q[index], flit_write_q[index], flit_addr_q[index]));
        end
        if (flit_error_q[index] != request_expect_error) begin
          fail($sformatf("ring %0s of 0x%03h: error bit %0d, expected %0d", request_write ? "write" : "read", request_addr,
                         flit_error_q[index], request_expect_error));
        end
        if (request_write && flit_data_q[index] != request_data) fail($sformatf("ring write response to 0x%03h does not echo the data", request_addr));
        if (!request_write && request_expect_error && flit_data_q[index] != 32'd0) fail($sformatf("error response to 0x%03h carries data", request_addr));
        if ((reply_data & request_mask) != (request_value & request_mask)) begin
          fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", request_what, request_addr,
                         reply_data, request_value, request_mask));
        end
      end
      repeat (RING_GAP) @(posedge ring_clk);
      #0.01;
      if (flits_seen > start + (got ? 1 : 0)) fail($sformatf("extra flit after the response to 0x%03h", request_addr));
      ring_request = 1'b0;
    end
  end

  task automatic ring_write(input [15:0] addr, input [31:0] data);
    reg [31:0] unused;
    bit got;
    ring_access_raw(1'b1, addr, data, 1'b0, 1'b0, unused, got);
  endtask

  task automatic ring_write_refused(input [15:0] addr, input [31:0] data);
    reg [31:0] unused;
    bit got;
    ring_access_raw(1'b1, addr, data, 1'b1, 1'b0, unused, got);
  endtask

  task automatic ring_read(input [15:0] addr, output [31:0] data);
    bit got;
    ring_access_raw(1'b0, addr, 32'd0, 1'b0, 1'b0, data, got);
  endtask

  task automatic ring_expect(input [15:0] addr, input [31:0] mask, input [31:0] value, input string what);
    reg [31:0] data;
    bit got;
    request_mask = mask;
    request_value = value;
    request_what = what;
    ring_access_raw(1'b0, addr, 32'd0, 1'b0, 1'b0, data, got);
  endtask

  // case files
  task automatic load_case(input string name, input bit matrix_only);
    string folder;
    integer i;
    integer sum;
    integer first_seen;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (i = 0; i < 256; i = i + 1) matrix_mem[i] = 32'd0;
    $readmemh({folder, "matrix.hex"}, matrix_mem);
    $readmemh({folder, "error.hex"}, error_mem);
    matrix_entries = 256;
    for (i = 255; i >= 0; i = i - 1) begin
      if (matrix_mem[i][17]) matrix_entries = i + 1;
    end
    if (matrix_only) begin
      $display("case %s: matrix of %0d entries, commit code %0d", name, matrix_entries, error_mem[0]);
      return;
    end
    for (i = 0; i < MAX_CW; i = i + 1) status_mem[i] = 4'hf;
    for (i = 0; i < MAX_BURSTS; i = i + 1) bursts_mem[i] = 32'd0;
    $readmemh({folder, "settings.hex"}, settings_mem);
    $readmemh({folder, "samples.hex"}, samples_mem);
    $readmemh({folder, "bursts.hex"}, bursts_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "status.hex"}, status_mem);
    cw_total = 0;
    while (cw_total < MAX_CW && status_mem[cw_total] != 4'hf) cw_total = cw_total + 1;
    burst_total = 0;
    sum = 0;
    while (burst_total < MAX_BURSTS && bursts_mem[burst_total] != 32'd0) begin
      burst_start[burst_total] = sum;
      burst_size[burst_total] = bursts_mem[burst_total];
      sum = sum + bursts_mem[burst_total];
      burst_total = burst_total + 1;
    end
    if (cw_total == 0 || cw_total >= MAX_CW) fail($sformatf("case %s: %0d codewords, outside 1..%0d", name, cw_total, MAX_CW - 1));
    if (sum != cw_total) fail($sformatf("case %s: bursts hold %0d codewords, status has %0d", name, sum, cw_total));
    for (i = 0; i < burst_total; i = i + 1) begin
      first_seen = status_mem[burst_start[i]][2];
      if (!first_seen) fail($sformatf("case %s: codeword %0d opens a burst but is not marked first", name, burst_start[i]));
    end
    $display("case %s: %0d codewords in %0d bursts, %0d matrix entries", name, cw_total, burst_total, matrix_entries);
  endtask

  // matrix load: only entries that differ from what the design is known to hold
  task automatic write_matrix();
    integer i;
    integer written;
    written = 0;
    for (i = 0; i < matrix_entries; i = i + 1) begin
      if (!known_matrix_valid[i] || known_matrix[i] != matrix_mem[i]) begin
        ring_write(ADDR_MATRIX + i, matrix_mem[i]);
        known_matrix[i] = matrix_mem[i];
        known_matrix_valid[i] = 1'b1;
        written = written + 1;
      end
    end
    $display("matrix of case %s: %0d entries written", case_name, written);
  endtask

  task automatic check_matrix_readback(input integer count);
    integer k;
    integer i;
    reg [31:0] data;
    for (k = 0; k < count; k = k + 1) begin
      if (k == 0) i = 0;
      else if (k == 1) i = matrix_entries - 1;
      else i = next_random() % matrix_entries;
      ring_read(ADDR_MATRIX + i, data);
      if ((data & 32'h0003ff7f) != (matrix_mem[i] & 32'h0003ff7f)) begin
        fail($sformatf("MATRIX[%0d] reads 0x%08h, written 0x%08h", i, data, matrix_mem[i]));
      end
    end
  endtask

  // commit and wait for the check; returns the status word
  task automatic commit_matrix(output [31:0] status);
    integer polls;
    bit seen_checking;
    ring_write(ADDR_CTRL, 32'h2);
    polls = 0;
    seen_checking = 1'b0;
    status = 32'h200;
    while (status[9] && polls < 100) begin
      ring_read(ADDR_STATUS, status);
      polls = polls + 1;
    end
    if (status[9]) fail("STATUS.checking still set long after commit");
  endtask

  task automatic commit_expect(input [3:0] code, input string what);
    reg [31:0] status;
    commit_matrix(status);
    if (code == 4'd0 && (!status[0] || status[1])) begin
      fail($sformatf("%s: matrix refused, STATUS 0x%08h", what, status));
    end
    if (code != 4'd0 && (status[0] || !status[1] || status[7:4] != code)) begin
      fail($sformatf("%s: STATUS 0x%08h, expected matrix_error with code %0d", what, status, code));
    end
  endtask

  task automatic commit_expect_valid();
    commit_expect(error_mem[0], {"matrix of case ", case_name});
  endtask

  // one entry of the loaded matrix changed, refused with its code, then put back
  task automatic matrix_fault(input integer index, input [31:0] value, input [3:0] code, input string what);
    ring_write(ADDR_MATRIX + index, value);
    ring_expect(ADDR_STATUS, 32'h1, 32'h0, {what, ": matrix_valid after a MATRIX write"});
    commit_expect(code, what);
    ring_write(ADDR_MATRIX + index, matrix_mem[index]);
  endtask

  // every limit of the matrix check, each broken alone in a copy of a 256-entry matrix
  task automatic check_matrix_limits();
    integer first_end;
    integer second_end;
    integer i;
    reg [31:0] status;
    reg [31:0] entry;
    first_end = -1;
    second_end = -1;
    for (i = matrix_entries - 1; i >= 0; i = i - 1) begin
      if (matrix_mem[i][16] && i < matrix_entries - 1) begin
        second_end = first_end;
        first_end = i;
      end
    end
    if (matrix_entries != 256 || first_end < 12 || second_end < 0) begin
      fail($sformatf("case %s does not suit the matrix limit checks", case_name));
      return;
    end
    set_enable(1'b0);
    matrix_fault(0, {matrix_mem[0][31:7], 7'd100}, 4'd4, "column above 68");
    matrix_fault(1, {matrix_mem[1][31:7], matrix_mem[0][6:0]}, 4'd3, "column twice in a layer");
    matrix_fault(5, matrix_mem[5] | 32'h10000, 4'd2, "layer of 6 entries");
    // one layer always misses columns too, so either code is the first violation
    ring_write(ADDR_MATRIX + 11, matrix_mem[11] | 32'h30000);
    commit_matrix(status);
    if (status[0] || !status[1] || (status[7:4] != 4'd6 && status[7:4] != 4'd7)) begin
      fail($sformatf("one layer: STATUS 0x%08h, expected matrix_error with code 6 or 7", status));
    end
    ring_write(ADDR_MATRIX + 11, matrix_mem[11]);
    matrix_fault(second_end, matrix_mem[second_end] | 32'h30000, 4'd7, "two layers, columns missing");
    matrix_fault(255, (matrix_mem[255] & ~32'h20000) | 32'h10000, 4'd5, "no matrix end");
    commit_expect(4'd0, "matrix restored after the limit checks");

    // layers of 12 entries that walk over all columns: 16 are accepted, 17 are not
    for (i = 0; i < 17 * 12; i = i + 1) begin
      entry = (12 * (i / 12) + i % 12) % 69;
      entry[15:8] = next_random();
      entry[16] = (i % 12 == 11);
      entry[17] = (i == 16 * 12 - 1);
      ring_write(ADDR_MATRIX + i, entry);
      known_matrix[i] = entry;
    end
    commit_expect(4'd0, "16 layers of 12 entries");
    ring_write(ADDR_MATRIX + 16 * 12 - 1, known_matrix[16 * 12 - 1] & ~32'h20000);
    known_matrix[16 * 12 - 1] = known_matrix[16 * 12 - 1] & ~32'h20000;
    ring_write(ADDR_MATRIX + 17 * 12 - 1, known_matrix[17 * 12 - 1] | 32'h20000);
    known_matrix[17 * 12 - 1] = known_matrix[17 * 12 - 1] | 32'h20000;
    commit_expect(4'd6, "17 layers of 12 entries");
  endtask

  task automatic write_settings(input integer cw);
    integer r;
    for (r = 0; r < 5; r = r + 1) begin
      if (settings_mem[5 * cw + r] != current_settings[r]) begin
        ring_write(ADDR_DFE_TAPS + r, settings_mem[5 * cw + r]);
        current_settings[r] = settings_mem[5 * cw + r];
      end
    end
  endtask

  task automatic set_enable(input bit value);
    ring_write(ADDR_CTRL, {31'd0, value});
    enabled = value;
  endtask

  task automatic check_reset_settings(input string what);
    ring_expect(ADDR_CTRL, 32'h3, 32'h0, what);
    ring_expect(ADDR_DFE_TAPS, 32'h3f3f, 32'h0, what);
    ring_expect(ADDR_LLR_SCALE, 32'h3f, 32'd15, what);
    ring_expect(ADDR_MS_OFFSET, 32'h7, 32'd1, what);
    ring_expect(ADDR_SOFT_TABLE_LO, 32'h3fffffff, TABLE_LO_RESET, what);
    ring_expect(ADDR_SOFT_TABLE_HI, 32'h3ff, TABLE_HI_RESET, what);
  endtask

  task automatic check_reset_counters(input string what);
    ring_expect(ADDR_CW_DONE, 32'hffffffff, 32'd0, what);
    ring_expect(ADDR_CW_FAIL, 32'hffffffff, 32'd0, what);
    ring_expect(ADDR_CW_UNCONF, 32'hffffffff, 32'd0, what);
    ring_expect(ADDR_CW_LOST, 32'hffffffff, 32'd0, what);
    ring_expect(ADDR_ITER_CYCLES_MAX, 32'hffffffff, 32'd0, what);
    ring_expect(ADDR_CW_CYCLES_LAST, 32'hffffffff, 32'd0, what);
  endtask

  // input: one burst of the loaded case, or its first part (cut_line >= 0 ends it early)
  task automatic settings_writer(input integer cw);
    write_settings(cw);
    settings_busy = 1'b0;
  endtask

  task automatic rx_idle_cycle();
    rx_valid = 1'b0;
    rx_first = next_random();
    rx_last = next_random();
    rx_data = {next_random(), next_random(), next_random()};
  endtask

  task automatic send_burst(input integer b, input integer codewords, input bit expect_delivery, input integer density);
    start_burst(b, codewords, expect_delivery, density);
    wait (!burst_request);
    while (burst_running) @(posedge core_clk);
  endtask

  task automatic start_burst(input integer b, input integer codewords, input bit expect_delivery, input integer density);
    while (burst_request || burst_running) @(posedge core_clk);
    burst_index = b;
    burst_codewords = codewords;
    burst_expect = expect_delivery;
    burst_density = density;
    burst_running = 1'b1;
    burst_request = 1'b1;
  endtask

  initial begin : burst_server
    integer b;
    integer codewords;
    bit expect_delivery;
    integer density;
    integer k;
    integer cw;
    integer line;
    integer entry;
    integer lines_sent;
    integer generation;
    bit stop;
    bit now;
    burst_request = 1'b0;
    forever begin
      wait (burst_request);
      b = burst_index;
      codewords = burst_codewords;
      expect_delivery = burst_expect;
      density = burst_density;
      generation = core_generation;
      now = rx_start_now;
      rx_start_now = 1'b0;
      while (settings_busy) @(posedge core_clk);
      if (!now) write_settings(burst_start[b]);
      stop = 1'b0;
      lines_sent = 0;
      for (k = 0; k < codewords && !stop; k = k + 1) begin
        cw = burst_start[b] + k;
        entry = -1;
        if (expect_delivery && generation == core_generation && expected_count < MAX_EXPECTED) entry = expected_count;

        // the sustained run starts codeword e a fixed time after codeword e - gate_lead began to leave
        while (settings_busy || (gate_lead > 0 && entry >= gate_lead && (payload_started < entry - gate_lead + 1
             || core_cycles < first_beat_cycle[entry - gate_lead] + gate_delay))) begin
          @(posedge core_clk);
          #(core_period_ns * 0.2);
          rx_idle_cycle();
        end
        if (entry >= 0) begin
          expected_cw[entry] = cw;
          expected_burst[entry] = sent_bursts;
          expected_burst_start[entry] = (k == 0);
          last_beat_cycle[entry] = -1;
          first_beat_cycle[entry] = -1;
          expected_count = expected_count + 1;
        end
        line = 0;
        while (line < LINES_PER_CW && !stop) begin
          if (!now) begin
            @(posedge core_clk);
            #(core_period_ns * 0.2);
          end
          if (now || percent() < density) begin
            now = 1'b0;
            rx_valid = 1'b1;
            rx_first = (k == 0 && line == 0);
            rx_last = (k == codewords - 1 && line == LINES_PER_CW - 1) || (lines_sent == cut_line && cut_with_last);
            rx_data = samples_mem[cw * LINES_PER_CW + line];
            if (lines_sent == cut_line) stop = 1'b1;
            if (line == 15 && k + 1 < codewords && generation == core_generation) begin
              settings_busy = 1'b1;
              fork
                settings_writer(burst_start[b] + k + 1);
              join_none
            end
            line = line + 1;
            lines_sent = lines_sent + 1;
          end else begin
            rx_idle_cycle();
          end
        end
        if (entry >= 0) input_end_cycle[entry] = core_cycles;
      end
      @(posedge core_clk);
      #(core_period_ns * 0.2);
      rx_idle_cycle();
      sent_bursts = sent_bursts + 1;
      burst_running = 1'b0;
      burst_request = 1'b0;
    end
  end

  // valid cycles with no burst open: must be ignored
  task automatic send_stray(input integer cycles);
    integer i;
    for (i = 0; i < cycles; i = i + 1) begin
      @(posedge core_clk);
      #(core_period_ns * 0.2);
      rx_valid = 1'b1;
      rx_first = 1'b0;
      rx_last = (i == cycles - 1);
      rx_data = {next_random(), next_random(), next_random()};
    end
    @(posedge core_clk);
    #(core_period_ns * 0.2);
    rx_idle_cycle();
  endtask

  // wait until every expected payload has left (or, when lossy, the design is idle)
  task automatic wait_delivered(input integer timeout_cycles, input string what);
    longint start;
    start = core_cycles;
    while (expected_ptr < expected_count && core_cycles - start < timeout_cycles) @(posedge core_clk);
    while (beat != 0 && core_cycles - start < timeout_cycles) @(posedge core_clk);
    if (expected_ptr < expected_count || beat != 0) begin
      fail($sformatf("%s: %0d of %0d codewords delivered after %0d cycles", what, expected_ptr, expected_count, timeout_cycles));
    end
  endtask

  task automatic wait_idle(input integer polls, input string what);
    reg [31:0] status;
    integer i;
    while (burst_running) @(posedge core_clk);
    status = 32'd0;
    i = 0;
    while (!status[8] && i < polls) begin
      ring_read(ADDR_STATUS, status);
      i = i + 1;
    end
    if (!status[8]) fail($sformatf("%s: STATUS.idle not set (0x%08h)", what, status));
    while (beat != 0 && i < polls) begin
      repeat (100) @(posedge core_clk);
      i = i + 1;
    end
  endtask

  task automatic check_counters(input string what);
    ring_expect(ADDR_CW_DONE, 32'hffffffff, delivered, {what, ": CW_DONE"});
    ring_expect(ADDR_CW_FAIL, 32'hffffffff, delivered_fail, {what, ": CW_FAIL"});
    ring_expect(ADDR_CW_UNCONF, 32'hffffffff, delivered_unconf, {what, ": CW_UNCONF"});
    ring_expect(ADDR_CW_LOST, 32'hffffffff, lost_expected, {what, ": CW_LOST"});
  endtask

  // bring-up shared by every run
  task automatic start_up(input bit random_start);
    reg [31:0] status;
    if (random_start) $display("random start state; both resets at minimum length");
    both_reset_pulse();
    repeat (3) @(posedge ring_clk);
    ring_expect(ADDR_ID, 32'hffffffff, ID_VALUE, "ID after reset");
    ring_read(ADDR_STATUS, status);
    if (status[0] || status[1] || status[9] || status[16] || status[17]) fail($sformatf("STATUS after reset 0x%08h", status));
    if (!status[8]) fail($sformatf("STATUS.idle clear after reset (0x%08h)", status));
  endtask

  task automatic prepare_case(input string name);
    load_case(name, 1'b0);
    if (enabled) set_enable(1'b0);
    write_matrix();
    commit_expect_valid();
    check_matrix_readback(3);
    write_settings(0);
    set_enable(1'b1);
  endtask

  // forwarding through the node: requests for others lose one hop, responses pass unchanged
  task automatic check_forwarding();
    integer start;
    bit got;
    integer index;
    reg [31:0] data;
    ring_acquire();
    start = flits_seen;
    data = next_random();
    ring_drive(4'd3, 1'b0, 1'b1, 1'b0, 16'h0123, data, 1'b0);
    ring_wait_flit(start, 8, got);
    index = start % 16;
    if (!got) fail("forwarded request did not leave the node");
    else if (flit_hop_q[index] != 4'd2 || flit_resp_q[index] || !flit_write_q[index] || flit_error_q[index]
             || flit_addr_q[index] != 16'h0123 || flit_data_q[index] != data) fail("forwarded request changed");
    start = flits_seen;
    data = next_random();
    ring_drive(4'd0, 1'b1, 1'b0, 1'b1, 16'h0002, data, 1'b0);
    ring_wait_flit(start, 8, got);
    index = start % 16;
    if (!got) fail("passing response did not leave the node");
    else if (flit_hop_q[index] != 4'd0 || !flit_resp_q[index] || flit_write_q[index] || !flit_error_q[index]
             || flit_addr_q[index] != 16'h0002 || flit_data_q[index] != data) fail("passing response changed");
    repeat (4) @(posedge ring_clk);
    ring_release();
  endtask

  // a second request while the first is held is dropped and counted
  task automatic check_drop();
    reg [31:0] drops_before;
    reg [31:0] drops_after;
    integer start;
    bit got;
    ring_read(ADDR_RING_DROPS, drops_before);
    ring_acquire();
    start = flits_seen;
    ring_drive(4'd0, 1'b0, 1'b0, 1'b0, ADDR_ID, 32'd0, 1'b0);
    ring_drive(4'd0, 1'b0, 1'b0, 1'b0, ADDR_LLR_SCALE, 32'd0, 1'b0);
    ring_wait_flit(start, RESPONSE_TIMEOUT, got);
    repeat (RESPONSE_TIMEOUT) @(posedge ring_clk);
    #0.01;
    if (!got) fail("no response to the first of two back-to-back requests");
    else if (flit_addr_q[start % 16] != ADDR_ID || flit_data_q[start % 16] != ID_VALUE) fail("wrong response to the held request");
    if (flits_seen != start + 1) fail($sformatf("%0d responses to two back-to-back requests, expected 1", flits_seen - start));
    ring_release();
    ring_read(ADDR_RING_DROPS, drops_after);
    if (drops_after != drops_before + 1) fail($sformatf("RING_DROPS went from %0d to %0d, expected one more", drops_before, drops_after));
  endtask

  // register access rules
  task automatic check_register_rules();
    reg [31:0] data;
    reg [31:0] entry;
    bit got;
    ring_write_refused(ADDR_ID, 32'h0);
    ring_expect(ADDR_ID, 32'hffffffff, ID_VALUE, "ID after a refused write");
    ring_write_refused(ADDR_CW_DONE, 32'h5);
    ring_write_refused(ADDR_CW_CYCLES_LAST, 32'h5);
    ring_write_refused(ADDR_RING_DROPS, 32'h5);
    ring_access_raw(1'b0, 16'h003, 32'd0, 1'b1, 1'b0, data, got);
    ring_access_raw(1'b0, 16'h0ff, 32'd0, 1'b1, 1'b0, data, got);
    ring_write_refused(16'h200, 32'h1);
    // matrix writes and commit are refused while enabled
    ring_read(ADDR_MATRIX + 5, entry);
    ring_write_refused(ADDR_MATRIX + 5, ~entry);
    ring_expect(ADDR_MATRIX + 5, 32'h0003ff7f, entry, "MATRIX[5] after a refused write");
    ring_write_refused(ADDR_CTRL, 32'h3);
    ring_expect(ADDR_STATUS, 32'h3, 32'h1, "STATUS after a refused commit");
    ring_expect(ADDR_CTRL, 32'h3, 32'h1, "CTRL after a refused commit");
    // MATRIX keeps its fields only; the next case writes the entry again and commits
    set_enable(1'b0);
    ring_write(ADDR_MATRIX + 5, 32'hffff_ffff);
    known_matrix_valid[5] = 1'b0;
    ring_expect(ADDR_MATRIX + 5, 32'hffffffff, 32'h0003ff7f, "MATRIX[5] all ones");
    // settings read back through their field masks
    ring_write(ADDR_DFE_TAPS, 32'hffff_ffff);
    ring_expect(ADDR_DFE_TAPS, 32'hffffffff, 32'h3f3f, "DFE_TAPS all ones");
    ring_write(ADDR_SOFT_TABLE_LO, 32'heaaa_aaaa);
    ring_expect(ADDR_SOFT_TABLE_LO, 32'hffffffff, 32'h2aaa_aaaa, "SOFT_TABLE_LO pattern");
    ring_write(ADDR_SOFT_TABLE_HI, 32'hffff_fd55);
    ring_expect(ADDR_SOFT_TABLE_HI, 32'hffffffff, 32'h155, "SOFT_TABLE_HI pattern");
    ring_write(ADDR_LLR_SCALE, 32'hffff_ffea);
    ring_expect(ADDR_LLR_SCALE, 32'hffffffff, 32'h2a, "LLR_SCALE pattern");
    ring_write(ADDR_MS_OFFSET, 32'hffff_fffe);
    ring_expect(ADDR_MS_OFFSET, 32'hffffffff, 32'h6, "MS_OFFSET pattern");
    current_settings[0] = 32'h3f3f;
    current_settings[1] = 32'h2a;
    current_settings[2] = 32'h6;
    current_settings[3] = 32'h2aaa_aaaa;
    current_settings[4] = 32'h155;
  endtask

  // sustained workload: input kept ahead of the decoder, pay_ready always high
  task automatic run_workload();
    integer b;
    integer i;
    integer intervals;
    integer density;
    longint interval;
    longint worst;
    longint best;
    longint sum;
    reg [31:0] iteration_max;
    reg [31:0] cw_cycles_last;
    longint run_start;
    longint span;
    start_up(1'b0);
    ready_mode = 0;
    prepare_case("workload");
    run_start = core_cycles;
    density = 100;
    if ($value$plusargs("density=%d", density)) ;
    gate_lead = 3;
    gate_delay = 900;
    if ($value$plusargs("lead=%d", gate_lead)) ;
    if ($value$plusargs("delay=%d", gate_delay)) ;
    for (b = 0; b < burst_total; b = b + 1) send_burst(b, burst_size[b], 1'b1, density);
    gate_lead = 0;
    wait_delivered(4000 + 1600 * cw_total, "workload");
    wait_idle(20, "workload");
    check_counters("workload");
    ring_expect(ADDR_STATUS, 32'h30003, 32'h1, "STATUS after the workload");
    ring_read(ADDR_ITER_CYCLES_MAX, iteration_max);
    ring_read(ADDR_CW_CYCLES_LAST, cw_cycles_last);

    // steady state: codeword i counts when its input was complete before codeword i-1 began to leave
    intervals = 0;
    worst = 0;
    best = 64'h7fffffff;
    sum = 0;
    for (i = 1; i < expected_count && last_beat_cycle[i] >= 0 && last_beat_cycle[i - 1] >= 0; i = i + 1) begin
      interval = last_beat_cycle[i] - last_beat_cycle[i - 1];
      $display("codeword %0d: %0d cycles after the previous pay_last; input complete %0d cycles before the previous codeword's first beat",
               i, interval, first_beat_cycle[i - 1] - input_end_cycle[i]);
      if (i >= 2 && expected_burst[i] == expected_burst[i - 1] && first_beat_cycle[i - 1] - input_end_cycle[i] >= 50) begin
        intervals = intervals + 1;
        sum = sum + interval;
        if (interval > worst) worst = interval;
        if (interval < best) best = interval;
      end
    end
    $display("ITER_CYCLES_MAX %0d, CW_CYCLES_LAST %0d", iteration_max, cw_cycles_last);
    if (intervals < 2) begin
      fail($sformatf("only %0d codewords were decoded with their input ahead; throughput not measured", intervals));
    end else begin
      $display("steady state over %0d codewords, measured between pay_last beats: min %0d, mean %0d, max %0d cycles",
               intervals, best, sum / intervals, worst);
      $display("FIGURE cycles_per_codeword %0d", sum / intervals);
      if (worst > CODEWORD_LIMIT) fail($sformatf("a codeword took %0d cycles in steady state, over %0d", worst, CODEWORD_LIMIT));
    end
    // an iteration issues at least one read per entry and lies between its codeword's first sample and last beat
    span = last_beat_cycle[0] - run_start;
    for (i = 1; i < expected_count; i = i + 1) begin
      if (last_beat_cycle[i] - input_end_cycle[i - 1] > span) span = last_beat_cycle[i] - input_end_cycle[i - 1];
    end
    if (iteration_max < matrix_entries || iteration_max > span) begin
      fail($sformatf("ITER_CYCLES_MAX %0d outside %0d..%0d", iteration_max, matrix_entries, span));
    end
    i = expected_count - 1;
    if (cw_cycles_last < 2 * matrix_entries || cw_cycles_last > last_beat_cycle[i] - input_end_cycle[i - 1]) begin
      fail($sformatf("CW_CYCLES_LAST %0d outside %0d..%0d", cw_cycles_last, 2 * matrix_entries, last_beat_cycle[i] - input_end_cycle[i - 1]));
    end
    $display("FIGURE cycles_per_iteration %0d", iteration_max);
    if (iteration_max > ITERATION_LIMIT) fail($sformatf("ITER_CYCLES_MAX %0d over %0d", iteration_max, ITERATION_LIMIT));
    ring_write(ADDR_ITER_CYCLES_MAX, 32'h0);
    ring_expect(ADDR_ITER_CYCLES_MAX, 32'hffffffff, 32'h0, "ITER_CYCLES_MAX after a write");
    ring_expect(ADDR_RING_DROPS, 32'hffffffff, 32'h0, "RING_DROPS after the workload");
  endtask

  // one case decoded end to end with random valid and ready
  task automatic run_case(input string name, input integer density, input string what);
    integer b;
    prepare_case(name);
    ready_mode = 1;
    ready_density = 70;
    for (b = 0; b < burst_total; b = b + 1) begin
      send_burst(b, burst_size[b], 1'b1, density);
      if (b == 0) send_stray(40);
    end
    wait_delivered(6000 + 3000 * cw_total, what);
    wait_idle(20, what);
    check_counters(what);
  endtask

  task automatic run_review_a();
    start_up(1'b0);
    check_forwarding();
    check_drop();
    run_case("strong", ADMISSIBLE_DENSITY, "R1 strong");
    check_register_rules();
    run_case("boundary", ADMISSIBLE_DENSITY, "R5 boundary");
    run_case("failing", ADMISSIBLE_DENSITY, "failing and unconfirmed words");
    run_case("codes", ADMISSIBLE_DENSITY, "in-flight code of every lane");
    ring_expect(ADDR_STATUS, 32'h30003, 32'h1, "STATUS after R1 and R5");
  endtask

  task automatic run_review_b();
    start_up(1'b0);

    // R10: a layer of 65 entries is refused with code 1, and input is then ignored
    load_case("degree64", 1'b0);
    load_case("degree65", 1'b1);
    write_matrix();
    commit_expect_valid();
    write_settings(0);
    set_enable(1'b1);
    send_burst(0, burst_size[0], 1'b0, 90);
    repeat (3000) @(posedge core_clk);
    wait_idle(5, "R10 degree65");
    check_counters("R10 degree65, codeword ignored");

    run_case("degree64", 75, "R10 degree64");
    check_matrix_limits();
    run_case("oddlayers", 75, "R11 oddlayers");
    run_case("short", 75, "16 layers of 12 entries");
    run_case("tiny", 100, "3 layers of 25 entries");
    run_case("lastword", 100, "partly filled last sign word taken again in the next iteration");
    run_case("late", 100, "second pass of a column last used after a layer-end wait");
    commit_under_reads(6, "MATRIX reads during the check");
  endtask

  // MATRIX reads share the memory port with the check; each commit is followed by one codeword
  task automatic commit_under_reads(input integer attempts, input string what);
    integer a;
    integer i;
    integer polls;
    reg [31:0] data;
    reg [31:0] status;
    for (a = 0; a < attempts; a = a + 1) begin
      wait_idle(20, what);
      set_enable(1'b0);
      ring_write(ADDR_CTRL, 32'h2);
      status = 32'h200;
      polls = 0;
      while (status[9] && polls < 100) begin
        i = next_random() % matrix_entries;
        ring_read(ADDR_MATRIX + i, data);
        if ((data & 32'h0003ff7f) != (matrix_mem[i] & 32'h0003ff7f)) begin
          fail($sformatf("%s: MATRIX[%0d] reads 0x%08h, written 0x%08h", what, i, data, matrix_mem[i]));
        end
        ring_read(ADDR_STATUS, status);
        polls = polls + 1;
      end
      if (status[9] || !status[0] || status[1]) fail($sformatf("%s: STATUS 0x%08h after the commit", what, status));
      set_enable(1'b1);
      send_burst(0, 1, 1'b1, 100);
      wait_delivered(6000, what);
    end
    wait_idle(20, what);
    check_counters(what);
  endtask

  task automatic run_review_c();
    start_up(1'b0);

    // R12: one codeword, then an idle line
    load_case("single", 1'b0);
    write_matrix();
    commit_expect_valid();
    write_settings(0);
    set_enable(1'b1);
    ready_mode = 1;
    ready_density = 50;
    send_burst(0, 1, 1'b1, 85);
    wait_delivered(6000, "R12 single");
    check_counters("R12 single");

    // a burst that ends inside a codeword loses it and flags truncated
    cut_line = 500;
    cut_with_last = 1'b1;
    send_burst(0, 1, 1'b0, 85);
    cut_line = -1;
    lost_expected = lost_expected + 1;
    wait_idle(20, "cut burst");
    check_counters("cut burst");
    ring_expect(ADDR_STATUS, 32'h30000, 32'h20000, "STATUS.truncated after a cut burst");
    ring_write(ADDR_STATUS, 32'h20000);
    ring_expect(ADDR_STATUS, 32'h30000, 32'h0, "STATUS.truncated after its clear");

    // a one-cycle burst is a cut codeword too
    cut_line = 0;
    cut_with_last = 1'b1;
    send_burst(0, 1, 1'b0, 100);
    cut_line = -1;
    lost_expected = lost_expected + 1;
    wait_idle(20, "one-cycle burst");
    check_counters("one-cycle burst");
    ring_expect(ADDR_STATUS, 32'h30000, 32'h20000, "STATUS.truncated after a one-cycle burst");
    ring_write(ADDR_STATUS, 32'h20000);

    // a first marker inside a codeword discards it and starts the new burst
    cut_line = 700;
    cut_with_last = 1'b0;
    send_burst(0, 1, 1'b0, 85);
    cut_line = -1;
    send_burst(0, 1, 1'b1, 85);
    lost_expected = lost_expected + 1;
    wait_delivered(6000, "restarted burst");
    wait_idle(20, "restarted burst");
    check_counters("restarted burst");

    // R13: each codeword's settings are written while the one before it arrives
    run_case("settings", 90, "R13 settings");
  endtask

  // R9: valid held high through both bursts of the workload, back to back
  task automatic run_overrun();
    integer b;
    reg [31:0] status;
    start_up(1'b0);
    prepare_case("workload");
    lossy = 1'b1;
    ready_mode = 1;
    ready_density = 95;
    for (b = 0; b < burst_total; b = b + 1) send_burst(b, burst_size[b], 1'b1, 100);
    send_burst(0, burst_size[0] < 2 ? burst_size[0] : 2, 1'b1, 70);
    wait_idle(400, "R9 overrun");
    count_skipped(expected_ptr, expected_count);
    expected_ptr = expected_count;
    $display("R9 valid held high: %0d codewords delivered, %0d not, %0d losses expected", delivered, skipped_total, lost_expected);
    if (skipped_total == 0) fail("R9: valid held high through the bursts caused no overrun");
    check_counters("R9 overrun");
    ring_read(ADDR_STATUS, status);
    if (!status[16]) fail($sformatf("R9: STATUS.overrun not set (0x%08h)", status));
    ring_write(ADDR_STATUS, 32'h10000);
    ring_expect(ADDR_STATUS, 32'h30000, 32'h0, "STATUS.overrun after its clear");

    prepare_case("slow");
    overrun_behind_loaded(1, "one cancelled codeword behind a loaded one");
    overrun_behind_loaded(2, "two cancelled codewords behind a loaded one");
  endtask

  // One-codeword bursts at full rate with the slow matrix: B is loaded while A decodes, and C runs
  // out of burst-buffer slots. For two cancelled codewords C's burst stops early and D's is cut.
  // The last codeword then waits for A to leave, because A to D fill the input's codeword queue.
  task automatic overrun_behind_loaded(input integer cancelled, input string what);
    integer started;
    integer done;
    integer waited;
    reg [31:0] status;
    reg [31:0] cycles;
    lossy = 1'b0;
    ready_mode = 0;
    started = payload_started;
    done = delivered;
    send_burst(0, 1, 1'b1, 100);
    send_burst(1, 1, 1'b1, 100);
    cut_line = (cancelled == 2) ? 400 : -1;
    cut_with_last = 1'b0;
    send_burst(2, 1, 1'b0, 100);
    lost_expected = lost_expected + 1;
    if (cancelled == 2) begin
      cut_line = 200;
      cut_with_last = 1'b1;
      send_burst(3, 1, 1'b0, 100);
      lost_expected = lost_expected + 1;
    end
    cut_line = -1;
    cut_with_last = 1'b1;
    if (payload_started != started) fail($sformatf("%s: codeword A left before the cancelled codewords arrived", what));

    waited = 0;
    while (cancelled == 2 && delivered == done && waited < 4000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    start_burst(cancelled == 2 ? 4 : 3, 1, 1'b1, 100);
    ring_expect(ADDR_CW_LOST, 32'hffffffff, lost_expected, {what, ": CW_LOST after the cancelled codewords"});
    ring_expect(ADDR_STATUS, 32'h30000, (cancelled == 2) ? 32'h30000 : 32'h10000, {what, ": STATUS after the cancelled codewords"});
    while (burst_running) @(posedge core_clk);
    wait_delivered(8000, what);
    wait_idle(20, what);
    check_counters(what);
    ring_read(ADDR_CW_CYCLES_LAST, cycles);
    $display("%s: %0d codewords delivered, %0d lost, CW_CYCLES_LAST %0d", what, delivered - done, cancelled, cycles);
    ring_write(ADDR_STATUS, 32'h30000);

    // a block left busy is reset, so that the next case still runs
    ring_read(ADDR_STATUS, status);
    if (!status[8]) begin
      core_reset_pulse(4);
      repeat (3) @(posedge ring_clk);
      commit_expect_valid();
      write_settings(0);
      set_enable(1'b1);
    end
  endtask

  // R9: pay_ready held low while a burst arrives at the admissible rate
  task automatic run_backpressure();
    integer b;
    reg [31:0] status;
    start_up(1'b0);
    prepare_case("workload");
    lossy = 1'b1;
    ready_mode = 2;
    for (b = 0; b < burst_total; b = b + 1) send_burst(b, burst_size[b], 1'b1, 75);
    repeat (3000) @(posedge core_clk);
    ready_mode = 1;
    ready_density = 60;
    wait_idle(400, "R9 pay_ready low");
    count_skipped(expected_ptr, expected_count);
    expected_ptr = expected_count;
    $display("R9 pay_ready low: %0d codewords delivered, %0d not, %0d losses expected", delivered, skipped_total, lost_expected);
    if (skipped_total == 0) fail("R9: pay_ready held low caused no overrun");
    check_counters("R9 pay_ready low");
    ring_read(ADDR_STATUS, status);
    if (!status[16]) fail($sformatf("R9: STATUS.overrun not set after pay_ready low (0x%08h)", status));

    // no loss once the link drains
    lossy = 1'b0;
    ready_mode = 0;
    send_burst(0, burst_size[0], 1'b1, 75);
    wait_delivered(4000 + 1600 * burst_size[0], "decoding after the overrun");
    check_counters("after the overrun");
  endtask

  // core reset alone in mid-traffic, with a ring write held over it
  task automatic core_reset_in_traffic(input integer length, input string what);
    reg [31:0] status;
    bit got;
    integer start;
    reg [31:0] held_value;
    ready_mode = 1;
    ready_density = 80;
    start_burst(0, burst_size[0], 1'b1, 85);
    while (delivered == 0 || beat < 40) @(posedge core_clk);
    while (settings_busy) @(posedge core_clk);
    held_value = (next_random() & 32'h3f3f) | 32'h0101;
    ring_acquire();
    start = flits_seen;
    fork
      ring_drive(4'd0, 1'b0, 1'b1, 1'b0, ADDR_DFE_TAPS, held_value, 1'b0);
    join_none
    @(posedge ring_clk);
    #(core_period_ns * 2.0);
    core_reset_pulse(length);
    ring_wait_flit(start, RESPONSE_TIMEOUT, got);
    if (!got) fail($sformatf("%s: the request held over core reset got no response", what));
    else if (flit_error_q[start % 16] || flit_addr_q[start % 16] != ADDR_DFE_TAPS || !flit_write_q[start % 16]
             || flit_data_q[start % 16] != held_value) fail($sformatf("%s: wrong response to the request held over core reset", what));
    repeat (4) @(posedge ring_clk);
    ring_release();
    while (burst_running) @(posedge core_clk);

    // codewords lost uncounted, registers at reset values, the held write carried out afterwards
    repeat (300) @(posedge core_clk);
    if (delivered != 0 || expected_count != 0) fail($sformatf("%s: payload after core reset", what));
    ring_expect(ADDR_DFE_TAPS, 32'h3f3f, held_value, {what, ": write held over core reset"});
    current_settings[0] = held_value;
    ring_expect(ADDR_CTRL, 32'h3, 32'h0, {what, ": CTRL"});
    ring_expect(ADDR_LLR_SCALE, 32'h3f, 32'd15, {what, ": LLR_SCALE"});
    ring_expect(ADDR_MS_OFFSET, 32'h7, 32'd1, {what, ": MS_OFFSET"});
    ring_expect(ADDR_SOFT_TABLE_LO, 32'h3fffffff, TABLE_LO_RESET, {what, ": SOFT_TABLE_LO"});
    ring_expect(ADDR_SOFT_TABLE_HI, 32'h3ff, TABLE_HI_RESET, {what, ": SOFT_TABLE_HI"});
    check_reset_counters({what, ": counters"});
    ring_read(ADDR_STATUS, status);
    if (status[0] || status[1] || !status[8] || status[16] || status[17]) fail($sformatf("%s: STATUS 0x%08h after core reset", what, status));

    // the matrix memory kept its contents: a commit alone makes it valid again
    commit_expect_valid();
    write_settings(0);
    set_enable(1'b1);
    send_burst(0, burst_size[0], 1'b1, 85);
    wait_delivered(4000 + 3000 * burst_size[0], {what, ": decoding after core reset"});
    wait_idle(20, what);
    check_counters({what, ": after core reset"});
  endtask

  task automatic run_core_reset();
    reg [31:0] status;
    start_up(1'b0);
    prepare_case("workload");
    core_reset_in_traffic(30, "core reset in traffic");

    // a burst whose first sample comes in the first cycle after core reset is ignored (enable and matrix_valid are 0)
    fork
      core_reset_pulse(4);
      begin
        @(negedge core_rst_n);
        @(posedge core_rst_n);
        rx_start_now = 1'b1;
        send_burst(0, 1, 1'b0, 100);
      end
    join
    repeat (100) @(posedge core_clk);
    wait_idle(5, "burst right after core reset");
    check_counters("burst right after core reset");
    ring_read(ADDR_STATUS, status);
    if (status[0]) fail("matrix_valid set after core reset");
    commit_expect_valid();
    write_settings(0);
    set_enable(1'b1);
    core_reset_in_traffic(4, "minimum core reset in traffic");
  endtask

  // a flit for a node further on in every ring cycle while forwarding is set
  task automatic forward_stream();
    while (forwarding) begin
      ring_in_valid = 1'b1;
      ring_in_hop = 4'd5;
      ring_in_resp = 1'b0;
      ring_in_write = next_random();
      ring_in_error = 1'b0;
      ring_in_addr = next_random();
      ring_in_data = next_random();
      @(posedge ring_clk);
      #(ring_period_ns * 0.1);
    end
    ring_idle_fields();
  endtask

  // ring reset asserted inside a ring cycle while the node forwards flits; flits are still taken at
  // the first two ring_clk edges after the pin falls, and ring_out_valid is low from the third
  task automatic ring_reset_while_forwarding(input real fraction);
    reg [55:0] held;
    integer edge_count;
    ring_acquire();
    @(posedge ring_clk);
    #(ring_period_ns * 0.1);
    forwarding = 1'b1;
    fork
      forward_stream();
    join_none
    repeat (3) @(posedge ring_clk);
    #(ring_period_ns * fraction);
    if (!ring_out_valid) fail("no flit forwarded before the ring reset");
    held = ring_outputs();
    ring_rst_n = 1'b0;
    #(ring_period_ns * (1.0 - fraction) - 0.01);
    if (ring_outputs() !== held) begin
      fail($sformatf("ring reset %0.2f ns into a ring cycle: ring_out_ changed before the next ring_clk edge (valid %0d, was %0d)",
                     ring_period_ns * fraction, ring_out_valid, held[55]));
    end
    for (edge_count = 1; edge_count <= 4; edge_count = edge_count + 1) begin
      @(posedge ring_clk);
      #(ring_period_ns * 0.05);
      if (ring_out_valid !== (edge_count < 3)) begin
        fail($sformatf("ring reset %0.2f ns into a ring cycle: ring_out_valid %0d after ring_clk edge %0d of the reset",
                       ring_period_ns * fraction, ring_out_valid, edge_count));
      end
    end
    #(ring_period_ns * 0.25);
    ring_rst_n = 1'b1;
    forwarding = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_release();
  endtask

  // ring reset alone during ring transfers while the core decodes
  task automatic run_ring_reset();
    integer i;
    integer start;
    integer after;
    bit got;
    bit is_write;
    reg [31:0] data;
    start_up(1'b0);
    ring_reset_while_forwarding(0.5);
    ring_reset_while_forwarding(0.86);
    prepare_case("workload");
    ready_mode = 1;
    ready_density = 80;
    start_burst(0, burst_size[0], 1'b1, 80);
    for (i = 0; i < 12; i = i + 1) begin
      repeat (250) @(posedge core_clk);
      is_write = i % 2;
      ring_acquire();
      start = flits_seen;
      fork
        ring_drive(4'd0, 1'b0, is_write, 1'b0, is_write ? ADDR_ITER_CYCLES_MAX : ADDR_CW_DONE, 32'h0, 1'b0);
      join_none
      repeat (1 + i % 6) @(posedge ring_clk);
      ring_reset_pulse(4);
      after = i % 4;
      repeat (after) @(posedge ring_clk);
      #0.01;
      if (flits_seen > start + 1) fail("more than one response to a request cut by ring reset");
      if (flits_seen > start && (flit_error_q[start % 16] || !flit_resp_q[start % 16])) fail("wrong response to a request cut by ring reset");

      // the access in the first cycles after the reset; the synchronizer's cycles may ignore it
      ring_access_full(1'b0, ADDR_ID, 32'd0, 1'b0, after < 3, 1'b1, 1'b1, data, got);
      ring_release();
      if (got && data != ID_VALUE) fail("ID read right after ring reset is wrong");
      ring_expect(ADDR_ID, 32'hffffffff, ID_VALUE, "ID after ring reset");
    end
    while (burst_running) @(posedge core_clk);
    wait_delivered(6000 + 3000 * burst_size[0], "ring reset in traffic");
    wait_idle(20, "ring reset in traffic");
    check_counters("ring reset in traffic");
  endtask

  // resets at every core cycle of a ring-to-core transfer
  task automatic run_sweep(input string kind);
    integer offset;
    integer span;
    integer start;
    integer responses;
    integer index;
    integer after;
    longint sent_cycle;
    longint reset_cycle;
    reg [31:0] data;
    reg [31:0] value;
    reg [31:0] previous;
    bit got;
    bit answered;
    bit is_write;
    start_up(1'b0);

    // length of an undisturbed transfer
    ring_acquire();
    start = flits_seen;
    ring_drive(4'd0, 1'b0, 1'b0, 1'b0, ADDR_ID, 32'd0, 1'b0);
    sent_cycle = last_request_cycle;
    ring_wait_flit(start, RESPONSE_TIMEOUT, got);
    repeat (4) @(posedge ring_clk);
    ring_release();
    span = 100;
    if (!got) fail("no response while measuring the transfer");
    else span = flit_cycle_q[start % 16] - sent_cycle + 40;
    $display("sweep %s: transfer of %0d core cycles, reset at offsets 0..%0d", kind, span - 40, span - 1);

    previous = 32'd0;
    for (offset = 0; offset < span; offset = offset + 1) begin
      is_write = (offset % 3 != 1);
      value = (next_random() & 32'h3f3f) | 32'h0100;
      if (value == previous) value = value ^ 32'h0001;
      ring_acquire();
      start = flits_seen;
      fork
        ring_drive(4'd0, 1'b0, is_write, 1'b0, is_write ? ADDR_DFE_TAPS : ADDR_ID, is_write ? value : 32'd0, 1'b0);
      join_none
      @(posedge ring_clk);
      repeat (offset) @(posedge core_clk);
      #(core_period_ns * 0.3);
      reset_cycle = core_cycles;
      if (kind == "core") begin
        core_rst_n = 1'b0;
        clear_core_expectations();
        repeat (4) @(posedge core_clk);
        #(core_period_ns * 0.3);
        core_rst_n = 1'b1;
        ring_wait_flit(start, RESPONSE_TIMEOUT, got);
        repeat (6) @(posedge ring_clk);
      end else begin
        if (kind == "ring") ring_reset_pulse_now();
        else both_reset_pulse();
      end
      after = offset % 4;
      repeat (after) @(posedge ring_clk);
      #0.01;
      responses = flits_seen - start;
      index = start % 16;
      answered = (responses > 0);
      if (responses > 1) fail($sformatf("sweep %s offset %0d: %0d responses to one request", kind, offset, responses));
      if (kind == "core" && !answered) fail($sformatf("sweep core offset %0d: the request was not answered", offset));
      if (answered) begin
        if (!flit_resp_q[index] || flit_error_q[index] || flit_write_q[index] != is_write || flit_hop_q[index] != 4'd0
            || flit_addr_q[index] != (is_write ? ADDR_DFE_TAPS : ADDR_ID))
          fail($sformatf("sweep %s offset %0d: response fields wrong", kind, offset));
        else if (is_write && flit_data_q[index] != value) fail($sformatf("sweep %s offset %0d: write response data", kind, offset));
        else if (!is_write && flit_data_q[index] != ID_VALUE)
          fail($sformatf("sweep %s offset %0d: ID read returned 0x%08h", kind, offset, flit_data_q[index]));
      end

      // the access in the first cycles after the reset
      if (kind == "core") begin
        ring_access_full(1'b0, ADDR_DFE_TAPS, 32'd0, 1'b0, 1'b0, 1'b1, 1'b1, data, got);
      end else begin
        ring_access_full(1'b0, ADDR_DFE_TAPS, 32'd0, 1'b0, after < 3, 1'b1, 1'b1, data, got);
        if (!got) ring_access_full(1'b0, ADDR_DFE_TAPS, 32'd0, 1'b0, 1'b0, 1'b1, 1'b0, data, got);
      end
      ring_release();
      data = data & 32'h3f3f;

      // the register afterwards
      if (kind == "core") begin
        if (is_write) begin
          if (data != value && data != 32'd0) fail($sformatf("sweep core offset %0d: DFE_TAPS 0x%04h, neither written 0x%04h nor reset", offset, data, value));
          // the logic enters reset at the third core edge after the pin falls, so a write can still be
          // carried out in the two cycles before it and then be cleared
          if (answered && flit_cycle_q[index] > reset_cycle + 2 + 5.0 * ring_period_ns / core_period_ns && data != value)
            fail($sformatf("sweep core offset %0d: answered well after the reset, but the write was not carried out", offset));
          if (answered && flit_cycle_q[index] + 3.0 * ring_period_ns / core_period_ns < reset_cycle && data != 32'd0)
            fail($sformatf("sweep core offset %0d: the write finished before the reset, which did not clear it", offset));
        end else if (data != 32'd0) begin
          fail($sformatf("sweep core offset %0d: DFE_TAPS 0x%04h after core reset", offset, data));
        end
      end else if (kind == "ring") begin
        if (is_write && answered && data != value) fail($sformatf("sweep ring offset %0d: answered, but DFE_TAPS 0x%04h", offset, data));
        if (is_write && data != value && data != previous) fail($sformatf("sweep ring offset %0d: DFE_TAPS 0x%04h, neither new nor old", offset, data));
        if (!is_write && data != previous) fail($sformatf("sweep ring offset %0d: DFE_TAPS changed by a read", offset));
      end else begin
        if (is_write && data != value && data != 32'd0) fail($sformatf("sweep both offset %0d: DFE_TAPS 0x%04h, neither written nor reset", offset, data));
        if (!is_write && data != 32'd0) fail($sformatf("sweep both offset %0d: DFE_TAPS 0x%04h after core reset", offset, data));
      end
      previous = data;
    end

    // the design still works after all the resets
    check_register_path();
    if (kind != "ring") check_reset_counters("counters after the sweep");
  endtask

  task automatic ring_reset_pulse_now();
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(ring_period_ns * 0.3);
    ring_rst_n = 1'b1;
  endtask

  task automatic check_register_path();
    ring_expect(ADDR_ID, 32'hffffffff, ID_VALUE, "ID at the end");
    ring_write(ADDR_MS_OFFSET, 32'h5);
    ring_expect(ADDR_MS_OFFSET, 32'h7, 32'h5, "MS_OFFSET at the end");
    ring_write(ADDR_MS_OFFSET, 32'h1);
  endtask

  task automatic run_reset_start();
    integer i;
    reg [31:0] entry;
    // the first reset of the run is the minimum pair from a random state
    start_up(1'b1);
    check_reset_settings("settings after the first reset");
    check_reset_counters("counters after the first reset");

    // MATRIX entries not yet written read 0 outside their fields, whatever the memory holds
    for (i = 0; i < 256; i = i + 51) begin
      ring_read(ADDR_MATRIX + i, entry);
      if (entry & ~32'h0003ff7f) fail($sformatf("MATRIX[%0d] never written reads 0x%08h", i, entry));
    end

    // each reset alone at minimum length, then the design decodes
    ring_reset_pulse(4);
    repeat (3) @(posedge ring_clk);
    ring_expect(ADDR_ID, 32'hffffffff, ID_VALUE, "ID after ring reset alone");
    core_reset_pulse(4);
    repeat (3) @(posedge ring_clk);
    check_reset_settings("settings after core reset alone");
    run_case("single", 85, "decoding after minimum resets");
  endtask

  // watchdog
  initial begin : watchdog
    real limit_us;
    limit_us = 800.0;
    if ($value$plusargs("watchdog_us=%f", limit_us)) ;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    finish_run();
  end

  initial begin : main
    core_period_ns = 1.0;
    ring_period_ns = 10.03;
    if ($value$plusargs("period_ns=%f", core_period_ns)) ;
    if ($value$plusargs("ring_period_ns=%f", ring_period_ns)) ;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed_state = 32'h2545F491;
    if ($value$plusargs("seed=%d", seed_state)) ;
    errors = 0;
    error_prints = 0;
    print_limit = 40;
    if ($value$plusargs("print_limit=%d", print_limit)) ;
    core_cycles = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_valid = 1'b0;
    rx_first = 1'b0;
    rx_last = 1'b0;
    rx_data = 96'd0;
    pay_ready = 1'b0;
    ready_mode = 0;
    ready_density = 100;
    ring_in_valid = 1'b0;
    ring_in_hop = 4'd0;
    ring_in_resp = 1'b0;
    ring_in_write = 1'b0;
    ring_in_error = 1'b0;
    ring_in_addr = 16'd0;
    ring_in_data = 32'd0;
    ring_lock = 1'b0;
    flits_seen = 0;
    ring_out_in_reset = 0;
    ring_edge_time = 0.0;
    forwarding = 1'b0;
    core_reset_edges = 0;
    core_quiet = 0;
    pay_hold_valid = 1'b0;
    settings_busy = 1'b0;
    sent_bursts = 0;
    burst_running = 1'b0;
    lossy = 1'b0;
    cut_line = -1;
    cut_with_last = 1'b1;
    rx_start_now = 1'b0;
    gate_lead = 0;
    gate_delay = 0;
    payload_started = 0;
    core_generation = 0;
    for (integer i = 0; i < 256; i = i + 1) known_matrix_valid[i] = 1'b0;
    clear_core_expectations();
    $display("test %s, core period %0.3f ns, ring period %0.3f ns", test_name, core_period_ns, ring_period_ns);
    case (test_name)
      "workload": run_workload();
      "review_a": run_review_a();
      "review_b": run_review_b();
      "review_c": run_review_c();
      "overrun": run_overrun();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "reset_start": run_reset_start();
      "sweep_core": run_sweep("core");
      "sweep_ring": run_sweep("ring");
      "sweep_both": run_sweep("both");
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (beat != 0) fail("a codeword's payload was left half delivered");
    finish_run();
  end

endmodule
