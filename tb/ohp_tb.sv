module ohp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ohp_model_pkg::*;
  import ohp_stream_pkg::*;

  localparam logic [3:0] NODE = 4'h6;
  localparam int CLOCKS = 23;
  localparam int CORE_CLOCK = 20;
  localparam int RING_CLOCK = 21;
  localparam int SCAN_CLOCK = 22;
  localparam real RECEIVE_PERIOD_PS = 639.93;
  localparam real CORE_PERIOD_PS = 625.0;
  localparam real RING_PERIOD_PS = 2000.0;
  localparam real SCAN_PERIOD_PS = 5000.0;
  localparam real FRAME_NS = 168.0 * 0.63993;
  localparam real LATENCY_LIMIT_NS = 20.0;
  localparam real STATUS_WINDOW_NS = 30.0;
  localparam real ALARM_WINDOW_NS = 60.0;
  localparam int START_FRAME = 28;
  localparam int unsigned PREPARED = 32'h0A7E_5EED;
  localparam int START_POSITION = 100;

  typedef struct packed {
    logic valid;
    logic response;
    logic write;
    logic [3:0] node;
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0] status;
  } slot_t;

  typedef struct {
    bit value;
    bit previous;
    real changed;
  } track_t;

  wire rx_port_clock [4];
  wire rx_lane_clock [16];
  wire core_clk;
  wire ring_clk;
  wire scan_clk;
  logic [65:0] lane_value [16];
  logic port_reset_n [4];
  logic port_mode [4];
  logic core_rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic scan_mode;
  logic [35:0] scan_out;

  logic [65:0] fab_block [16];
  logic [15:0] fab_client [16];
  logic fab_valid [16];
  logic fab_multiframe [16];
  logic txs_calendar [16];
  logic txs_request [16];
  logic txs_acknowledge [16];
  logic txs_locked [16];
  logic [7:0] txs_group_alarm;

  logic [63:0] mgt_tdata;
  logic mgt_tvalid;
  logic mgt_tready;
  logic mgt_tlast;
  logic [3:0] mgt_tid;
  logic mgt_tuser;

  logic ring_in_valid;
  logic ring_in_response;
  logic ring_in_write;
  logic [3:0] ring_in_node;
  logic [11:0] ring_in_address;
  logic [31:0] ring_in_data;
  logic [1:0] ring_in_status;
  logic ring_out_valid;
  logic ring_out_response;
  logic ring_out_write;
  logic [3:0] ring_out_node;
  logic [11:0] ring_out_address;
  logic [31:0] ring_out_data;
  logic [1:0] ring_out_status;

  ohp_top dut (
    .rx_p0_clk(rx_port_clock[0]),
    .rx_p0_l0_clk(rx_lane_clock[0]),
    .rx_p0_l1_clk(rx_lane_clock[1]),
    .rx_p0_l2_clk(rx_lane_clock[2]),
    .rx_p0_l3_clk(rx_lane_clock[3]),
    .rx_p0_l0_data(lane_value[0]),
    .rx_p0_l1_data(lane_value[1]),
    .rx_p0_l2_data(lane_value[2]),
    .rx_p0_l3_data(lane_value[3]),
    .rx_p0_rst_n(port_reset_n[0]),
    .rx_p0_mode_400g(port_mode[0]),
    .rx_p1_clk(rx_port_clock[1]),
    .rx_p1_l0_clk(rx_lane_clock[4]),
    .rx_p1_l1_clk(rx_lane_clock[5]),
    .rx_p1_l2_clk(rx_lane_clock[6]),
    .rx_p1_l3_clk(rx_lane_clock[7]),
    .rx_p1_l0_data(lane_value[4]),
    .rx_p1_l1_data(lane_value[5]),
    .rx_p1_l2_data(lane_value[6]),
    .rx_p1_l3_data(lane_value[7]),
    .rx_p1_rst_n(port_reset_n[1]),
    .rx_p1_mode_400g(port_mode[1]),
    .rx_p2_clk(rx_port_clock[2]),
    .rx_p2_l0_clk(rx_lane_clock[8]),
    .rx_p2_l1_clk(rx_lane_clock[9]),
    .rx_p2_l2_clk(rx_lane_clock[10]),
    .rx_p2_l3_clk(rx_lane_clock[11]),
    .rx_p2_l0_data(lane_value[8]),
    .rx_p2_l1_data(lane_value[9]),
    .rx_p2_l2_data(lane_value[10]),
    .rx_p2_l3_data(lane_value[11]),
    .rx_p2_rst_n(port_reset_n[2]),
    .rx_p2_mode_400g(port_mode[2]),
    .rx_p3_clk(rx_port_clock[3]),
    .rx_p3_l0_clk(rx_lane_clock[12]),
    .rx_p3_l1_clk(rx_lane_clock[13]),
    .rx_p3_l2_clk(rx_lane_clock[14]),
    .rx_p3_l3_clk(rx_lane_clock[15]),
    .rx_p3_l0_data(lane_value[12]),
    .rx_p3_l1_data(lane_value[13]),
    .rx_p3_l2_data(lane_value[14]),
    .rx_p3_l3_data(lane_value[15]),
    .rx_p3_rst_n(port_reset_n[3]),
    .rx_p3_mode_400g(port_mode[3]),
    .fab_p0_l0_block(fab_block[0]),
    .fab_p0_l0_client(fab_client[0]),
    .fab_p0_l0_valid(fab_valid[0]),
    .fab_p0_l0_multiframe(fab_multiframe[0]),
    .fab_p0_l1_block(fab_block[1]),
    .fab_p0_l1_client(fab_client[1]),
    .fab_p0_l1_valid(fab_valid[1]),
    .fab_p0_l1_multiframe(fab_multiframe[1]),
    .fab_p0_l2_block(fab_block[2]),
    .fab_p0_l2_client(fab_client[2]),
    .fab_p0_l2_valid(fab_valid[2]),
    .fab_p0_l2_multiframe(fab_multiframe[2]),
    .fab_p0_l3_block(fab_block[3]),
    .fab_p0_l3_client(fab_client[3]),
    .fab_p0_l3_valid(fab_valid[3]),
    .fab_p0_l3_multiframe(fab_multiframe[3]),
    .fab_p1_l0_block(fab_block[4]),
    .fab_p1_l0_client(fab_client[4]),
    .fab_p1_l0_valid(fab_valid[4]),
    .fab_p1_l0_multiframe(fab_multiframe[4]),
    .fab_p1_l1_block(fab_block[5]),
    .fab_p1_l1_client(fab_client[5]),
    .fab_p1_l1_valid(fab_valid[5]),
    .fab_p1_l1_multiframe(fab_multiframe[5]),
    .fab_p1_l2_block(fab_block[6]),
    .fab_p1_l2_client(fab_client[6]),
    .fab_p1_l2_valid(fab_valid[6]),
    .fab_p1_l2_multiframe(fab_multiframe[6]),
    .fab_p1_l3_block(fab_block[7]),
    .fab_p1_l3_client(fab_client[7]),
    .fab_p1_l3_valid(fab_valid[7]),
    .fab_p1_l3_multiframe(fab_multiframe[7]),
    .fab_p2_l0_block(fab_block[8]),
    .fab_p2_l0_client(fab_client[8]),
    .fab_p2_l0_valid(fab_valid[8]),
    .fab_p2_l0_multiframe(fab_multiframe[8]),
    .fab_p2_l1_block(fab_block[9]),
    .fab_p2_l1_client(fab_client[9]),
    .fab_p2_l1_valid(fab_valid[9]),
    .fab_p2_l1_multiframe(fab_multiframe[9]),
    .fab_p2_l2_block(fab_block[10]),
    .fab_p2_l2_client(fab_client[10]),
    .fab_p2_l2_valid(fab_valid[10]),
    .fab_p2_l2_multiframe(fab_multiframe[10]),
    .fab_p2_l3_block(fab_block[11]),
    .fab_p2_l3_client(fab_client[11]),
    .fab_p2_l3_valid(fab_valid[11]),
    .fab_p2_l3_multiframe(fab_multiframe[11]),
    .fab_p3_l0_block(fab_block[12]),
    .fab_p3_l0_client(fab_client[12]),
    .fab_p3_l0_valid(fab_valid[12]),
    .fab_p3_l0_multiframe(fab_multiframe[12]),
    .fab_p3_l1_block(fab_block[13]),
    .fab_p3_l1_client(fab_client[13]),
    .fab_p3_l1_valid(fab_valid[13]),
    .fab_p3_l1_multiframe(fab_multiframe[13]),
    .fab_p3_l2_block(fab_block[14]),
    .fab_p3_l2_client(fab_client[14]),
    .fab_p3_l2_valid(fab_valid[14]),
    .fab_p3_l2_multiframe(fab_multiframe[14]),
    .fab_p3_l3_block(fab_block[15]),
    .fab_p3_l3_client(fab_client[15]),
    .fab_p3_l3_valid(fab_valid[15]),
    .fab_p3_l3_multiframe(fab_multiframe[15]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .txs_p0_l0_calendar(txs_calendar[0]),
    .txs_p0_l0_request(txs_request[0]),
    .txs_p0_l0_acknowledge(txs_acknowledge[0]),
    .txs_p0_l0_locked(txs_locked[0]),
    .txs_p0_l1_calendar(txs_calendar[1]),
    .txs_p0_l1_request(txs_request[1]),
    .txs_p0_l1_acknowledge(txs_acknowledge[1]),
    .txs_p0_l1_locked(txs_locked[1]),
    .txs_p0_l2_calendar(txs_calendar[2]),
    .txs_p0_l2_request(txs_request[2]),
    .txs_p0_l2_acknowledge(txs_acknowledge[2]),
    .txs_p0_l2_locked(txs_locked[2]),
    .txs_p0_l3_calendar(txs_calendar[3]),
    .txs_p0_l3_request(txs_request[3]),
    .txs_p0_l3_acknowledge(txs_acknowledge[3]),
    .txs_p0_l3_locked(txs_locked[3]),
    .txs_p1_l0_calendar(txs_calendar[4]),
    .txs_p1_l0_request(txs_request[4]),
    .txs_p1_l0_acknowledge(txs_acknowledge[4]),
    .txs_p1_l0_locked(txs_locked[4]),
    .txs_p1_l1_calendar(txs_calendar[5]),
    .txs_p1_l1_request(txs_request[5]),
    .txs_p1_l1_acknowledge(txs_acknowledge[5]),
    .txs_p1_l1_locked(txs_locked[5]),
    .txs_p1_l2_calendar(txs_calendar[6]),
    .txs_p1_l2_request(txs_request[6]),
    .txs_p1_l2_acknowledge(txs_acknowledge[6]),
    .txs_p1_l2_locked(txs_locked[6]),
    .txs_p1_l3_calendar(txs_calendar[7]),
    .txs_p1_l3_request(txs_request[7]),
    .txs_p1_l3_acknowledge(txs_acknowledge[7]),
    .txs_p1_l3_locked(txs_locked[7]),
    .txs_p2_l0_calendar(txs_calendar[8]),
    .txs_p2_l0_request(txs_request[8]),
    .txs_p2_l0_acknowledge(txs_acknowledge[8]),
    .txs_p2_l0_locked(txs_locked[8]),
    .txs_p2_l1_calendar(txs_calendar[9]),
    .txs_p2_l1_request(txs_request[9]),
    .txs_p2_l1_acknowledge(txs_acknowledge[9]),
    .txs_p2_l1_locked(txs_locked[9]),
    .txs_p2_l2_calendar(txs_calendar[10]),
    .txs_p2_l2_request(txs_request[10]),
    .txs_p2_l2_acknowledge(txs_acknowledge[10]),
    .txs_p2_l2_locked(txs_locked[10]),
    .txs_p2_l3_calendar(txs_calendar[11]),
    .txs_p2_l3_request(txs_request[11]),
    .txs_p2_l3_acknowledge(txs_acknowledge[11]),
    .txs_p2_l3_locked(txs_locked[11]),
    .txs_p3_l0_calendar(txs_calendar[12]),
    .txs_p3_l0_request(txs_request[12]),
    .txs_p3_l0_acknowledge(txs_acknowledge[12]),
    .txs_p3_l0_locked(txs_locked[12]),
    .txs_p3_l1_calendar(txs_calendar[13]),
    .txs_p3_l1_request(txs_request[13]),
    .txs_p3_l1_acknowledge(txs_acknowledge[13]),
    .txs_p3_l1_locked(txs_locked[13]),
    .txs_p3_l2_calendar(txs_calendar[14]),
    .txs_p3_l2_request(txs_request[14]),
    .txs_p3_l2_acknowledge(txs_acknowledge[14]),
    .txs_p3_l2_locked(txs_locked[14]),
    .txs_p3_l3_calendar(txs_calendar[15]),
    .txs_p3_l3_request(txs_request[15]),
    .txs_p3_l3_acknowledge(txs_acknowledge[15]),
    .txs_p3_l3_locked(txs_locked[15]),
    .txs_group_alarm(txs_group_alarm),
    .mgt_tdata(mgt_tdata),
    .mgt_tvalid(mgt_tvalid),
    .mgt_tready(mgt_tready),
    .mgt_tlast(mgt_tlast),
    .mgt_tid(mgt_tid),
    .mgt_tuser(mgt_tuser),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_response(ring_in_response),
    .ring_in_write(ring_in_write),
    .ring_in_node(ring_in_node),
    .ring_in_address(ring_in_address),
    .ring_in_data(ring_in_data),
    .ring_in_status(ring_in_status),
    .ring_out_valid(ring_out_valid),
    .ring_out_response(ring_out_response),
    .ring_out_write(ring_out_write),
    .ring_out_node(ring_out_node),
    .ring_out_address(ring_out_address),
    .ring_out_data(ring_out_data),
    .ring_out_status(ring_out_status),
    .ring_node_id(NODE),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  // clock sources

  real clock_period_ps [CLOCKS];
  real clock_phase_ps [CLOCKS];
  bit clock_running [CLOCKS];
  logic clock_wire [CLOCKS];

  for (genvar c = 0; c < CLOCKS; c++) begin : clock_sources
    initial begin
      real origin;
      real present;
      longint edges;
      longint target;
      longint now;
      clock_wire[c] = 1'b0;
      #0.001;
      forever begin
        wait (clock_running[c]);
        present = $realtime;
        origin = present * 1000.0 + clock_phase_ps[c];
        edges = 0;
        while (clock_running[c] || clock_wire[c]) begin
          edges++;
          target = longint'(origin + real'(edges) * clock_period_ps[c] / 2.0);
          present = $realtime;
          now = longint'(present * 1000.0);
          if (target > now) #(real'(target - now) / 1000.0);
          clock_wire[c] = ~clock_wire[c];
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : port_clocks
    assign rx_port_clock[p] = clock_wire[p];
  end
  for (genvar i = 0; i < 16; i++) begin : lane_clocks
    assign rx_lane_clock[i] = clock_wire[4 + i];
  end
  assign core_clk = clock_wire[CORE_CLOCK];
  assign ring_clk = clock_wire[RING_CLOCK];
  assign scan_clk = clock_wire[SCAN_CLOCK];

  // bench timing follows the clock that the design runs on, which is scan_clk in scan capture
  bit scan_capture = 0;
  wire port_tick [4];
  wire lane_tick [16];
  wire core_tick;
  wire ring_tick;

  for (genvar p = 0; p < 4; p++) begin : port_ticks
    assign port_tick[p] = scan_capture ? scan_clk : rx_port_clock[p];
  end
  for (genvar i = 0; i < 16; i++) begin : lane_ticks
    assign lane_tick[i] = scan_capture ? scan_clk : rx_lane_clock[i];
  end
  assign core_tick = scan_capture ? scan_clk : core_clk;
  assign ring_tick = scan_capture ? scan_clk : ring_clk;

  // reporting

  int errors;
  int reported;
  string test_name;
  int unsigned bench_state;
  real time_scale = 1.0;

  // the simulator time is read into a variable first, because one simulator evaluates
  // a product with $realtime as zero
  function automatic real now_ns();
    real present;
    present = $realtime;
    return present;
  endfunction

  function automatic longint now_ps();
    return longint'(now_ns() * 1000.0);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (reported < 40) $display("%0.3f ns: MISMATCH %s", $realtime, message);
    reported++;
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // one line for each run of failing cycles or words, while every failure still counts
  function automatic bit fail_run(bit running, string message);
    if (running) errors++;
    else fail(message);
    return 1;
  endfunction

  // stimulus and reference state

  stream_generator generator [16];
  slice_model model [16];
  phy_lock_model phy [4];
  message_model messages [16];
  register_model registers;
  logic [1:0] transmit_rotation [4];
  int lane_skew [16];
  int lane_start_frame [16];
  bit model_arm [16];

  // scoreboard state

  slice_word_t expected [16][$];
  bit suspended [16];
  bit clock_stopped [16];
  longint suspended_since_ps;
  longint suspended_before_ps;
  bit record_blocks;
  longint block_time [16][block_t];
  bit calendar_seen [16];
  bit last_calendar [16];
  int calendar_age [16];
  bit last_model_locked [16];
  bit fabric_failing [16];
  bit late_failing [16];
  bit txs_failing [16][4];
  track_t locked_track [16];
  track_t request_track [16];
  track_t acknowledge_track [16];
  longint unlocked_cycles [16];
  bit unlocked_mismatch [16];
  longint unlocked_mismatches;
  int arm_reads;
  int crc_base [16];
  int loss_base [16];
  longint window_start_ps;
  longint window_end_ps;
  bit window_armed;
  bit window_open;
  longint offered_counted;
  longint delivered_counted;
  longint offered_overhead_counted;
  longint delivered_blocks [16];
  int resumed [16];
  longint words_lost_to_reset;
  real latency_max_ns;
  bit check_txs;
  bit outputs_defined;
  longint core_cycles;

  int reset_low_cycles [5];
  int reset_high_cycles [5];
  bit reset_seen [5];

  int ready_mode;
  int ready_percent;
  bit ready_value;
  bit stall_previous;
  logic [63:0] stall_data;
  logic stall_last;
  logic stall_user;
  logic [3:0] stall_id;
  logic [63:0] packet_data [$];
  bit packet_user [$];
  int packet_id;
  bit full_possible [16];
  int full_drops [16];
  int delivered_messages [16][$];
  longint delivered_management_blocks;
  longint expected_management_blocks;

  int switch_seen [16];
  int unarmed_seen [16];
  bit group_window_running [8];
  real group_window_started [8];
  bit group_switched [8][16];
  bit alarm_model [8];
  track_t alarm_track [8];
  real alarm_hold_until;

  initial begin
    errors = 0;
    reported = 0;
    scan_capture = 0;
    time_scale = 1.0;
    registers = new();
    for (int i = 0; i < 16; i++) begin
      generator[i] = new(i, 1);
      model[i] = new(1);
      messages[i] = new(i);
      lane_skew[i] = 0;
      lane_start_frame[i] = START_FRAME;
      model_arm[i] = 1;
      suspended[i] = 0;
      clock_stopped[i] = 0;
      calendar_seen[i] = 0;
      last_calendar[i] = 0;
      calendar_age[i] = 0;
      last_model_locked[i] = 0;
      fabric_failing[i] = 0;
      late_failing[i] = 0;
      for (int k = 0; k < 4; k++) txs_failing[i][k] = 0;
      locked_track[i] = '{0, 0, 0.0};
      request_track[i] = '{0, 0, 0.0};
      acknowledge_track[i] = '{0, 0, 0.0};
      unlocked_cycles[i] = 0;
      unlocked_mismatch[i] = 0;
      crc_base[i] = 0;
      loss_base[i] = 0;
      delivered_blocks[i] = 0;
      resumed[i] = 0;
      full_possible[i] = 0;
      full_drops[i] = 0;
      switch_seen[i] = 0;
      unarmed_seen[i] = 0;
      lane_value[i] = {HEADER_CONTROL, 56'h0, TYPE_IDLE};
    end
    for (int p = 0; p < 4; p++) begin
      phy[p] = new();
      transmit_rotation[p] = 0;
      port_reset_n[p] = 0;
      port_mode[p] = 0;
    end
    for (int r = 0; r < 5; r++) begin
      reset_low_cycles[r] = 0;
      reset_high_cycles[r] = 0;
      reset_seen[r] = 0;
    end
    for (int g = 0; g < 8; g++) begin
      group_window_running[g] = 0;
      group_window_started[g] = 0.0;
      alarm_model[g] = 0;
      alarm_track[g] = '{0, 0, 0.0};
      for (int i = 0; i < 16; i++) group_switched[g][i] = 0;
    end
    for (int c = 0; c < CLOCKS; c++) begin
      clock_running[c] = 0;
      clock_phase_ps[c] = 0.0;
      clock_period_ps[c] = RECEIVE_PERIOD_PS;
    end
    clock_period_ps[CORE_CLOCK] = CORE_PERIOD_PS;
    clock_period_ps[RING_CLOCK] = RING_PERIOD_PS;
    clock_period_ps[SCAN_CLOCK] = SCAN_PERIOD_PS;
    clock_phase_ps[CORE_CLOCK] = 110.0;
    clock_phase_ps[RING_CLOCK] = 270.0;
    clock_phase_ps[SCAN_CLOCK] = 1230.0;
    suspended_since_ps = 0;
    suspended_before_ps = 0;
    record_blocks = 0;
    window_armed = 0;
    window_open = 0;
    window_start_ps = 0;
    window_end_ps = 0;
    offered_counted = 0;
    delivered_counted = 0;
    offered_overhead_counted = 0;
    words_lost_to_reset = 0;
    latency_max_ns = 0.0;
    check_txs = 1;
    outputs_defined = 0;
    core_cycles = 0;
    unlocked_mismatches = 0;
    arm_reads = 0;
    ready_mode = 0;
    ready_percent = 50;
    ready_value = 1;
    stall_previous = 0;
    packet_id = -1;
    delivered_management_blocks = 0;
    expected_management_blocks = 0;
    alarm_hold_until = 0.0;
    core_rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_mode = 0;
    mgt_tready = 1;
    ring_in_valid = 0;
    ring_in_response = 0;
    ring_in_write = 0;
    ring_in_node = 0;
    ring_in_address = 0;
    ring_in_data = 0;
    ring_in_status = 0;
    bench_state = PREPARED;
  end

  // lane drivers

  // lane data change on the falling edge of the source clock, so that the gated slice clock
  // never races them.

  function automatic void account(int instance_index);
    if (generator[instance_index].kind == KIND_DATA && window_open) offered_counted++;
    if (generator[instance_index].kind == KIND_OVERHEAD && window_open) offered_overhead_counted++;
  endfunction

  function automatic void remember(int lane, block_t b, longint time_ps);
    if (record_blocks) block_time[lane][b] = time_ps;
  endfunction

  function automatic void drive_port(int p);
    block_t lanes [4];
    longint time_ps;
    time_ps = now_ps();
    for (int j = 0; j < 4; j++) begin
      int instance_index;
      instance_index = 4 * p + ((j - int'(transmit_rotation[p])) & 3);
      lanes[j] = generator[instance_index].next();
      account(instance_index);
      lane_value[4 * p + j] = lanes[j];
      remember(4 * p + j, lanes[j], time_ps);
    end
    if (port_reset_n[p]) begin
      bit moved;
      moved = phy[p].advance();
      for (int k = 0; k < 4; k++) begin
        if (moved) model[4 * p + k].move(time_ps);
        model[4 * p + k].push(lanes[phy[p].source_lane(k)], model_arm[4 * p + k], time_ps);
      end
      phy[p].push(lanes);
    end
  endfunction

  function automatic void drive_lane(int i);
    block_t b;
    longint time_ps;
    time_ps = now_ps();
    b = generator[i].next();
    account(i);
    lane_value[i] = b;
    remember(i, b, time_ps);
    if (port_reset_n[i / 4]) model[i].push(b, model_arm[i], time_ps);
  endfunction

  for (genvar p = 0; p < 4; p++) begin : port_drivers
    always @(negedge port_tick[p]) if (bench_state == PREPARED && port_mode[p] === 1'b1) drive_port(p);
  end

  for (genvar i = 0; i < 16; i++) begin : lane_drivers
    always @(negedge lane_tick[i]) if (bench_state == PREPARED && port_mode[i / 4] === 1'b0) drive_lane(i);
  end

  // port 0 after a change of r

  bit lane_clients;
  longint lane_clients_from_ps;
  longint client_blocks;
  longint foreign_blocks;
  longint foreign_count [4];
  bit calendar_dropped [4];
  int calendar_return_frame [4];
  int source_after [4];

  initial begin
    lane_clients = 0;
    lane_clients_from_ps = 0;
    client_blocks = 0;
    foreign_blocks = 0;
    for (int k = 0; k < 4; k++) begin
      foreign_count[k] = 0;
      calendar_dropped[k] = 0;
      calendar_return_frame[k] = -1;
      source_after[k] = k;
    end
  end

  function automatic int sending_lane(block_t b);
    for (int lane = 0; lane < 4; lane++) if (block_time[lane].exists(b)) return lane;
    return -1;
  endfunction

  // lane j sends generator j, so its calendars are those of generator j
  function automatic int calendar_lane(logic [15:0] client);
    for (int lane = 0; lane < 4; lane++)
      for (int s = 0; s < SLOTS; s++)
        if (generator[lane].calendar[0][s] == client || generator[lane].calendar[1][s] == client) return lane;
    return -1;
  endfunction

  function automatic void check_client_lane(int i);
    int lane;
    int owner;
    bit counted;
    if (fab_valid[i] !== 1'b1) return;
    lane = sending_lane(fab_block[i]);
    owner = calendar_lane(fab_client[i]);
    counted = lane_clients_from_ps > 0 && now_ps() >= lane_clients_from_ps;
    if (counted) client_blocks++;
    if (lane == owner) return;
    if (counted) foreign_blocks++;
    foreign_count[i]++;
    if (foreign_count[i] == 1)
      fail($sformatf("slice %0d delivered %h from lane %0d with client %h of lane %0d's calendar", i, fab_block[i], lane, fab_client[i], owner));
    else errors++;
  endfunction

  function automatic void track_calendar_return(int i);
    if (lane_clients_from_ps == 0 || now_ps() < lane_clients_from_ps) return;
    if (txs_locked[i] === 1'b0) calendar_dropped[i] = 1;
    else if (txs_locked[i] === 1'b1 && calendar_dropped[i] && calendar_return_frame[i] < 0)
      calendar_return_frame[i] = generator[source_after[i]].absolute_frame();
  endfunction

  // core clock checks

  function automatic track_t track_update(track_t t, bit value);
    if (value != t.value) begin
      t.previous = t.value;
      t.value = value;
      t.changed = now_ns();
    end
    return t;
  endfunction

  function automatic bit track_allows(track_t t, logic value, real window);
    if (value === t.value) return 1;
    if (value === t.previous && now_ns() - t.changed <= window) return 1;
    return 0;
  endfunction

  function automatic bit port_quiet(int r);
    if (!reset_seen[r]) return 0;
    if (reset_low_cycles[r] >= 4) return 1;
    if (reset_low_cycles[r] == 0 && reset_high_cycles[r] <= 5) return 1;
    return 0;
  endfunction

  function automatic void move_words(int i);
    slice_word_t w;
    while (model[i].words.size() > 0) begin
      w = model[i].words.pop_front();
      if (suspended[i]) continue;
      if (w.valid) expected[i].push_back(w);
      else if (w.abort) messages[i].cut();
      else messages[i].management(w.block);
    end
  endfunction

  function automatic bit same_word(slice_word_t w, int i);
    return fab_block[i] === w.block && fab_client[i] === w.client && fab_multiframe[i] === w.multiframe;
  endfunction

  // inside the first core cycles of a second core reset, words from before it may still leave
  function automatic void check_suspended_word(int i);
    int p;
    bit found;
    longint since_ps;
    p = i / 4;
    found = 0;
    since_ps = (core_rst_n === 1'b0 && reset_low_cycles[4] < 4) ? suspended_before_ps : suspended_since_ps;
    for (int lane = 4 * p; lane < 4 * p + 4; lane++) begin
      if (!block_time[lane].exists(fab_block[i])) continue;
      if (block_time[lane][fab_block[i]] > since_ps) found = 1;
      else fail($sformatf("slice %0d delivered %h, sent at %0.3f ns before the reset at %0.3f ns", i, fab_block[i],
                          real'(block_time[lane][fab_block[i]]) / 1000.0, real'(since_ps) / 1000.0));
    end
    if (!found) fail($sformatf("slice %0d delivered %h, which was not sent after the reset", i, fab_block[i]));
  endfunction

  function automatic void check_fabric(int i);
    slice_word_t w;
    int match;
    if (!outputs_defined) begin
      expected[i].delete();
      return;
    end
    if (fab_valid[i] === 1'b1) begin
      resumed[i]++;
      if (port_quiet(i / 4) || port_quiet(4)) fail($sformatf("slice %0d valid inside the reset window", i));
      if (suspended[i] && !(core_rst_n === 1'b0 && reset_low_cycles[4] < 4 && expected[i].size() > 0)) begin
        check_suspended_word(i);
        return;
      end
      match = -1;
      for (int k = 0; k < expected[i].size() && k < 64; k++) begin
        if (same_word(expected[i][k], i)) begin
          match = k;
          break;
        end
      end
      if (match < 0) begin
        if (expected[i].size() > 0)
          fabric_failing[i] = fail_run(fabric_failing[i],
              $sformatf("slice %0d delivered %h client %h marker %0d, expected %h client %h marker %0d",
                        i, fab_block[i], fab_client[i], fab_multiframe[i], expected[i][0].block,
                        expected[i][0].client, expected[i][0].multiframe));
        else
          fabric_failing[i] = fail_run(fabric_failing[i],
              $sformatf("slice %0d delivered %h client %h with nothing expected", i, fab_block[i], fab_client[i]));
        return;
      end
      fabric_failing[i] = 0;
      late_failing[i] = 0;
      if (match > 0) fail($sformatf("slice %0d lost %0d blocks before %h", i, match, fab_block[i]));
      for (int k = 0; k < match; k++) void'(expected[i].pop_front());
      w = expected[i].pop_front();
      if (real'(now_ps() - w.index) / 1000.0 > latency_max_ns) latency_max_ns = real'(now_ps() - w.index) / 1000.0;
      if (w.index >= window_start_ps && w.index < window_end_ps && window_start_ps > 0) delivered_counted++;
      delivered_blocks[i]++;
      if (!calendar_seen[i] || last_calendar[i] != w.calendar) calendar_age[i] = 0;
      calendar_seen[i] = 1;
      last_calendar[i] = w.calendar;
    end else if (fab_valid[i] !== 1'b0) begin
      fail($sformatf("slice %0d fab valid unknown", i));
    end else if (fab_multiframe[i] !== 1'b0) begin
      fail($sformatf("slice %0d multiframe marker %b without a valid block", i, fab_multiframe[i]));
    end
    if (!suspended[i] && expected[i].size() > 0 && real'(now_ps() - expected[i][0].index) / 1000.0 > LATENCY_LIMIT_NS * time_scale) begin
      if (!clock_stopped[i])
        late_failing[i] = fail_run(late_failing[i],
            $sformatf("slice %0d block %h not delivered within %0.1f ns", i, expected[i][0].block, LATENCY_LIMIT_NS * time_scale));
      void'(expected[i].pop_front());
    end
  endfunction

  function automatic void check_status(int i);
    bit locked;
    locked = model[i].calendar_locked;
    if (last_model_locked[i] && !locked) messages[i].cut();
    if (!last_model_locked[i] && locked) calendar_seen[i] = 0;
    last_model_locked[i] = locked;
    locked_track[i] = track_update(locked_track[i], locked);
    request_track[i] = track_update(request_track[i], model[i].pin_request());
    acknowledge_track[i] = track_update(acknowledge_track[i], model[i].pin_acknowledge());

    // CR and CA against the pins' own lock in every cycle, with one line for each run of bad cycles
    if (outputs_defined && txs_locked[i] === 1'b0) begin
      unlocked_cycles[i]++;
      if (txs_request[i] !== 1'b0 || txs_acknowledge[i] !== 1'b0) begin
        unlocked_mismatches++;
        if (unlocked_mismatch[i]) errors++;
        else fail($sformatf("slice %0d txs request %b acknowledge %b while txs locked 0", i, txs_request[i], txs_acknowledge[i]));
        unlocked_mismatch[i] = 1;
      end else begin
        unlocked_mismatch[i] = 0;
      end
    end else begin
      unlocked_mismatch[i] = 0;
    end

    if (!check_txs || suspended[i] || clock_stopped[i] || !outputs_defined || reset_low_cycles[4] > 0 || reset_high_cycles[4] < 40) return;
    if (!track_allows(locked_track[i], txs_locked[i], STATUS_WINDOW_NS * time_scale))
      txs_failing[i][0] = fail_run(txs_failing[i][0], $sformatf("slice %0d txs locked %b, calendar lock %0d", i, txs_locked[i], locked));
    else txs_failing[i][0] = 0;
    if (txs_locked[i] !== 1'b0 && !track_allows(request_track[i], txs_request[i], STATUS_WINDOW_NS * time_scale))
      txs_failing[i][1] = fail_run(txs_failing[i][1],
          $sformatf("slice %0d txs request %b, validated CR %0d in calendar lock %0d", i, txs_request[i], model[i].request, locked));
    else txs_failing[i][1] = 0;
    if (txs_locked[i] !== 1'b0 && !track_allows(acknowledge_track[i], txs_acknowledge[i], STATUS_WINDOW_NS * time_scale))
      txs_failing[i][2] = fail_run(txs_failing[i][2],
          $sformatf("slice %0d txs acknowledge %b, validated CA %0d in calendar lock %0d", i, txs_acknowledge[i], model[i].acknowledge, locked));
    else txs_failing[i][2] = 0;
    if (locked && calendar_seen[i]) begin
      calendar_age[i]++;
      if (calendar_age[i] > 3 && txs_calendar[i] !== last_calendar[i])
        txs_failing[i][3] = fail_run(txs_failing[i][3],
            $sformatf("slice %0d txs calendar %b, last word delivered under %0d", i, txs_calendar[i], last_calendar[i]));
      else txs_failing[i][3] = 0;
    end
  endfunction

  function automatic void check_groups();
    bit locked [INSTANCES];
    bit request [INSTANCES];
    bit in_use [INSTANCES];
    real window_ns;
    for (int i = 0; i < 16; i++) begin
      locked[i] = model[i].calendar_locked;
      request[i] = model[i].request;
      in_use[i] = model[i].in_use;
    end
    for (int i = 0; i < 16; i++) model_arm[i] = group_arm(registers, i, locked, request, in_use);

    window_ns = real'(registers.group_window) * CORE_PERIOD_PS / 1000.0;
    for (int i = 0; i < 16; i++) begin
      int g;
      g = registers.group_of(i);
      if (model[i].switches != switch_seen[i]) begin
        switch_seen[i] = model[i].switches;
        if (registers.member(i)) begin
          if (!group_window_running[g]) begin
            group_window_running[g] = 1;
            group_window_started[g] = now_ns();
            for (int k = 0; k < 16; k++) group_switched[g][k] = 0;
          end
          group_switched[g][i] = 1;
        end
      end
      if (model[i].unarmed_changes != unarmed_seen[i]) begin
        unarmed_seen[i] = model[i].unarmed_changes;
        if (registers.member(i)) alarm_model[g] = 1;
      end
    end
    for (int g = 0; g < 8; g++) begin
      bit all;
      if (!group_window_running[g]) continue;
      all = 1;
      for (int i = 0; i < 16; i++)
        if (registers.member(i) && registers.group_of(i) == g && !group_switched[g][i]) all = 0;
      if (all) group_window_running[g] = 0;
      else if (now_ns() - group_window_started[g] > window_ns) begin
        alarm_model[g] = 1;
        group_window_running[g] = 0;
      end
    end
    for (int g = 0; g < 8; g++) begin
      alarm_track[g] = track_update(alarm_track[g], alarm_model[g]);
      if (!outputs_defined || now_ns() < alarm_hold_until || reset_low_cycles[4] > 0) continue;
      if (!track_allows(alarm_track[g], txs_group_alarm[g], ALARM_WINDOW_NS * time_scale))
        fail($sformatf("group %0d alarm %b, expected %0d", g, txs_group_alarm[g], alarm_model[g]));
    end
  endfunction

  function automatic bit packet_matches(message_record m);
    if (m.blocks.size() != packet_data.size()) return 0;
    foreach (m.blocks[k]) begin
      if (m.blocks[k][63:0] !== packet_data[k]) return 0;
      if ((m.blocks[k][65:64] == HEADER_CONTROL) != packet_user[k]) return 0;
    end
    return 1;
  endfunction

  function automatic void finish_packet();
    message_record m;
    int t;
    bit matched;
    t = packet_id;
    matched = 0;
    if (suspended[t]) begin
      fail($sformatf("management packet from instance %0d while its slice state is unknown", t));
    end else begin
      while (messages[t].messages.size() > 0) begin
        m = messages[t].messages.pop_front();
        if (!m.committed) continue;
        if (packet_matches(m)) begin
          matched = 1;
          delivered_messages[t].push_back(m.number);
          delivered_management_blocks += packet_data.size();
          break;
        end
        if (!full_possible[t]) break;
        full_drops[t]++;
      end
      if (!matched) fail($sformatf("management packet of %0d beats from instance %0d equals no message sent", packet_data.size(), t));
    end
    packet_data.delete();
    packet_user.delete();
    packet_id = -1;
  endfunction

  function automatic void check_management();
    bit ready;
    if (reset_low_cycles[4] > 0 || !outputs_defined) begin
      packet_data.delete();
      packet_user.delete();
      packet_id = -1;
      stall_previous = 0;
      if (outputs_defined && reset_low_cycles[4] >= 4 && mgt_tvalid !== 1'b0) fail("mgt_tvalid high during core reset");
      mgt_tready = ready_value;
      return;
    end
    if (stall_previous) begin
      if (mgt_tvalid !== 1'b1 || mgt_tdata !== stall_data || mgt_tlast !== stall_last ||
          mgt_tuser !== stall_user || mgt_tid !== stall_id)
        fail("management beat changed while tready was low");
    end
    if (outputs_defined && (mgt_tvalid !== 1'b0 && mgt_tvalid !== 1'b1)) fail("mgt_tvalid unknown");
    case (ready_mode)
      0: ready = 1;
      1: ready = ($urandom_range(0, 99) < ready_percent);
      default: ready = 0;
    endcase
    ready_value = ready;
    mgt_tready = ready;
    if (mgt_tvalid === 1'b1 && ready) begin
      if (packet_id < 0) packet_id = int'(mgt_tid);
      else if (int'(mgt_tid) != packet_id) fail($sformatf("mgt_tid changed from %0d to %0d inside a packet", packet_id, mgt_tid));
      packet_data.push_back(mgt_tdata);
      packet_user.push_back(mgt_tuser);
      if (mgt_tlast === 1'b1) finish_packet();
      else if (packet_data.size() > MESSAGE_LIMIT) begin
        fail("management packet longer than 56 beats");
        packet_data.delete();
        packet_user.delete();
        packet_id = -1;
      end
    end
    stall_previous = (mgt_tvalid === 1'b1) && !ready;
    stall_data = mgt_tdata;
    stall_last = mgt_tlast;
    stall_user = mgt_tuser;
    stall_id = mgt_tid;
  endfunction

  function automatic void count_resets();
    logic pins [5];
    for (int p = 0; p < 4; p++) pins[p] = port_reset_n[p];
    pins[4] = core_rst_n;
    for (int r = 0; r < 5; r++) begin
      if (pins[r] === 1'b0) begin
        if (reset_low_cycles[r] < 1000000) reset_low_cycles[r]++;
        reset_high_cycles[r] = 0;
        reset_seen[r] = 1;
      end else begin
        reset_low_cycles[r] = 0;
        if (reset_high_cycles[r] < 1000000) reset_high_cycles[r]++;
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (reset_low_cycles[i / 4] == 4 || reset_low_cycles[4] == 4) begin
        words_lost_to_reset += expected[i].size();
        expected[i].delete();
      end
      if (reset_low_cycles[i / 4] == 4 && reset_low_cycles[4] == 0) suspended[i] = 0;
    end
  endfunction

  always @(negedge core_tick) if (bench_state == PREPARED) begin
    core_cycles++;
    count_resets();
    if (core_rst_n === 1'b1 && reset_high_cycles[4] > 20) outputs_defined = 1;
    check_groups();
    for (int i = 0; i < 16; i++) begin
      move_words(i);
      check_fabric(i);
      check_status(i);
    end
    if (lane_clients) begin
      for (int i = 0; i < 4; i++) begin
        check_client_lane(i);
        track_calendar_return(i);
      end
    end
    check_management();
    if (window_armed) begin
      bit all;
      all = 1;
      for (int i = 0; i < 16; i++) if (txs_locked[i] !== 1'b1) all = 0;
      if (all) begin
        window_armed = 0;
        window_open = 1;
        window_start_ps = now_ps();
        window_end_ps = 64'h7FFF_FFFF_FFFF_FFFF;
        note("every slice reports calendar lock");
      end
    end
  end

  // register ring agent

  slot_t ring_queue [$];
  slot_t ring_sent;
  slot_t ring_responses [$];
  bit background_traffic;
  int fill_slots;
  bit own_pending;
  slot_t own_request;
  real own_since;
  real last_completion;
  real core_low_last;
  real core_fall_time;
  real ring_reset_last;
  bit ring_check;

  initial begin
    ring_sent = '0;
    background_traffic = 0;
    fill_slots = 0;
    own_pending = 0;
    own_request = '0;
    own_since = 0.0;
    last_completion = -1000.0;
    core_low_last = 0.0;
    core_fall_time = 0.0;
    ring_reset_last = 0.0;
    ring_check = 0;
  end

  function automatic slot_t ring_output();
    return {ring_out_valid, ring_out_response, ring_out_write, ring_out_node, ring_out_address, ring_out_data, ring_out_status};
  endfunction

  function automatic slot_t other_slot();
    slot_t s;
    s = slot_t'({$urandom, $urandom});
    s.valid = 1;
    if (!s.response || $urandom_range(0, 3) != 0) begin
      while (s.node == NODE) s.node = 4'($urandom);
    end
    return s;
  endfunction

  function automatic bit core_reset_possible();
    return core_rst_n !== 1'b1 || now_ns() - core_low_last < 40.0;
  endfunction

  function automatic bit core_reset_certain();
    return core_rst_n === 1'b0 && now_ns() - core_fall_time > 12.0;
  endfunction

  function automatic void check_response_fields(slot_t out, slot_t request);
    logic [1:0] decode;
    decode = registers.decode(request.address);
    if (out.status == STATUS_CORE_RESET) begin
      if (!core_reset_possible()) fail($sformatf("ring response status 1 for %h without a core reset", request.address));
      if (out.data != 0) fail("ring core reset response carries data");
    end else if (out.status != decode) begin
      fail($sformatf("ring response status %0d for address %h, expected %0d", out.status, request.address, decode));
    end else if ((request.write || decode == STATUS_DECODE) && out.data != 0) begin
      fail($sformatf("ring response to a write or a decode error carries data %h", out.data));
    end
  endfunction

  function automatic void ring_compare(slot_t in, slot_t out);
    bit reset_window;
    reset_window = ring_rst_n !== 1'b1 || now_ns() - ring_reset_last < 12.0;
    if (reset_window) begin
      own_pending = 0;
      return;
    end
    if (!ring_check) return;
    if (in.valid && (in.response || in.node != NODE)) begin
      if (out !== in) fail($sformatf("ring slot %h for another node came out as %h", in, out));
      return;
    end
    if (in.valid) begin
      if (out.valid === 1'b0) begin
        if (own_pending) fail($sformatf("ring request %h taken while an earlier one is open", in.address));
        if (core_reset_certain()) fail("ring request taken during core reset");
        own_pending = 1;
        own_request = in;
        own_since = now_ns();
      end else if (out.response === 1'b1 && out.node == NODE && out.address == in.address && out.write == in.write &&
                   out.data == 0 && (out.status == STATUS_CORE_RESET || out.status == STATUS_BUSY)) begin
        if (out.status == STATUS_BUSY && !own_pending && now_ns() - last_completion > 40.0)
          fail($sformatf("ring busy response for %h while idle", in.address));
        if (out.status == STATUS_CORE_RESET && !core_reset_possible())
          fail($sformatf("ring core reset response for %h without a core reset", in.address));
        if (out.status == STATUS_BUSY && core_reset_certain())
          fail("ring busy response during core reset");
        ring_responses.push_back(out);
      end else begin
        fail($sformatf("ring request %h for this node came out as %h", in, out));
      end
      return;
    end
    if (out.valid === 1'b1) begin
      if (own_pending && out.response && out.node == NODE && out.address == own_request.address &&
          out.write == own_request.write) begin
        check_response_fields(out, own_request);
        ring_responses.push_back(out);
        own_pending = 0;
        last_completion = now_ns();
      end else begin
        fail($sformatf("ring slot %h appeared in an empty slot", out));
      end
    end else if (out.valid !== 1'b0) begin
      fail("ring_out_valid unknown");
    end
  endfunction

  always @(negedge ring_tick) if (bench_state == PREPARED) begin
    slot_t next;
    if (core_rst_n !== 1'b1) core_low_last = now_ns();
    if (ring_rst_n !== 1'b1) ring_reset_last = now_ns();
    ring_compare(ring_sent, ring_output());
    next = '0;
    if (ring_rst_n === 1'b1 && ring_queue.size() > 0) next = ring_queue.pop_front();
    else if (fill_slots > 0) begin
      next = other_slot();
      fill_slots--;
    end else if (background_traffic && $urandom_range(0, 2) == 0) next = other_slot();
    {ring_in_valid, ring_in_response, ring_in_write, ring_in_node, ring_in_address, ring_in_data, ring_in_status} = next;
    ring_sent = next;
  end

  always @(negedge core_rst_n) core_fall_time = now_ns();

  task automatic ring_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic [1:0] status, input bit retry = 1);
    slot_t request;
    slot_t response;
    int waited;
    request = '0;
    request.valid = 1;
    request.write = write;
    request.node = NODE;
    request.address = address;
    request.data = data;
    forever begin
      ring_responses.delete();
      ring_queue.push_back(request);
      waited = 0;
      while (ring_responses.size() == 0 && waited < 1000) begin
        @(negedge ring_tick);
        waited++;
      end
      if (ring_responses.size() == 0) begin
        fail($sformatf("no ring response for address %h", address));
        read_data = '0;
        status = STATUS_DECODE;
        return;
      end
      response = ring_responses.pop_front();
      read_data = response.data;
      status = response.status;
      if (!(retry && status == STATUS_BUSY)) break;
    end
    if (write && status == STATUS_OK) registers.write(address, data);
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic [1:0] status;
    ring_access(1, address, data, ignored, status);
    if (status != registers.decode(address)) fail($sformatf("ring write of %h gave status %0d", address, status));
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring_access(0, address, '0, data, status);
    if (status != registers.decode(address)) fail($sformatf("ring read of %h gave status %0d", address, status));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== value) fail($sformatf("%s at %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic expect_fixed(input logic [11:0] address);
    logic [31:0] value;
    if (!registers.fixed_read(address, value)) begin
      fail($sformatf("register %h has no fixed value", address));
      return;
    end
    expect_register(address, value, "register");
  endtask

  function automatic logic [11:0] slice_address(int i, logic [2:0] k);
    return ADDRESS_PARTITION + 12'(64 * (i / 4)) + 12'(8 * (i % 4)) + 12'(k);
  endfunction

  function automatic logic [11:0] port_address(int p, logic [5:0] a);
    return ADDRESS_PARTITION + 12'(64 * p) + 12'(a);
  endfunction

  // status registers are compared after a settling read, because they move with the traffic

  task automatic expect_slice_status(int i);
    logic [31:0] data;
    logic [7:0] wanted;
    for (int attempt = 0; attempt < 2; attempt++) begin
      ring_read(slice_address(i, SLICE_STATUS), data);
      wanted = model[i].status_bits(model_arm[i]);
      if (data == {24'd0, wanted}) return;
      #(50.0 * time_scale);
    end
    fail($sformatf("slice %0d SLICE_STATUS %h, expected %h", i, data, wanted));
  endtask

  task automatic expect_slice_ids(int i, logic [7:0] instance_number, logic [19:0] group_number);
    if (model[i].instance_number != instance_number || model[i].group_number != group_number)
      fail($sformatf("reference model of slice %0d holds instance %0d group %h, stimulus sends %0d %h", i,
                     model[i].instance_number, model[i].group_number, instance_number, group_number));
    expect_register(slice_address(i, SLICE_IDS), {4'd0, group_number, instance_number}, $sformatf("slice %0d SLICE_IDS", i));
  endtask

  task automatic expect_port_status(int p, bit locked, logic [1:0] rotation, bit mode);
    expect_register(port_address(p, PORT_STATUS), {28'd0, mode, rotation, locked}, $sformatf("port %0d PORT_STATUS", p));
  endtask

  task automatic expect_counters(int i);
    expect_register(slice_address(i, SLICE_CRC_ERRORS), 32'(model[i].crc_error_events - crc_base[i]), $sformatf("slice %0d CRC_ERRORS", i));
    expect_register(slice_address(i, SLICE_LOCK_LOSSES), 32'(model[i].lock_loss_events - loss_base[i]), $sformatf("slice %0d LOCK_LOSSES", i));
  endtask

  task automatic clear_counters(int i);
    ring_write(slice_address(i, SLICE_CRC_ERRORS), 32'hFFFF_FFFF);
    crc_base[i] = model[i].crc_error_events;
    ring_write(slice_address(i, SLICE_LOCK_LOSSES), 32'h1);
    loss_base[i] = model[i].lock_loss_events;
  endtask

  // sequencing tasks

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_tick);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_tick);
  endtask

  // returns once the stream of instance i has sent overhead block 3 of the frame
  task automatic wait_frame(int i, int frame);
    int limit;
    limit = 0;
    while ((generator[i].absolute_frame() < frame ||
            (generator[i].absolute_frame() == frame && generator[i].position < 2 * generator[i].spacing + 4)) &&
           limit < 400000) begin
      @(negedge core_tick);
      limit++;
    end
  endtask

  task automatic wait_all_frames(int frame);
    for (int i = 0; i < 16; i++) if (generator[i].running && !clock_stopped[i]) wait_frame(i, frame);
  endtask

  task automatic stop_lane_clock(int i);
    clock_stopped[i] = 1;
    clock_running[4 + i] = 0;
  endtask

  task automatic start_lane_clock(int i);
    clock_running[4 + i] = 1;
    #(STATUS_WINDOW_NS * time_scale);
    clock_stopped[i] = 0;
  endtask

  // lane clocks of slices where (i + i / 4) has the given parity, a checkerboard over the ports
  task automatic stop_lane_clocks(int parity);
    for (int i = 0; i < 16; i++) if ((i + i / 4) % 2 == parity) stop_lane_clock(i);
  endtask

  task automatic start_lane_clocks(int parity);
    for (int i = 0; i < 16; i++) if ((i + i / 4) % 2 == parity) clock_running[4 + i] = 1;
    #(STATUS_WINDOW_NS * time_scale);
    for (int i = 0; i < 16; i++) if ((i + i / 4) % 2 == parity) clock_stopped[i] = 0;
  endtask

  task automatic expect_resumed(string what);
    for (int i = 0; i < 16; i++)
      if (resumed[i] == 0) fail($sformatf("slice %0d delivered no block after %s", i, what));
  endtask

  // the channels finish their open messages, then the buffers drain
  task automatic settle_management();
    bit idle;
    for (int i = 0; i < 16; i++) generator[i].finish_management();
    for (int limit = 0; limit < 100; limit++) begin
      idle = 1;
      for (int i = 0; i < 16; i++) if (generator[i].running && !generator[i].management_idle()) idle = 0;
      if (idle) break;
      #(FRAME_NS * time_scale);
    end
    ready_mode = 0;
    #(300.0 * time_scale);
  endtask

  task automatic set_rounds(int rounds);
    for (int i = 0; i < 16; i++) begin
      model[i].set_rounds(rounds);
      generator[i].rounds = rounds;
      generator[i].spacing = 1 + SLOTS * rounds;
      generator[i].length = 8 * generator[i].spacing;
    end
  endtask

  task automatic power_up(input bit mode400 [4], input bit write_rounds = 1);
    for (int p = 0; p < 4; p++) begin
      port_mode[p] = mode400[p];
      port_reset_n[p] = 0;
    end
    core_rst_n = 0;
    ring_rst_n = 0;
    for (int c = 0; c < CLOCKS; c++) clock_running[c] = 1;
    #40;
    core_rst_n = 1;
    ring_rst_n = 1;
    registers.reset();
    wait_ring(6);
    ring_check = 1;
    if (write_rounds) begin
      ring_write(ADDRESS_FRAME_ROUNDS, 32'd1);
      expect_register(ADDRESS_FRAME_ROUNDS, 32'd1, "FRAME_ROUNDS");
    end
  endtask

  task automatic start_port(int p);
    for (int k = 0; k < 4; k++) begin
      int i;
      i = 4 * p + k;
      model[i].reset();
      generator[i].start(lane_start_frame[i], START_POSITION + lane_skew[i]);
      suspended[i] = 0;
    end
    phy[p].reset();
    port_reset_n[p] = 1;
    note($sformatf("port %0d reset released", p));
  endtask

  task automatic reset_port(int p);
    port_reset_n[p] = 0;
    note($sformatf("port %0d reset asserted", p));
    for (int k = 0; k < 4; k++) begin
      int i;
      i = 4 * p + k;
      move_words(i);
      messages[i].cut();
      generator[i].stop();
      model[i].reset();
      calendar_seen[i] = 0;
    end
    phy[p].reset();
  endtask

  task automatic suspend_all();
    suspended_before_ps = suspended[0] ? suspended_since_ps : now_ps();
    suspended_since_ps = now_ps();
    for (int i = 0; i < 16; i++) begin
      move_words(i);
      suspended[i] = 1;
      messages[i].clear();
      messages[i].messages.delete();
      delivered_messages[i].delete();
      full_drops[i] = 0;
    end
  endtask

  task automatic stop_port_clocks(int p);
    clock_running[p] = 0;
    for (int l = 0; l < 4; l++) clock_running[4 + 4 * p + l] = 0;
  endtask

  task automatic wait_calendar_lock(input int first, input int last, input real limit_ns);
    real started;
    bit all;
    started = now_ns();
    forever begin
      all = 1;
      for (int i = first; i <= last; i++) if (txs_locked[i] !== 1'b1) all = 0;
      if (all) break;
      if (now_ns() - started > limit_ns) begin
        fail($sformatf("slices %0d to %0d not in calendar lock after %0.0f ns", first, last, limit_ns));
        break;
      end
      @(negedge core_tick);
    end
  endtask

  task automatic expect_model_lock(int i, bit frame, bit multiframe, bit calendar);
    if (model[i].frame_locked != frame || model[i].multiframe_locked != multiframe || model[i].calendar_locked != calendar)
      fail($sformatf("reference model of slice %0d in lock %0d%0d%0d, stimulus intends %0d%0d%0d", i,
                     model[i].frame_locked, model[i].multiframe_locked, model[i].calendar_locked, frame, multiframe, calendar));
  endtask

  task automatic queue_traffic(int i, int blocks);
    block_t message [$];
    int sent;
    sent = 0;
    while (sent < blocks) begin
      build_message(message, $urandom_range(0, 12), terminate_type($urandom_range(0, 7)), $urandom_range(0, 3) == 0);
      generator[i].queue_message(message);
      sent += message.size();
      repeat ($urandom_range(0, 2)) generator[i].management.push_back({HEADER_CONTROL, 56'h0, TYPE_IDLE});
    end
  endtask

  task automatic drain(real time_ns);
    ready_mode = 0;
    #(time_ns);
  endtask

  task automatic final_checks();
    settle_management();
    for (int i = 0; i < 16; i++) begin
      if (suspended[i]) continue;
      foreach (messages[i].messages[k])
        if (messages[i].messages[k].committed && !full_possible[i])
          fail($sformatf("management message %0d of instance %0d was never delivered", messages[i].messages[k].number, i));
    end
  endtask

  task automatic expect_management_counters(int i, int extra_drops);
    expect_register(ADDRESS_MGT_MESSAGES + 12'(i), 32'(delivered_messages[i].size()), $sformatf("MGT_MESSAGES[%0d]", i));
    expect_register(ADDRESS_MGT_DROPPED + 12'(i), 32'(messages[i].dropped + full_drops[i] + extra_drops), $sformatf("MGT_DROPPED[%0d]", i));
  endtask

  task automatic clear_management_counters();
    for (int i = 0; i < 16; i++) begin
      ring_write(ADDRESS_MGT_DROPPED + 12'(i), 32'h0);
      ring_write(ADDRESS_MGT_MESSAGES + 12'(i), 32'h0);
      messages[i].dropped = 0;
      messages[i].committed = 0;
      delivered_messages[i].delete();
      full_drops[i] = 0;
    end
  endtask

  task automatic report_run();
    longint port_totals [4];
    for (int p = 0; p < 4; p++) begin
      port_totals[p] = 0;
      for (int l = 0; l < 4; l++) port_totals[p] += delivered_blocks[4 * p + l];
    end
    $display("FIGURE cycles %0d", core_cycles);
    $display("FIGURE latency_max_ns %0.3f", latency_max_ns);
    note($sformatf("data blocks delivered per port %0d %0d %0d %0d, management blocks %0d, lost to resets %0d",
                   port_totals[0], port_totals[1], port_totals[2], port_totals[3], delivered_management_blocks, words_lost_to_reset));
  endtask

  // runs

  task automatic run_workload();
    bit mode400 [4];
    real measure_ns;
    real end_ns;
    int i;
    mode400 = '{0, 0, 1, 1};
    if (!$value$plusargs("measure_ns=%f", measure_ns)) measure_ns = 1500.0;
    transmit_rotation[2] = 1;
    transmit_rotation[3] = 3;
    for (i = 0; i < 16; i++) begin
      block_t message [$];
      generator[i].shuffle_calendars();

      // half the slices gain calendar lock with B in use, the ppm run takes the other half
      generator[i].c = 1'((i + i / 4) % 2);
      if (i >= 8) begin
        generator[i].instance_field = 8'(i % 4);
        clock_phase_ps[4 + i] = 190.0;
      end else begin
        lane_skew[i] = $urandom_range(0, 40);
      end
      for (int k = 0; k < 25; k++) generator[i].management.push_back({HEADER_CONTROL, 56'h0, TYPE_IDLE});
      build_aborted(message, i[0]);
      generator[i].queue_message(message);
      build_aborted(message, !i[0]);
      generator[i].queue_message(message);
      queue_traffic(i, 400);
    end
    power_up(mode400);
    for (int p = 0; p < 4; p++) start_port(p);
    window_armed = 1;
    wait_calendar_lock(0, 15, 4000.0);
    for (i = 0; i < 16; i++) expect_model_lock(i, 1, 1, 1);
    for (int p = 2; p < 4; p++) expect_port_status(p, 1, transmit_rotation[p], 1);
    end_ns = now_ns() + measure_ns;
    i = 0;
    while (now_ns() < end_ns) begin
      expect_slice_status(i);
      i = (i + 1) % 16;
    end
    window_end_ps = now_ps();
    window_open = 0;
    drain(100.0);
    final_checks();
    if (offered_counted == 0) fail("no data blocks offered in the measurement window");
    else if (delivered_counted == offered_counted) $display("FIGURE throughput_gbps 1600");
    else $display("FIGURE throughput_gbps %0.3f", 1600.0 * real'(delivered_counted) / real'(offered_counted));
    $display("FIGURE data_blocks_offered %0d", offered_counted);
    $display("FIGURE overhead_blocks_offered %0d", offered_overhead_counted);
    expected_management_blocks = 0;
    for (i = 0; i < 16; i++) expected_management_blocks += messages[i].committed_blocks;
    $display("FIGURE management_blocks %0d", delivered_management_blocks);
    if (delivered_management_blocks != expected_management_blocks)
      fail($sformatf("%0d management blocks delivered, %0d expected", delivered_management_blocks, expected_management_blocks));
    if (delivered_management_blocks == 0) fail("no management traffic");
    for (i = 0; i < 16; i++) expect_management_counters(i, 0);

    // each counter clears alone
    for (i = 0; i < 8; i++) begin
      ring_write(ADDRESS_MGT_MESSAGES + 12'(i), 32'h0);
      delivered_messages[i].delete();
      ring_write(ADDRESS_MGT_DROPPED + 12'(i + 8), 32'h0);
      messages[i + 8].dropped = 0;
      expect_management_counters(i, 0);
      expect_management_counters(i + 8, 0);
    end
  endtask

  task automatic run_rotation();
    bit mode400 [4];
    logic [31:0] data;
    bit settled;
    mode400 = '{1, 1, 1, 1};
    for (int p = 0; p < 4; p++) transmit_rotation[p] = 2'(p);
    for (int i = 0; i < 16; i++) begin
      generator[i].instance_field = 8'(i % 4);
      clock_phase_ps[4 + i] = real'($urandom_range(0, 639));
    end
    power_up(mode400);
    for (int p = 0; p < 4; p++) start_port(p);

    // ports 1 to 3 lose their first candidate when PHY lock sets r, so they lock a frame later
    wait_all_frames(START_FRAME + 3);
    for (int i = 0; i < 16; i++) expect_model_lock(i, 1, 0, 0);
    for (int p = 0; p < 4; p++) begin
      if (!phy[p].locked || phy[p].rotation != transmit_rotation[p]) fail($sformatf("reference PHY lock of port %0d not at rotation %0d", p, p));
      expect_port_status(p, 1, transmit_rotation[p], 1);
    end
    for (int i = 0; i < 16; i++) begin
      expect_slice_ids(i, 8'(i % 4), generator[i].group_number);
      expect_slice_status(i);
    end

    // every port moves to the next rotation in mid-frame
    for (int p = 0; p < 4; p++) transmit_rotation[p] = 2'(p + 1);
    for (int p = 0; p < 4; p++) begin
      settled = 0;
      for (int poll = 0; poll < 40 && !settled; poll++) begin
        ring_read(port_address(p, PORT_STATUS), data);
        if (data == {28'd0, 1'b1, transmit_rotation[p], 1'b1}) settled = 1;
        else #50;
      end
      if (!settled) fail($sformatf("port %0d did not relock at rotation %0d, PORT_STATUS %h", p, transmit_rotation[p], data));
    end
    #(3.0 * FRAME_NS);
    for (int i = 0; i < 16; i++) expect_slice_ids(i, 8'(i % 4), generator[i].group_number);

    // one lane at a time sends a wrong instance number, while the other three still agree
    // in the same cycle, and PHY lock must drop and then return at the same rotation
    for (int round = 0; round < 4; round++) begin
      int base;
      base = generator[0].absolute_frame() + 1;
      for (int p = 0; p < 4; p++) begin
        int k;
        k = 4 * p + ((p + round - int'(transmit_rotation[p])) & 3);
        generator[k].instance_field = 8'((k + 1) % 4);
      end
      wait_frame(0, base + 5);
      for (int p = 0; p < 4; p++) begin
        if (phy[p].locked) fail($sformatf("reference PHY lock of port %0d kept with one lane wrong", p));
        expect_port_status(p, 0, transmit_rotation[p], 1);
      end
      for (int i = 0; i < 16; i++) generator[i].instance_field = 8'(i % 4);
      base = generator[0].absolute_frame() + 1;
      wait_frame(0, base);
      for (int p = 0; p < 4; p++) expect_port_status(p, 1, transmit_rotation[p], 1);
    end

    // PORT_STATUS read across the end of a port reset, with the release moved from 1.5 ns before
    // the read enters the ring to 10 ns after it
    for (int step = 0; step < 24; step++)
      for (int p = 0; p < 4; p++) port_status_after_reset(p, -1.5 + 0.5 * real'(step));
    drain(50.0);

    // renumbered instances on port 0
    renumber_instances();
  endtask

  task automatic port_status_after_reset(int p, real delay);
    slot_t probe;
    int waited;
    waited = 0;
    while (!phy[p].locked && waited < 400) begin
      @(negedge core_tick);
      waited++;
    end
    if (!phy[p].locked) fail($sformatf("reference PHY lock of port %0d not regained before its next reset", p));
    reset_port(p);
    #20;
    @(negedge ring_tick);
    probe = '{1, 0, 0, NODE, port_address(p, PORT_STATUS), 32'h0, 2'd0};
    ring_responses.delete();
    if (delay < 0.0) begin
      #(RING_PERIOD_PS / 1000.0 + delay);
      start_port(p);
      @(negedge ring_tick);
      ring_queue.push_back(probe);
    end else begin
      ring_queue.push_back(probe);
      #(delay);
      start_port(p);
    end
    waited = 0;
    while (ring_responses.size() == 0 && waited < 40) begin
      @(negedge ring_tick);
      waited++;
    end
    if (ring_responses.size() != 1 || ring_responses[0].status != STATUS_OK)
      fail($sformatf("PORT_STATUS read at the end of port %0d reset answered %0d responses", p, ring_responses.size()));
    else if (!phy[p].locked && ring_responses[0].data != 32'h8)
      fail($sformatf("port %0d PORT_STATUS %h right after its reset, released %0.2f ns from the read", p, ring_responses[0].data, delay));
  endtask

  task automatic run_ppm();
    bit mode400 [4];
    int ppm [16];
    ppm = '{100, -100, 60, -60, -100, 100, -60, 60, 100, -30, 30, -100, -100, 100, -20, 20};
    mode400 = '{0, 0, 0, 0};
    for (int i = 0; i < 16; i++) begin
      clock_period_ps[4 + i] = 640.0 / (1.0 + real'(ppm[i]) * 1.0e-6);
      clock_phase_ps[4 + i] = real'($urandom_range(0, 639));
      lane_skew[i] = $urandom_range(0, 50);
      generator[i].shuffle_calendars();
      generator[i].c = 1'((i + i / 4 + 1) % 2);
      queue_traffic(i, 200);
    end
    for (int p = 0; p < 4; p++) clock_phase_ps[p] = real'($urandom_range(0, 639));
    clock_phase_ps[CORE_CLOCK] = real'($urandom_range(0, 624));
    power_up(mode400);
    for (int p = 0; p < 4; p++) start_port(p);
    wait_calendar_lock(0, 15, 4000.0);
    for (int i = 0; i < 16; i++) expect_model_lock(i, 1, 1, 1);
    #600;
    for (int i = 0; i < 16; i += 5) expect_slice_status(i);
    drain(100.0);
    final_checks();
  endtask

  task automatic expect_txs(int i, bit locked, bit request, bit acknowledge, string when);
    if (txs_locked[i] !== locked || txs_request[i] !== request || txs_acknowledge[i] !== acknowledge)
      fail($sformatf("slice %0d txs locked %b request %b acknowledge %b %s, expected %0d %0d %0d", i,
                     txs_locked[i], txs_request[i], txs_acknowledge[i], when, locked, request, acknowledge));
  endtask

  task automatic expect_txs_model(string when);
    for (int i = 0; i < 16; i++) begin
      expect_model_lock(i, 1, 1, 1);
      expect_txs(i, 1, model[i].request, model[i].acknowledge, when);
    end
  endtask

  task automatic expect_txs_clear(int cycles, string when);
    repeat (cycles) begin
      @(negedge core_tick);
      for (int i = 0; i < 16; i++) expect_txs(i, 0, 0, 0, when);
    end
  endtask

  // the slices of one parity lose frame lock, the others multiframe lock, in frames 20 to 24
  function automatic void schedule_lock_losses(int multiframe, int parity);
    int base;
    base = FRAMES * multiframe + 20;
    for (int i = 0; i < 16; i++) begin
      if ((i + i / 4) % 2 == parity) begin
        for (int f = base; f < base + 5; f++) generator[i].missing_first[f] = 1;
      end else begin
        generator[i].flipped_omf[base + 1] = 1;
        generator[i].flipped_omf[base + 2] = 1;
      end
    end
  endfunction

  task automatic expect_lock_lost(int frame, bit multiframe, longint unlocked_base [16], string what);
    wait_all_frames(frame);
    for (int i = 0; i < 16; i++) begin
      expect_model_lock(i, 1, multiframe, 0);
      if (!model[i].request || !model[i].acknowledge)
        fail($sformatf("reference model of slice %0d holds CR %0d CA %0d, stimulus sends 1 1", i,
                       model[i].request, model[i].acknowledge));
      expect_txs(i, 0, 0, 0, what);
      if (unlocked_cycles[i] == unlocked_base[i]) fail($sformatf("slice %0d txs locked never read 0 %s", i, what));
    end
  endtask

  // every port restarts in reset, so that the streams begin again at START_FRAME of multiframe 0
  // and the schedules below count from there
  task automatic lock_clear_in_new_modes();
    bit mode400 [4];
    longint unlocked_base [16];
    longint fewest;
    longint total;
    for (int p = 0; p < 4; p++) reset_port(p);
    #20;
    mode400 = '{0, 0, 1, 1};
    transmit_rotation = '{0, 0, 1, 2};
    for (int p = 0; p < 4; p++) port_mode[p] = mode400[p];
    for (int i = 0; i < 16; i++) begin
      generator[i].shuffle_calendars();
      generator[i].instance_field = i >= 8 ? 8'(i % 4) : 8'(i);
      lane_skew[i] = i >= 8 ? 0 : $urandom_range(0, 40);
    end

    // CR and CA set once calendar lock holds, then each cleared for two frames
    for (int i = 0; i < 16; i++) begin
      generator[i].request_change[FRAMES + 20] = 1;
      generator[i].acknowledge_change[FRAMES + 20] = 1;
      if (i % 2 == 0) generator[i].request_change[FRAMES + 23] = 0;
      else generator[i].acknowledge_change[FRAMES + 23] = 0;
      generator[i].request_change[FRAMES + 25] = 1;
      generator[i].acknowledge_change[FRAMES + 25] = 1;
    end
    schedule_lock_losses(2, 0);
    schedule_lock_losses(3, 1);
    #30;
    for (int p = 0; p < 4; p++) start_port(p);
    wait_calendar_lock(0, 15, 4000.0);
    #(STATUS_WINDOW_NS);
    for (int p = 2; p < 4; p++) expect_port_status(p, 1, transmit_rotation[p], 1);
    expect_txs_model("in calendar lock");
    wait_all_frames(FRAMES + 21);
    #(STATUS_WINDOW_NS);
    expect_txs_model("with CR and CA set");
    wait_all_frames(FRAMES + 24);
    #(STATUS_WINDOW_NS);
    for (int i = 0; i < 16; i++)
      if (model[i].request != i[0] || model[i].acknowledge == i[0])
        fail($sformatf("reference model of slice %0d holds CR %0d CA %0d after one was cleared", i,
                       model[i].request, model[i].acknowledge));
    expect_txs_model("with CR or CA cleared");
    wait_all_frames(FRAMES + 26);
    #(STATUS_WINDOW_NS);
    expect_txs_model("with CR and CA set again");

    // frame lock and multiframe lock losses, then the same slices swapped
    unlocked_base = unlocked_cycles;
    expect_lock_lost(2 * FRAMES + 28, 0, unlocked_base, "after the first lock losses");
    wait_calendar_lock(0, 15, 4000.0);
    #(STATUS_WINDOW_NS);
    expect_txs_model("with calendar lock regained");
    unlocked_base = unlocked_cycles;
    expect_lock_lost(3 * FRAMES + 28, 0, unlocked_base, "after the second lock losses");
    wait_calendar_lock(0, 15, 4000.0);
    #(STATUS_WINDOW_NS);
    expect_txs_model("with calendar lock regained twice");
    record_blocks = 1;
    #200;

    // core reset, the slices keep their locks
    @(negedge core_tick);
    #0.1;
    core_rst_n = 0;
    note("core reset asserted");
    suspend_all();
    registers.reset();
    wait_core(2);
    expect_txs_clear(30, "in core reset");
    @(negedge core_tick);
    #0.1;
    core_rst_n = 1;
    wait_core(40);
    expect_txs_model("after the core reset");

    // port reset of every port, FRAME_ROUNDS back at 1023 since the core reset
    unlocked_base = unlocked_cycles;
    @(negedge core_tick);
    #0.1;
    for (int p = 0; p < 4; p++) reset_port(p);
    wait_core(4);
    expect_txs_clear(30, "in port reset");
    ring_write(ADDRESS_FRAME_ROUNDS, 32'd1);
    #20;
    for (int p = 0; p < 4; p++) start_port(p);
    expect_lock_lost(START_FRAME + 6, 1, unlocked_base, "after the port reset");
    wait_calendar_lock(0, 15, 4000.0);
    #(STATUS_WINDOW_NS);
    expect_txs_model("after the port reset");
    drain(100.0);
    final_checks();

    fewest = unlocked_cycles[0];
    total = 0;
    for (int i = 0; i < 16; i++) begin
      total += unlocked_cycles[i];
      if (unlocked_cycles[i] < fewest) fewest = unlocked_cycles[i];
    end
    note($sformatf("txs locked read 0 in %0d core cycles over all slices, at least %0d per slice, with request or acknowledge at 1 in %0d",
                   total, fewest, unlocked_mismatches));
  endtask

  task automatic run_mode_change();
    bit mode400 [4];
    mode400 = '{1, 0, 0, 0};
    transmit_rotation[0] = 2;
    for (int k = 0; k < 4; k++) generator[k].instance_field = 8'(k);
    for (int i = 4; i < 16; i++) begin
      lane_skew[i] = $urandom_range(0, 30);
      queue_traffic(i, 200);
    end
    power_up(mode400);
    for (int p = 0; p < 4; p++) start_port(p);
    wait_frame(0, START_FRAME + 3);
    expect_port_status(0, 1, 2, 1);
    for (int k = 0; k < 4; k++) expect_slice_ids(k, 8'(k), generator[k].group_number);

    // 400G to 4x100G
    reset_port(0);
    #20;
    port_mode[0] = 0;
    for (int k = 0; k < 4; k++) begin
      generator[k].instance_field = 8'h40 + 8'(k);
      lane_skew[k] = 11 * k;
    end
    #30;
    start_port(0);
    for (int k = 0; k < 4; k++) wait_frame(k, START_FRAME + 2);
    for (int k = 0; k < 4; k++) expect_model_lock(k, 1, 0, 0);
    expect_port_status(0, 0, 0, 0);
    for (int k = 0; k < 4; k++) begin
      expect_slice_ids(k, 8'h40 + 8'(k), generator[k].group_number);
      expect_slice_status(k);
    end

    // back to 400G at another rotation
    reset_port(0);
    #20;
    port_mode[0] = 1;
    transmit_rotation[0] = 1;
    for (int k = 0; k < 4; k++) begin
      generator[k].instance_field = 8'(k);
      lane_skew[k] = 0;
      generator[k].shuffle_calendars();
      queue_traffic(k, 200);
    end
    #30;
    start_port(0);
    wait_calendar_lock(0, 15, 4000.0);
    for (int i = 0; i < 16; i++) expect_model_lock(i, 1, 1, 1);
    expect_port_status(0, 1, 1, 1);
    #300;
    drain(100.0);
    final_checks();

    // CR and CA at the pins through lock losses and resets
    lock_clear_in_new_modes();
  endtask

  task automatic run_crc_lock();
    bit mode400 [4];
    int base;
    mode400 = '{0, 0, 0, 0};
    for (int i = 0; i < 16; i++) begin
      lane_skew[i] = $urandom_range(0, 30);
      generator[i].shuffle_calendars();
      generator[i].acknowledge_change[40 + i % 4] = 1;
      generator[i].request_change[42 + i % 3] = 1;
      generator[i].remote_fault_change[45] = 1;
      generator[i].group_change[60] = 20'h5A000 + 20'(i);
      if (i != 1 && i != 4 && i != 6) generator[i].c_change[64] = 1;
      for (int f = 66; f <= 69; f++) generator[i].missing_first[f] = 1;
      generator[i].remote_fault_change[69] = i[0];
      generator[i].acknowledge_change[70] = 0;
      generator[i].request_change[71] = 0;
      generator[i].bad_crc[70] = 1;
      generator[i].flipped_omf[70] = 1;
      generator[i].flipped_omf[71] = 1;
      if (!(i inside {0, 1, 4, 5, 6})) for (int f = 52; f <= 61; f++) generator[i].bad_crc[f] = 1;
    end
    generator[0].bad_crc[54] = 1;
    generator[0].bad_crc[55] = 1;
    generator[0].bad_crc[57] = 1;
    generator[1].corrupt_c[64] = 1;
    for (int f = 56; f <= 60; f++) generator[4].missing_first[f] = 1;
    for (int f = 56; f <= 59; f++) generator[5].missing_first[f] = 1;
    generator[6].bad_crc[53] = 1;
    generator[6].flipped_omf[54] = 1;
    generator[6].flipped_omf[55] = 1;
    begin
      block_t message [$];
      for (int m = 0; m < 8; m++) begin
        build_message(message, 28, terminate_type(m), 0);
        generator[4].queue_message(message);
      end
    end
    queue_traffic(3, 200);
    power_up(mode400);
    for (int p = 0; p < 4; p++) start_port(p);

    wait_all_frames(52);
    for (int i = 0; i < 16; i++) expect_model_lock(i, 1, 1, 1);
    wait_frame(0, 59);
    expect_counters(0);
    clear_counters(0);
    expect_counters(0);
    wait_all_frames(62);
    expect_model_lock(4, 1, 0, 0);
    expect_model_lock(6, 1, 0, 0);
    expect_counters(4);
    expect_counters(5);
    expect_slice_status(6);
    wait_all_frames(65);
    if (model[1].in_use != 0) fail("reference model switched on a C bit from a frame that failed its CRC");
    if (model[2].in_use != 1) fail("reference model did not switch on a valid C change");
    expect_model_lock(4, 1, 1, 0);
    for (int i = 0; i < 9; i++) expect_slice_status(i);
    wait_all_frames(72);
    for (int i = 0; i < 16; i++) if (i != 4 && i != 6) expect_model_lock(i, 1, 1, 1);
    for (int i = 0; i < 16; i++) begin
      expect_counters(i);
      expect_slice_status(i);
      expect_slice_ids(i, generator[i].instance_field, generator[i].group_number);
    end

    // one slice of each port clears its counters, its neighbours keep theirs
    for (int p = 0; p < 4; p++) begin
      clear_counters(4 * p + (p + 1) % 4);
      for (int k = 0; k < 4; k++) expect_counters(4 * p + k);
    end

    // two CRC-good frames with the wrong OMF drop multiframe lock on every slice, in the second
    // half of a multiframe, so that no frame 0 follows before the check
    base = generator[0].absolute_frame() + 2;
    while (base % FRAMES < 16 || base % FRAMES > 28) base++;
    for (int i = 0; i < 16; i++) begin
      generator[i].flipped_omf[base] = 1;
      generator[i].flipped_omf[base + 1] = 1;
    end
    wait_all_frames(base + 1);
    for (int i = 0; i < 16; i++) begin
      expect_model_lock(i, 1, 0, 0);
      expect_slice_status(i);
    end

    // sixteen lock losses on every slice, each from a slip of the frame phase by one block,
    // so that each counter carries into its second nibble
    base = generator[0].absolute_frame() + 2;
    for (int i = 0; i < 16; i++)
      for (int k = 0; k < 16; k++) generator[i].slip[base + 6 * k] = 1;
    wait_all_frames(base + 6 * 16);
    for (int i = 0; i < 16; i++) begin
      if (!model[i].frame_locked) fail($sformatf("reference model of slice %0d not in frame lock after the slips", i));
      if (model[i].lock_loss_events - loss_base[i] < 16)
        fail($sformatf("reference model of slice %0d counts %0d lock losses", i, model[i].lock_loss_events - loss_base[i]));
      expect_counters(i);
    end
    for (int i = 0; i < 16; i++) begin
      clear_counters(i);
      expect_counters(i);
    end

    // slice 1 sees no overhead block 1 for eight frames, so it loses lock at the fifth and
    // stays in search over the next three expected positions without counting again
    base = generator[1].absolute_frame() + 2;
    for (int f = base; f < base + 8; f++) generator[1].missing_first[f] = 1;
    wait_frame(1, base + 5);
    expect_model_lock(1, 0, 0, 0);
    if (model[1].candidate || model[1].lock_loss_events - loss_base[1] != 1)
      fail($sformatf("reference model of slice 1 not in search after one lock loss, %0d counted",
                     model[1].lock_loss_events - loss_base[1]));
    expect_slice_status(1);
    expect_counters(1);
    wait_frame(1, base + 7);
    expect_counters(1);
    wait_frame(1, base + 9);
    expect_model_lock(1, 1, 0, 0);
    expect_slice_status(1);
    expect_counters(1);

    drain(100.0);
    final_checks();
    for (int i = 0; i < 8; i++) expect_management_counters(i, 0);

    // group number from a second match
    match_after_block1();
  endtask

  // SLICE_STATUS shows arm as it stands in the core cycle of the read, so a read after a lock loss
  // catches a change of arm that lasts one cycle only when its ring slot falls on it. The wait
  // from the loss to the read grows by half a nanosecond from one loss to the next, through a ring
  // period, so that successive losses are read in different core cycles.
  task automatic read_arm_after_loss(int i);
    logic [31:0] data;
    int ticks;
    ticks = 0;
    while (model[i].calendar_locked && ticks < 4000) begin
      if (port_mode[i / 4] === 1'b1) @(negedge port_tick[i / 4]);
      else @(negedge lane_tick[i]);
      ticks++;
    end
    if (model[i].calendar_locked) begin
      fail($sformatf("reference model of slice %0d kept calendar lock through its scheduled loss", i));
      return;
    end
    #(0.5 * (arm_reads % 4));
    ring_read(slice_address(i, SLICE_STATUS), data);
    arm_reads++;
    if (data[7] !== model_arm[i])
      fail($sformatf("slice %0d SLICE_STATUS arm %b after a lock loss, expected %0d", i, data[7], model_arm[i]));
  endtask

  // every port restarts in reset, ports 2 and 3 in 400G, and every lane sends CR = 1 and C = 1 from
  // its first frame, so that calendar B is in use from calendar lock on and no group is armed;
  // group g holds slice g of a 4x100G port and slice g + 8 of a 400G port
  task automatic arm_through_lock_losses();
    bit mode400 [4];
    for (int p = 0; p < 4; p++) reset_port(p);
    #20;
    mode400 = '{0, 0, 1, 1};
    transmit_rotation = '{0, 0, 3, 1};
    for (int p = 0; p < 4; p++) port_mode[p] = mode400[p];
    for (int i = 0; i < 16; i++) begin
      generator[i].c_change.delete();
      generator[i].request_change.delete();
      generator[i].acknowledge_change.delete();
      generator[i].missing_first.delete();
      generator[i].shuffle_calendars();
      generator[i].instance_field = i >= 8 ? 8'(i % 4) : 8'(i);
      generator[i].c = 1;
      generator[i].request = 1;
      generator[i].acknowledge = 0;
      lane_skew[i] = i >= 8 ? 0 : 5 * i;
      lane_start_frame[i] = START_FRAME;
    end
    ring_write(ADDRESS_GROUP_WINDOW, 32'd64);
    for (int i = 0; i < 16; i++) ring_write(ADDRESS_INSTANCE_GROUP + 12'(i), 32'h8 | 32'(i % 8));
    alarm_hold_until = now_ns() + 200.0;
    ring_write(ADDRESS_GROUP_ALARM, 32'hFF);
    for (int g = 0; g < 8; g++) alarm_model[g] = 0;

    // in multiframes 1 to 3 one member of group g loses lock in frame 22 + g and regains it in
    // the next multiframe, the two members taking turns; multiframe 1 loses multiframe lock only,
    // since calendar lock first comes at its frame 19 and a missing overhead block there would
    // hold it off
    for (int round = 1; round <= 3; round++) begin
      for (int g = 0; g < 8; g++) begin
        int i;
        int loss;
        i = (g + round) % 2 == 0 ? g : g + 8;
        loss = FRAMES * round + 22 + g;
        if (round > 1 && (g + round) % 4 < 2) begin
          for (int f = loss - 4; f <= loss; f++) generator[i].missing_first[f] = 1;
        end else begin
          generator[i].flipped_omf[loss - 1] = 1;
          generator[i].flipped_omf[loss] = 1;
        end
      end
    end

    // every group back to calendar A once all members are locked again
    for (int i = 0; i < 16; i++) begin
      generator[i].request_change[4 * FRAMES + 20] = 0;
      generator[i].c_change[4 * FRAMES + 21] = 0;
    end

    for (int p = 0; p < 4; p++) start_port(p);
    for (int round = 1; round <= 3; round++) begin
      wait_calendar_lock(0, 15, 6000.0);
      for (int g = 0; g < 8; g++) read_arm_after_loss((g + round) % 2 == 0 ? g : g + 8);
    end
    wait_calendar_lock(0, 15, 6000.0);
    wait_all_frames(5 * FRAMES + 2);
    for (int i = 0; i < 16; i++) begin
      expect_model_lock(i, 1, 1, 1);
      if (model[i].in_use) fail($sformatf("reference model of slice %0d did not switch back to calendar A", i));
      expect_slice_status(i);
    end
    expect_register(ADDRESS_GROUP_ALARM, 32'h0, "GROUP_ALARM");
    note($sformatf("arm read after %0d lock losses", arm_reads));
  endtask

  task automatic run_group();
    bit mode400 [4];
    int agreeing [4];
    mode400 = '{0, 0, 0, 0};
    agreeing = '{0, 1, 4, 5};
    lane_skew[0] = 0;
    lane_skew[1] = 3;
    lane_skew[4] = 7;
    lane_skew[5] = 11;
    lane_start_frame[3] = START_FRAME - 2;
    foreach (agreeing[k]) begin
      generator[agreeing[k]].request_change[53] = 1;
      generator[agreeing[k]].c_change[64] = 1;
    end
    for (int i = 2; i < 4; i++) begin
      generator[i].request_change[53] = 1;
      generator[i].c_change[64] = 1;
    end
    for (int i = 6; i < 9; i++) generator[i].c_change[64] = 1;
    generator[6].c_change[85] = 0;
    generator[7].c_change[85] = 0;
    for (int i = 12; i < 14; i++) begin
      for (int f = 52; f <= 56; f++) generator[i].missing_first[f] = 1;
      generator[i].c_change[57] = 1;
      generator[i].request_change[57] = 1;
      generator[i].acknowledge_change[57] = 1;
    end
    for (int i = 0; i < 14; i++) begin
      if (i inside {6, 7, 8, 9, 10, 11}) continue;
      generator[i].request_change[85] = 0;
      generator[i].c_change[96] = 0;
    end
    for (int i = 0; i < 16; i++) generator[i].shuffle_calendars();
    power_up(mode400);
    foreach (agreeing[k]) ring_write(ADDRESS_INSTANCE_GROUP + 12'(agreeing[k]), 32'h8);
    for (int i = 2; i < 4; i++) ring_write(ADDRESS_INSTANCE_GROUP + 12'(i), 32'hF);
    for (int i = 6; i < 8; i++) ring_write(ADDRESS_INSTANCE_GROUP + 12'(i), 32'hB);
    for (int i = 12; i < 14; i++) ring_write(ADDRESS_INSTANCE_GROUP + 12'(i), 32'hD);
    for (int p = 0; p < 4; p++) start_port(p);

    wait_all_frames(60);
    for (int i = 0; i < 8; i++) expect_model_lock(i, 1, 1, 1);
    for (int i = 0; i < 8; i++) expect_slice_status(i);
    wait_all_frames(67);
    for (int i = 0; i < 9; i++) expect_slice_status(i);
    if (!(model[0].in_use && model[1].in_use && model[4].in_use && model[5].in_use && model[2].in_use && model[3].in_use && model[8].in_use))
      fail("reference model: armed members did not switch");
    if (model[6].in_use || model[7].in_use) fail("reference model: unarmed members switched");
    if (alarm_model[0] || !alarm_model[7] || !alarm_model[3]) fail("reference group alarms are not the intended ones");
    expect_register(ADDRESS_GROUP_ALARM, 32'h0000_0088, "GROUP_ALARM");
    alarm_hold_until = now_ns() + 200.0;
    ring_write(ADDRESS_GROUP_ALARM, 32'h0000_0080);
    alarm_model[7] = 0;
    expect_register(ADDRESS_GROUP_ALARM, 32'h0000_0008, "GROUP_ALARM");

    wait_all_frames(83);
    expect_model_lock(12, 1, 1, 1);
    if (!model[12].in_use || !model[13].in_use) fail("reference model: relocked members not on the calendar named by C");
    expect_slice_status(12);
    expect_slice_status(13);
    alarm_hold_until = now_ns() + 200.0;
    ring_write(ADDRESS_GROUP_ALARM, 32'h0000_00FF);
    alarm_model[3] = 0;
    expect_register(ADDRESS_GROUP_ALARM, 32'h0000_0000, "GROUP_ALARM");

    // with a window of zero cycles only the members that switch in one cycle agree
    ring_write(ADDRESS_GROUP_WINDOW, 32'h0);
    wait_all_frames(97);
    if (!alarm_model[0] || !alarm_model[7] || alarm_model[5] || alarm_model[3])
      fail("reference group alarms after the second switch are not the intended ones");
    expect_register(ADDRESS_GROUP_ALARM, 32'h0000_0081, "GROUP_ALARM");
    drain(100.0);
    final_checks();

    // arm through lock losses of group members
    arm_through_lock_losses();
  endtask

  task automatic run_management();
    bit mode400 [4];
    block_t message [$];
    block_t b;
    int numbers [$];
    mode400 = '{0, 0, 0, 0};
    for (int i = 0; i < 4; i++) for (int k = 0; k < 20; k++) generator[i].management.push_back({HEADER_CONTROL, 56'h0, TYPE_IDLE});

    // instance 0 sends 600 blocks in 60 messages and fills its buffer while tready is low
    for (int m = 0; m < 60; m++) begin
      build_message(message, 8, terminate_type(m), m % 3 == 0);
      generator[0].queue_message(message);
    end

    // a data block that begins with 0x87 before each real terminate
    for (int m = 0; m < 16; m++) begin
      build_message(message, 1 + m % 4, terminate_type(m), 1);
      generator[1].queue_message(message);
      generator[1].management.push_back({HEADER_CONTROL, 56'h0, TYPE_IDLE});
    end

    // aborts, a message too long and one of exactly 56 blocks
    build_message(message, 3, 8'hFF, 0);
    message[2] = {HEADER_CONTROL, 56'h0, TYPE_IDLE};
    generator[2].queue_message(message);
    build_message(message, 2, 8'h99, 0);
    generator[2].queue_message(message[0:1]);
    generator[2].queue_message(message);
    build_message(message, 3, 8'hAA, 0);
    message[2][65:64] = 2'b00;
    generator[2].queue_message(message);
    b = {HEADER_DATA, 64'h0123_4567_89AB_CDEF};
    generator[2].management.push_back(b);
    generator[2].management.push_back({HEADER_CONTROL, 56'h0, 8'hE1});
    build_message(message, 60, 8'hD2, 0);
    generator[2].queue_message(message);
    build_message(message, 54, 8'hCC, 0);
    generator[2].queue_message(message);
    build_message(message, 0, 8'hB4, 0);
    generator[2].queue_message(message);
    build_message(message, 4, 8'h87, 0);
    message[3] = {HEADER_CONTROL, 48'h0, 8'h00, TYPE_OVERHEAD};
    generator[2].queue_message(message);
    build_message(message, 0, 8'hE1, 0);
    generator[2].queue_message(message);

    // sixteen messages of 16 words fill the buffer exactly, so the next start meets it full
    for (int m = 0; m < 17; m++) begin
      build_message(message, 13, terminate_type(m), 0);
      generator[3].queue_message(message);
    end
    for (int k = 0; k < 60; k++) generator[3].management.push_back({HEADER_CONTROL, 56'h0, TYPE_IDLE});
    queue_traffic(3, 200);

    // the last message of instances 1 to 3 is cut by an idle block and no start follows it
    for (int i = 1; i < 4; i++) begin
      build_message(message, 2, 8'hFF, 0);
      message[3] = {HEADER_CONTROL, 56'h0, TYPE_IDLE};
      generator[i].queue_message(message);
    end

    full_possible[0] = 1;
    full_possible[3] = 1;
    ready_mode = 2;
    power_up(mode400);
    start_port(0);
    #10;
    for (int p = 1; p < 4; p++) stop_port_clocks(p);

    wait_frame(0, 92);
    if (delivered_management_blocks != 0) fail("management beats accepted while tready was low");
    ready_mode = 1;
    ready_percent = 50;
    wait_frame(0, 153);
    ready_mode = 0;
    #300;
    final_checks();
    for (int m = 0; m < 60; m++) if (m < 23 || m >= 30) numbers.push_back(m);
    if (delivered_messages[0] != numbers) begin
      string text;
      text = "";
      foreach (delivered_messages[0][k]) text = {text, $sformatf(" %0d", delivered_messages[0][k])};
      fail($sformatf("instance 0 delivered messages%s", text));
    end
    if (delivered_messages[3].size() < 17 || delivered_messages[3][15] != 15 || delivered_messages[3][16] != 17) begin
      string text;
      text = "";
      foreach (delivered_messages[3][k]) if (k < 20) text = {text, $sformatf(" %0d", delivered_messages[3][k])};
      fail($sformatf("instance 3 did not keep exactly the sixteen messages that fill its buffer:%s", text));
    end
    for (int i = 1; i < 4; i++)
      if (messages[i].messages.size() == 0 || messages[i].messages[$].committed || messages[i].messages[$].blocks.size() != 3)
        fail($sformatf("instance %0d did not end on the message cut by an idle block", i));
    for (int i = 0; i < 4; i++) expect_management_counters(i, 0);
    $display("FIGURE management_blocks %0d", delivered_management_blocks);
  endtask

  task automatic run_ring();
    bit mode400 [4];
    logic [31:0] data;
    logic [31:0] patterns [4];
    logic [11:0] undecoded [7];
    slot_t first;
    slot_t second;
    int outcome [$];
    real offset [$];
    mode400 = '{0, 0, 0, 0};
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h0F1E_2D3C};
    undecoded = '{12'h005, 12'h00F, 12'h040, 12'h0FF, 12'h200, 12'h7FF, 12'hFFF};
    power_up(mode400, 0);
    background_traffic = 1;
    for (int p = 1; p < 4; p++) stop_port_clocks(p);

    // no block has matched overhead block 1 since power-up, so every identity reads 0
    for (int i = 0; i < 16; i++) expect_register(slice_address(i, SLICE_IDS), 32'h0, $sformatf("slice %0d SLICE_IDS before any overhead", i));

    // top registers
    expect_fixed(ADDRESS_ID);
    ring_write(ADDRESS_ID, 32'h1234_5678);
    expect_fixed(ADDRESS_ID);
    foreach (patterns[k]) begin
      ring_write(ADDRESS_SCRATCH, patterns[k]);
      expect_fixed(ADDRESS_SCRATCH);
    end
    expect_fixed(ADDRESS_FRAME_ROUNDS);
    ring_write(ADDRESS_FRAME_ROUNDS, 32'hFFFF_FFFF);
    expect_fixed(ADDRESS_FRAME_ROUNDS);
    ring_write(ADDRESS_FRAME_ROUNDS, 32'hFFFF_FC00);
    expect_fixed(ADDRESS_FRAME_ROUNDS);
    expect_fixed(ADDRESS_GROUP_WINDOW);
    ring_write(ADDRESS_GROUP_WINDOW, 32'h0000_01C8);
    expect_fixed(ADDRESS_GROUP_WINDOW);
    expect_register(ADDRESS_GROUP_ALARM, 32'h0, "GROUP_ALARM");
    for (int i = 0; i < 16; i++) ring_write(ADDRESS_INSTANCE_GROUP + 12'(i), 32'hFFFF_FFF0 | 32'(i));
    for (int i = 0; i < 16; i++) expect_fixed(ADDRESS_INSTANCE_GROUP + 12'(i));
    for (int i = 0; i < 16; i++) ring_write(ADDRESS_INSTANCE_GROUP + 12'(i), 32'h0);
    for (int i = 0; i < 16; i += 5) begin
      expect_register(ADDRESS_MGT_DROPPED + 12'(i), 32'h0, "MGT_DROPPED");
      expect_register(ADDRESS_MGT_MESSAGES + 12'(i), 32'h0, "MGT_MESSAGES");
    end

    // partition registers
    for (int p = 0; p < 4; p++) begin
      ring_write(port_address(p, PORT_SCRATCH), patterns[p] ^ 32'(p));
      expect_port_status(p, 0, 0, 0);
    end
    for (int p = 0; p < 4; p++) begin
      expect_fixed(port_address(p, PORT_SCRATCH));
      expect_fixed(port_address(p, 6'h22 + 6'(7 * p)));
      expect_fixed(port_address(p, 6'h3F));
      expect_fixed(slice_address(4 * p + p, 3'd4 + 3'(p)));
    end

    // addresses that decode to nothing
    foreach (undecoded[k]) begin
      logic [1:0] status;
      ring_access(k[0], undecoded[k], 32'hFFFF_FFFF, data, status);
      if (status != STATUS_DECODE || data != 0) fail($sformatf("address %h answered status %0d data %h", undecoded[k], status, data));
    end

    // a second request while the first is open, then a response that waits for an empty slot
    first = '{1, 0, 0, NODE, ADDRESS_SCRATCH, 32'h0, 2'd0};
    second = '{1, 0, 1, NODE, ADDRESS_GROUP_WINDOW, 32'h55, 2'd0};
    ring_responses.delete();
    ring_queue.push_back(first);
    ring_queue.push_back(second);
    fill_slots = 25;
    wait_ring(60);
    if (ring_responses.size() != 2) fail($sformatf("%0d responses to two back-to-back requests", ring_responses.size()));
    else begin
      if (ring_responses[0].address != ADDRESS_GROUP_WINDOW || ring_responses[0].status != STATUS_BUSY)
        fail($sformatf("second request answered %h, expected busy", ring_responses[0]));
      if (ring_responses[1].address != ADDRESS_SCRATCH || ring_responses[1].data != registers.scratch)
        fail($sformatf("first request answered %h", ring_responses[1]));
    end
    expect_fixed(ADDRESS_GROUP_WINDOW);

    // FRAME_ROUNDS reads 0 here and is taken as 1
    generator[0].shuffle_calendars();
    for (int f = 31; f < 80; f++) generator[0].bad_crc[f] = 1;
    start_port(0);
    wait_frame(0, 33);
    expect_model_lock(0, 1, 0, 0);
    expect_counters(0);
    for (int k = 0; k < 16; k++) begin
      real delay;
      wait_frame(0, 34 + k);
      while (generator[0].position < 2 * 21 + 1) @(negedge core_tick);
      delay = -16.0 + 2.7 * real'(k);
      if (delay > 0.0) #(delay);
      else #(FRAME_NS + delay - 2.0);
      offset.push_back(delay);
      ring_write(slice_address(0, SLICE_CRC_ERRORS), 32'h0);
      #(40.0);
      ring_read(slice_address(0, SLICE_CRC_ERRORS), data);
      outcome.push_back(int'(data));
    end
    begin
      string text;
      text = "";
      foreach (outcome[k]) begin
        text = {text, $sformatf(" %0.1f:%0d", offset[k], outcome[k])};
        if (outcome[k] > 1) fail($sformatf("CRC_ERRORS %0d after a clear near one increment", outcome[k]));
      end
      note($sformatf("clear against increment, offset ns:count%s", text));
      if (outcome[0] != 1 || outcome[outcome.size() - 1] != 0) fail("clear against increment outcomes do not cover both orders");
    end
    ring_write(slice_address(0, SLICE_LOCK_LOSSES), 32'h0);
    expect_register(slice_address(0, SLICE_LOCK_LOSSES), 32'h0, "LOCK_LOSSES");
    expect_slice_status(0);
    expect_slice_ids(0, generator[0].instance_field, generator[0].group_number);
    drain(50.0);
  endtask

  task automatic port_reset_at(int p, int position, int cycles);
    logic [31:0] data;
    slot_t probe;
    while (generator[4 * p].position != position) @(negedge lane_tick[4 * p]);
    reset_port(p);
    #(20.0 + 0.64 * real'(cycles));
    probe = '{1, 0, 0, NODE, slice_address(4 * p, SLICE_STATUS), 32'h0, 2'd0};
    @(negedge ring_tick);
    ring_responses.delete();
    ring_queue.push_back(probe);
    start_port(p);
    wait_ring(30);
    if (ring_responses.size() != 1 || ring_responses[0].status != STATUS_OK || ring_responses[0].data[2:0] != 0)
      fail($sformatf("SLICE_STATUS read at the end of port %0d reset answered %0d responses, first %h", p,
                     ring_responses.size(), ring_responses.size() ? ring_responses[0] : '0));
  endtask

  task automatic run_port_reset();
    bit mode400 [4];
    block_t message [$];
    mode400 = '{0, 0, 0, 0};
    for (int i = 0; i < 16; i++) begin
      lane_skew[i] = (i % 4) + 4 * (i / 4);
      for (int m = 0; m < 20; m++) begin
        build_message(message, 18, terminate_type(m), 0);
        generator[i].queue_message(message);
      end
    end

    // every reset released in the same cycle, with FRAME_ROUNDS at its reset value
    for (int i = 0; i < 16; i++) model[i].set_rounds(1023);
    for (int p = 0; p < 4; p++) begin
      port_mode[p] = 0;
      port_reset_n[p] = 0;
    end
    core_rst_n = 0;
    ring_rst_n = 0;
    for (int c = 0; c < CLOCKS; c++) clock_running[c] = 1;
    #40;
    for (int p = 0; p < 4; p++) start_port(p);
    core_rst_n = 1;
    ring_rst_n = 1;
    wait_ring(6);
    ring_check = 1;
    #200;
    for (int p = 0; p < 4; p++) reset_port(p);
    ring_write(ADDRESS_FRAME_ROUNDS, 32'd1);
    set_rounds(1);
    #20;
    for (int p = 0; p < 4; p++) start_port(p);
    wait_calendar_lock(0, 15, 4000.0);

    // one port at a time, at different write pointers
    port_reset_at(0, 50, 0);
    #100;
    port_reset_at(1, 53, 1);
    #100;
    stop_lane_clock(9);
    #20;
    port_reset_at(2, 57, 2);
    #150;
    start_lane_clock(9);
    #100;
    port_reset_at(3, 59, 3);
    wait_calendar_lock(0, 15, 4000.0);
    for (int i = 0; i < 16; i++) expect_model_lock(i, 1, 1, 1);
    #300;
    drain(100.0);
    final_checks();
    for (int i = 0; i < 16; i++) expect_management_counters(i, 0);
  endtask

  task automatic core_reset_during(input bit write, input logic [31:0] value);
    slot_t request;
    int waited;
    request = '{1, 0, write, NODE, ADDRESS_SCRATCH, value, 2'd0};
    ring_responses.delete();
    ring_queue.push_back(request);
    waited = 0;
    while (!own_pending && waited < 20) begin
      @(negedge ring_tick);
      waited++;
    end
    if (!own_pending) fail("request before the core reset was not taken");
    if (write) @(negedge ring_tick);
    core_rst_n = 0;
    note("core reset asserted");
    suspend_all();
    registers.reset();
    wait_ring(10);
    if (ring_responses.size() != 1) begin
      fail($sformatf("%0d responses to the request cut by core reset", ring_responses.size()));
    end else begin
      note($sformatf("request cut by core reset answered with status %0d", ring_responses[0].status));
      if (ring_responses[0].status != STATUS_CORE_RESET && !(ring_responses[0].status == STATUS_OK &&
          (write || ring_responses[0].data == 32'h1234_5678)))
        fail($sformatf("request cut by core reset answered %h", ring_responses[0]));
    end

    // in place while core reset is held
    ring_responses.delete();
    ring_queue.push_back('{1, 0, 0, NODE, ADDRESS_ID, 32'h0, 2'd0});
    wait_ring(4);
    if (ring_responses.size() != 1 || ring_responses[0].status != STATUS_CORE_RESET)
      fail("request during core reset not answered with status 1");
    wait_ring(4);

    // first ring cycle after the release
    @(negedge ring_tick);
    #0.1;
    core_rst_n = 1;
    ring_responses.delete();
    ring_queue.push_back('{1, 0, 0, NODE, ADDRESS_SCRATCH, 32'h0, 2'd0});
    wait_ring(30);
    if (ring_responses.size() != 1) fail($sformatf("%0d responses to the access right after core reset", ring_responses.size()));
    else if (ring_responses[0].status != STATUS_CORE_RESET && !(ring_responses[0].status == STATUS_OK && ring_responses[0].data == 0))
      fail($sformatf("access right after core reset answered %h", ring_responses[0]));
    else note($sformatf("access in the first ring cycle after core reset answered with status %0d", ring_responses[0].status));
  endtask

  task automatic run_core_reset();
    bit mode400 [4];
    block_t message [$];
    logic [31:0] data;
    logic [1:0] status;
    mode400 = '{0, 0, 0, 0};
    for (int i = 0; i < 16; i++) begin
      lane_skew[i] = $urandom_range(0, 40);
      for (int m = 0; m < 20; m++) begin
        build_message(message, 14, terminate_type(m), 0);
        generator[i].queue_message(message);
      end
    end
    power_up(mode400);
    ring_write(ADDRESS_SCRATCH, 32'h1234_5678);
    ring_write(ADDRESS_GROUP_WINDOW, 32'd99);
    ring_write(ADDRESS_INSTANCE_GROUP + 12'd3, 32'h9);
    ring_write(port_address(1, PORT_SCRATCH), 32'hABCD_0001);
    for (int p = 0; p < 4; p++) start_port(p);
    wait_calendar_lock(0, 15, 4000.0);
    record_blocks = 1;

    // half the slices lose their lane clocks before the first core reset and the other half
    // before the second, and every slice must deliver again once its clock runs
    stop_lane_clocks(1);
    #30;
    core_reset_during(0, 32'h0);
    for (int i = 0; i < 16; i++) resumed[i] = 0;
    for (int k = 0; k < 20; k++) begin
      ring_access(0, ADDRESS_ID, 32'h0, data, status);
      if (status == STATUS_OK) break;
      if (status != STATUS_CORE_RESET) fail($sformatf("ID read after core reset gave status %0d", status));
    end
    expect_fixed(ADDRESS_ID);
    expect_fixed(ADDRESS_SCRATCH);
    expect_fixed(ADDRESS_FRAME_ROUNDS);
    expect_fixed(ADDRESS_GROUP_WINDOW);
    expect_fixed(ADDRESS_INSTANCE_GROUP + 12'd3);
    expect_fixed(port_address(1, PORT_SCRATCH));
    expect_register(ADDRESS_GROUP_ALARM, 32'h0, "GROUP_ALARM");
    expect_register(slice_address(5, SLICE_CRC_ERRORS), 32'h0, "CRC_ERRORS");
    expect_register(ADDRESS_MGT_MESSAGES + 12'd2, 32'h0, "MGT_MESSAGES");
    #100;
    start_lane_clocks(1);
    #100;
    expect_resumed("the first core reset");
    stop_lane_clocks(0);
    #30;
    core_reset_during(1, 32'hCAFE_F00D);
    for (int i = 0; i < 16; i++) resumed[i] = 0;
    for (int k = 0; k < 20; k++) begin
      ring_access(0, ADDRESS_ID, 32'h0, data, status);
      if (status == STATUS_OK) break;
    end
    expect_fixed(ADDRESS_SCRATCH);
    #100;
    start_lane_clocks(0);
    #100;
    expect_resumed("the second core reset");

    // FRAME_ROUNDS went back to 1023 with the core reset, so every port restarts
    for (int p = 0; p < 4; p++) reset_port(p);
    ring_write(ADDRESS_FRAME_ROUNDS, 32'd1);
    clear_management_counters();
    #20;
    for (int p = 0; p < 4; p++) start_port(p);
    wait_all_frames(44);
    for (int i = 0; i < 16; i++) expect_model_lock(i, 1, 1, 0);
    drain(150.0);
    final_checks();
    for (int i = 0; i < 16; i += 3) expect_management_counters(i, 0);
  endtask

  task automatic run_ring_reset();
    bit mode400 [4];
    slot_t request;
    logic [31:0] data;
    logic [31:0] previous;
    int answered;
    mode400 = '{0, 0, 0, 0};
    answered = 0;
    for (int i = 0; i < 16; i++) begin
      lane_skew[i] = $urandom_range(0, 40);
      queue_traffic(i, 150);
    end
    power_up(mode400);
    background_traffic = 1;
    for (int p = 0; p < 4; p++) start_port(p);
    previous = 32'h0;
    for (int k = 0; k < 18; k++) begin
      bit write;
      logic [31:0] value;
      write = k >= 12;
      value = 32'h5000_0000 + 32'(k);
      if (!write) begin
        ring_write(ADDRESS_SCRATCH, value);
        previous = value;
      end
      request = '{1, 0, write, NODE, ADDRESS_SCRATCH, value, 2'd0};
      ring_responses.delete();
      ring_queue.push_back(request);
      wait_ring(1 + (write ? 2 * (k - 12) : k));
      ring_rst_n = 0;
      wait_ring(10);
      if (ring_responses.size() > 1) fail("more than one response to the request cut by ring reset");
      else if (ring_responses.size() == 1 && (ring_responses[0].status != STATUS_OK || (!write && ring_responses[0].data != value)))
        fail($sformatf("request cut by ring reset answered %h", ring_responses[0]));

      // a request in the first ring cycle after the release may be absorbed, but never answered wrongly
      @(negedge ring_tick);
      #0.1;
      ring_rst_n = 1;
      ring_responses.delete();
      ring_queue.push_back('{1, 0, 0, NODE, ADDRESS_ID, 32'h0, 2'd0});
      wait_ring(30);
      if (ring_responses.size() > 1 || (ring_responses.size() == 1 && (ring_responses[0].status != STATUS_OK || ring_responses[0].data != ID_VALUE)))
        fail($sformatf("access right after ring reset answered %0d responses", ring_responses.size()));
      answered += ring_responses.size();
      ring_read(ADDRESS_SCRATCH, data);
      if (write) begin
        if (data != value && data != previous) fail($sformatf("SCRATCH %h after a write cut by ring reset", data));
        previous = data;
        registers.scratch = data;
      end else if (data != value) fail($sformatf("SCRATCH %h after ring reset, expected %h", data, value));
    end
    note($sformatf("%0d of 18 accesses in the first ring cycle after a ring reset were answered", answered));
    wait_calendar_lock(0, 15, 4000.0);
    for (int i = 0; i < 16; i++) expect_model_lock(i, 1, 1, 1);
    #200;
    drain(100.0);
    final_checks();
  endtask

  // with scan_mode high and scan_en low every register runs on scan_clk, while the functional
  // clocks keep toggling at their own rates
  task automatic run_scan_capture();
    bit mode400 [4];
    mode400 = '{0, 0, 1, 1};
    scan_capture = 1;
    scan_mode = 1;
    time_scale = SCAN_PERIOD_PS / RECEIVE_PERIOD_PS;
    transmit_rotation[2] = 2;
    transmit_rotation[3] = 1;
    for (int i = 0; i < 16; i++) begin
      // the 400G slices lose their first candidate when PHY lock sets r, so their lanes start
      // a frame earlier to reach multiframe lock at the same boundary
      lane_start_frame[i] = (i >= 8) ? START_FRAME : START_FRAME + 1;
      generator[i].shuffle_calendars();
      generator[i].c = 1'(i % 3 == 0);
      if (i >= 8) generator[i].instance_field = 8'(i % 4);
      else lane_skew[i] = $urandom_range(0, 20);
      queue_traffic(i, 40);
    end
    power_up(mode400);
    for (int p = 0; p < 4; p++) start_port(p);
    wait_calendar_lock(0, 15, 24000.0);
    for (int i = 0; i < 16; i++) expect_model_lock(i, 1, 1, 1);
    for (int p = 0; p < 4; p++) expect_port_status(p, mode400[p], mode400[p] ? transmit_rotation[p] : 2'd0, mode400[p]);
    for (int i = 0; i < 16; i++) begin
      expect_slice_status(i);
      expect_slice_ids(i, generator[i].instance_field, generator[i].group_number);
    end
    drain(500.0);
    final_checks();
    for (int i = 0; i < 16; i++) if (delivered_blocks[i] == 0) fail($sformatf("slice %0d delivered no data block in scan capture", i));
    if (delivered_management_blocks == 0) fail("no management block delivered in scan capture");
  endtask

  // the far end renumbers the instances of port 0, while each lane keeps its positions,
  // calendars, C, CR and CA; the other ports stay in reset
  task automatic renumber_instances();
    bit mode400 [4];
    logic [1:0] first;
    logic [1:0] second;
    logic [31:0] data;
    int lock_events;
    int moved_frame;
    int earliest_frame;
    bit frame_low [4];
    bit all_low;
    bit all_back;
    real started;

    // the phase prints its own first mismatches, which earlier failures would otherwise use up
    reported = 0;

    // port 0 alone in 400G mode at r = 1
    for (int p = 0; p < 4; p++) reset_port(p);
    #20;
    mode400 = '{1, 0, 0, 0};
    first = 2'd1;
    second = 2'd3;
    for (int p = 0; p < 4; p++) begin
      port_mode[p] = mode400[p];
      transmit_rotation[p] = 0;
    end
    record_blocks = 1;
    for (int j = 0; j < 4; j++) begin
      generator[j].instance_field = 8'((j - int'(first)) & 3);
      generator[j].c = 1'(j % 2);
      queue_traffic(j, 40);
    end
    start_port(0);
    lane_clients = 1;
    wait_calendar_lock(0, 3, 4000.0);
    for (int k = 0; k < 4; k++) expect_model_lock(k, 1, 1, 1);
    expect_port_status(0, 1, first, 1);
    for (int k = 0; k < 4; k++) begin
      expect_slice_status(k);
      expect_slice_ids(k, 8'(k), generator[(k + int'(first)) % 4].group_number);
      clear_counters(k);
    end
    #(2.0 * FRAME_NS);

    // new instance numbers from the next block 1 on
    lock_events = phy[0].lock_events;
    for (int k = 0; k < 4; k++) source_after[k] = (k + int'(second)) % 4;
    for (int j = 0; j < 4; j++) generator[j].instance_field = 8'((j - int'(second)) & 3);
    started = now_ns();
    while (phy[0].lock_events == lock_events && now_ns() - started < 8.0 * FRAME_NS) @(negedge core_tick);
    if (phy[0].lock_events == lock_events || phy[0].rotation != second)
      fail($sformatf("reference PHY lock of port 0 not regained at rotation %0d", second));
    lane_clients_from_ps = now_ps();
    moved_frame = generator[0].absolute_frame();
    note($sformatf("port 0 PHY lock regained at rotation %0d in frame %0d", second, moved_frame));

    // frame lock must read 0 before the slices lock again on their new lanes
    for (int k = 0; k < 4; k++) frame_low[k] = 0;
    all_low = 0;
    while (!all_low && now_ns() - started < 8.0 * FRAME_NS + 2.0 * FRAME_NS) begin
      all_low = 1;
      for (int k = 0; k < 4; k++) begin
        if (frame_low[k]) continue;
        ring_read(slice_address(k, SLICE_STATUS), data);
        if (data[0] === 1'b0) frame_low[k] = 1;
        else all_low = 0;
      end
    end
    for (int k = 0; k < 4; k++)
      if (!frame_low[k]) fail($sformatf("slice %0d SLICE_STATUS frame lock never read 0 after the change to rotation %0d", k, second));

    // locked again, with one lock loss each
    #(3.0 * FRAME_NS);
    expect_port_status(0, 1, second, 1);
    for (int k = 0; k < 4; k++) begin
      if (!model[k].frame_locked || model[k].lock_loss_events - loss_base[k] != 1)
        fail($sformatf("reference model of slice %0d in frame lock %0d with %0d lock losses after the change of r", k,
                       model[k].frame_locked, model[k].lock_loss_events - loss_base[k]));
      expect_register(slice_address(k, SLICE_LOCK_LOSSES), 32'd1, $sformatf("slice %0d LOCK_LOSSES after the change of r", k));
      expect_register(slice_address(k, SLICE_CRC_ERRORS), 32'(model[k].crc_error_events - crc_base[k]), $sformatf("slice %0d CRC_ERRORS", k));
      expect_slice_status(k);
      expect_slice_ids(k, 8'(k), generator[source_after[k]].group_number);
    end

    // calendar lock needs frames 0 to 19 of a multiframe that the new lane starts after the relock
    earliest_frame = FRAMES * ((moved_frame + 3 + FRAMES - 1) / FRAMES) + SLOTS - 1;
    started = now_ns();
    all_back = 0;
    while (!all_back && now_ns() - started < 60.0 * FRAME_NS) begin
      @(negedge core_tick);
      all_back = 1;
      for (int k = 0; k < 4; k++) if (calendar_return_frame[k] < 0) all_back = 0;
    end
    for (int k = 0; k < 4; k++) begin
      if (!calendar_dropped[k])
        fail($sformatf("slice %0d kept calendar lock through the change of r", k));
      else if (calendar_return_frame[k] < 0)
        fail($sformatf("slice %0d did not regain calendar lock", k));
      else if (calendar_return_frame[k] < earliest_frame)
        fail($sformatf("slice %0d regained calendar lock in frame %0d, before frame %0d of lane %0d", k,
                       calendar_return_frame[k], earliest_frame, source_after[k]));
      else
        note($sformatf("slice %0d regained calendar lock in frame %0d of lane %0d", k, calendar_return_frame[k], source_after[k]));
    end
    for (int k = 0; k < 4; k++) expect_model_lock(k, 1, 1, 1);
    #(4.0 * FRAME_NS);
    for (int k = 0; k < 4; k++) begin
      expect_slice_status(k);
      expect_counters(k);
    end
    drain(100.0);
    final_checks();

    $display("FIGURE foreign_client_blocks %0d", foreign_blocks);
    $display("FIGURE client_blocks_checked %0d", client_blocks);
    for (int k = 0; k < 4; k++)
      if (foreign_count[k] > 0)
        fail($sformatf("slice %0d delivered %0d data blocks with a client of another lane's calendar", k, foreign_count[k]));
    if (client_blocks == 0) fail("no data block delivered after the change of r");
  endtask

  // a second block 1 match at a data position, gap blocks after block 1, taken by the
  // slices of port 0 with block 1 seen in search, in confirm and twice in lock
  task automatic match_after_block1();
    logic [31:0] data;
    string state [4];
    int waited;
    state = '{"search", "confirm", "lock", "lock"};
    reported = 0;

    // port 0 restarts without skew or scheduled faults
    reset_port(0);
    #20;
    for (int k = 0; k < 4; k++) begin
      lane_skew[k] = 0;
      generator[k].missing_first.delete();
      generator[k].bad_crc.delete();
      generator[k].flipped_omf.delete();
      generator[k].corrupt_c.delete();
      generator[k].slip.delete();
    end

    for (int gap = 1; gap <= 5; gap++) begin
      for (int k = 0; k < 4; k++) generator[k].plan_echo(START_FRAME + 1 + k, gap, 20'hE0000 + 20'(16 * gap + k));
      start_port(0);
      for (int k = 0; k < 4; k++) begin
        waited = 0;
        while (!generator[k].echo_sent && waited < 2000) begin
          @(negedge core_tick);
          waited++;
        end
        if (!generator[k].echo_sent) fail($sformatf("slice %0d second match not sent", k));
        #40.0;
        ring_read(slice_address(k, SLICE_IDS), data);
        if (model[k].matched_group != generator[k].echo_group)
          fail($sformatf("reference model of slice %0d holds group %h, the last match sent %h", k, model[k].matched_group, generator[k].echo_group));
        note($sformatf("slice %0d block 1 group %h in %s, match %h %0d blocks later, SLICE_IDS group %h", k,
                       generator[k].group_number, state[k], generator[k].echo_group, gap, data[27:8]));
        if (data[27:8] !== generator[k].echo_group)
          fail($sformatf("slice %0d SLICE_IDS group %h with a match %0d blocks after block 1 in %s, expected %h", k,
                         data[27:8], gap, state[k], generator[k].echo_group));
      end
      reset_port(0);
      #20;
    end
    drain(50.0);
  endtask

  task automatic run_test(string name);
    note($sformatf("run %s", name));
    case (name)
      "workload": run_workload();
      "rotation": run_rotation();
      "ppm": run_ppm();
      "mode_change": run_mode_change();
      "crc_lock": run_crc_lock();
      "group": run_group();
      "management": run_management();
      "ring": run_ring();
      "port_reset": run_port_reset();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "scan_capture": run_scan_capture();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // run selection and watchdog

  task automatic conclude();
    report_run();
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d mismatches in run %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    int seed;
    #0.001;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    run_test(test_name);
    conclude();
  end

  initial begin
    #40000;
    fail($sformatf("watchdog: run %s still going after 40 us", test_name));
    conclude();
  end

endmodule
