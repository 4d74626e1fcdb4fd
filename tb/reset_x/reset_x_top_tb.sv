module reset_x_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import reset_x_pkg::*;

  localparam logic [65:0] IDLE_BLOCK = {2'b10, 56'h0, 8'h1E};
  localparam logic [3:0] NODE = 4'h6;

  logic port_clock [4];
  logic lane_clock [16];
  logic core_clk;
  logic ring_clk;
  logic scan_clk;
  logic [65:0] lane_data [16];
  logic port_rst_n [4];
  logic core_rst_n;
  logic ring_rst_n;
  logic mode_400g;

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
  logic mgt_tlast;
  logic [3:0] mgt_tid;
  logic mgt_tuser;

  logic ring_out_valid;
  logic ring_out_response;
  logic ring_out_write;
  logic [3:0] ring_out_node;
  logic [11:0] ring_out_address;
  logic [31:0] ring_out_data;
  logic [1:0] ring_out_status;

  // scan_out is left out of the check and only reported. It carries the chains in scan shift,
  // and in functional mode it shows the last flop of each chain, which may be a data flop
  // without reset.
  logic [35:0] scan_out;

  ohp_top dut (
    .rx_p0_clk(port_clock[0]),
    .rx_p0_l0_clk(lane_clock[0]),
    .rx_p0_l1_clk(lane_clock[1]),
    .rx_p0_l2_clk(lane_clock[2]),
    .rx_p0_l3_clk(lane_clock[3]),
    .rx_p0_l0_data(lane_data[0]),
    .rx_p0_l1_data(lane_data[1]),
    .rx_p0_l2_data(lane_data[2]),
    .rx_p0_l3_data(lane_data[3]),
    .rx_p0_rst_n(port_rst_n[0]),
    .rx_p0_mode_400g(mode_400g),
    .rx_p1_clk(port_clock[1]),
    .rx_p1_l0_clk(lane_clock[4]),
    .rx_p1_l1_clk(lane_clock[5]),
    .rx_p1_l2_clk(lane_clock[6]),
    .rx_p1_l3_clk(lane_clock[7]),
    .rx_p1_l0_data(lane_data[4]),
    .rx_p1_l1_data(lane_data[5]),
    .rx_p1_l2_data(lane_data[6]),
    .rx_p1_l3_data(lane_data[7]),
    .rx_p1_rst_n(port_rst_n[1]),
    .rx_p1_mode_400g(mode_400g),
    .rx_p2_clk(port_clock[2]),
    .rx_p2_l0_clk(lane_clock[8]),
    .rx_p2_l1_clk(lane_clock[9]),
    .rx_p2_l2_clk(lane_clock[10]),
    .rx_p2_l3_clk(lane_clock[11]),
    .rx_p2_l0_data(lane_data[8]),
    .rx_p2_l1_data(lane_data[9]),
    .rx_p2_l2_data(lane_data[10]),
    .rx_p2_l3_data(lane_data[11]),
    .rx_p2_rst_n(port_rst_n[2]),
    .rx_p2_mode_400g(mode_400g),
    .rx_p3_clk(port_clock[3]),
    .rx_p3_l0_clk(lane_clock[12]),
    .rx_p3_l1_clk(lane_clock[13]),
    .rx_p3_l2_clk(lane_clock[14]),
    .rx_p3_l3_clk(lane_clock[15]),
    .rx_p3_l0_data(lane_data[12]),
    .rx_p3_l1_data(lane_data[13]),
    .rx_p3_l2_data(lane_data[14]),
    .rx_p3_l3_data(lane_data[15]),
    .rx_p3_rst_n(port_rst_n[3]),
    .rx_p3_mode_400g(mode_400g),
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
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .txs_group_alarm(txs_group_alarm),
    .mgt_tdata(mgt_tdata),
    .mgt_tvalid(mgt_tvalid),
    .mgt_tready(1'b1),
    .mgt_tlast(mgt_tlast),
    .mgt_tid(mgt_tid),
    .mgt_tuser(mgt_tuser),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_response(1'b0),
    .ring_in_write(1'b0),
    .ring_in_node(4'h0),
    .ring_in_address(12'h0),
    .ring_in_data(32'h0),
    .ring_in_status(2'h0),
    .ring_out_valid(ring_out_valid),
    .ring_out_response(ring_out_response),
    .ring_out_write(ring_out_write),
    .ring_out_node(ring_out_node),
    .ring_out_address(ring_out_address),
    .ring_out_data(ring_out_data),
    .ring_out_status(ring_out_status),
    .ring_node_id(NODE),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(36'h0),
    .scan_out(scan_out)
  );

  // clocks
  for (genvar c = 0; c < 20; c++) begin : receive_sources
    logic clock;

    initial begin
      clock = 1'b0;
      #((11 + 29 * c) * 1ps);
      forever begin
        clock = 1'b1;
        #320ps;
        clock = 1'b0;
        #320ps;
      end
    end

    if (c < 4) begin : port_source
      assign port_clock[c] = clock;
    end else begin : lane_source
      assign lane_clock[c - 4] = clock;
    end

    always @(posedge clock) begin
      #1ps;
      sample();
    end
  end

  initial begin
    core_clk = 1'b0;
    #107ps;
    forever begin
      core_clk = 1'b1;
      #312ps;
      core_clk = 1'b0;
      #313ps;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #733ps;
    forever begin
      ring_clk = 1'b1;
      #1000ps;
      ring_clk = 1'b0;
      #1000ps;
    end
  end

  initial begin
    scan_clk = 1'b0;
    #1301ps;
    forever begin
      scan_clk = 1'b1;
      #2500ps;
      scan_clk = 1'b0;
      #2500ps;
    end
  end

  always @(posedge core_clk) begin
    #1ps;
    sample();
  end

  always @(posedge ring_clk) begin
    #1ps;
    sample();
  end

  // control outputs, known at every edge once the reset has acted
  output_group fab_valid_group = new("fab_valid", 16);
  output_group fab_multiframe_group = new("fab_multiframe", 16);
  output_group txs_calendar_group = new("txs_calendar", 16);
  output_group txs_request_group = new("txs_request", 16);
  output_group txs_acknowledge_group = new("txs_acknowledge", 16);
  output_group txs_locked_group = new("txs_locked", 16);
  output_group txs_group_alarm_group = new("txs_group_alarm", 1);
  output_group mgt_tvalid_group = new("mgt_tvalid", 1);
  output_group mgt_tlast_group = new("mgt_tlast", 1);
  output_group ring_out_valid_group = new("ring_out_valid", 1);

  // Data outputs may be unknown while their qualifier is 0. Block and client carry meaning only
  // with fab_valid, tdata, tid and tuser only with mgt_tvalid, and the slot fields only with
  // ring_out_valid.
  output_group fab_data_group = new("fab_data", 32, "fab_valid");
  output_group mgt_data_group = new("mgt_data", 3, "mgt_tvalid");
  output_group ring_data_group = new("ring_data", 6, "ring_out_valid");
  output_group scan_out_group = new("scan_out", 1, "", 1);
  output_group groups [$];

  initial begin
    groups = '{fab_valid_group, fab_multiframe_group, txs_calendar_group, txs_request_group,
               txs_acknowledge_group, txs_locked_group, txs_group_alarm_group, mgt_tvalid_group,
               mgt_tlast_group, ring_out_valid_group, fab_data_group, mgt_data_group,
               ring_data_group, scan_out_group};
  end

  function automatic void sample();
    real now_ns;
    phase_t phase;
    now_ns = $realtime;
    phase = phase_at(now_ns);
    foreach (groups[g]) groups[g].open();

    for (int i = 0; i < 16; i++) begin
      string lane;
      lane = $sformatf("p%0d_l%0d", i / 4, i % 4);
      fab_valid_group.observe($isunknown(fab_valid[i]), {"fab_", lane, "_valid"});
      fab_multiframe_group.observe($isunknown(fab_multiframe[i]), {"fab_", lane, "_multiframe"});
      txs_calendar_group.observe($isunknown(txs_calendar[i]), {"txs_", lane, "_calendar"});
      txs_request_group.observe($isunknown(txs_request[i]), {"txs_", lane, "_request"});
      txs_acknowledge_group.observe($isunknown(txs_acknowledge[i]), {"txs_", lane, "_acknowledge"});
      txs_locked_group.observe($isunknown(txs_locked[i]), {"txs_", lane, "_locked"});
      fab_data_group.observe_data(fab_valid[i], $isunknown(fab_block[i]), {"fab_", lane, "_block"});
      fab_data_group.observe_data(fab_valid[i], $isunknown(fab_client[i]), {"fab_", lane, "_client"});
    end

    for (int b = 0; b < 8; b++) begin
      txs_group_alarm_group.observe($isunknown(txs_group_alarm[b]), $sformatf("txs_group_alarm[%0d]", b));
    end

    mgt_tvalid_group.observe($isunknown(mgt_tvalid), "mgt_tvalid");
    mgt_tlast_group.observe($isunknown(mgt_tlast), "mgt_tlast");
    mgt_data_group.observe_data(mgt_tvalid, $isunknown(mgt_tdata), "mgt_tdata");
    mgt_data_group.observe_data(mgt_tvalid, $isunknown(mgt_tid), "mgt_tid");
    mgt_data_group.observe_data(mgt_tvalid, $isunknown(mgt_tuser), "mgt_tuser");

    ring_out_valid_group.observe($isunknown(ring_out_valid), "ring_out_valid");
    ring_data_group.observe_data(ring_out_valid, $isunknown(ring_out_response), "ring_out_response");
    ring_data_group.observe_data(ring_out_valid, $isunknown(ring_out_write), "ring_out_write");
    ring_data_group.observe_data(ring_out_valid, $isunknown(ring_out_node), "ring_out_node");
    ring_data_group.observe_data(ring_out_valid, $isunknown(ring_out_address), "ring_out_address");
    ring_data_group.observe_data(ring_out_valid, $isunknown(ring_out_data), "ring_out_data");
    ring_data_group.observe_data(ring_out_valid, $isunknown(ring_out_status), "ring_out_status");

    for (int b = 0; b < 36; b++) begin
      scan_out_group.observe($isunknown(scan_out[b]), $sformatf("scan_out[%0d]", b));
    end

    foreach (groups[g]) groups[g].close(phase, now_ns);
  endfunction

  // stimulus
  initial begin
    string mode_name;
    int failures;

    if (!$value$plusargs("mode=%s", mode_name)) mode_name = "400g";
    if (mode_name != "400g" && mode_name != "4x100g") $fatal(1, "unknown mode %s", mode_name);
    mode_400g = mode_name == "400g";

    for (int i = 0; i < 16; i++) lane_data[i] = IDLE_BLOCK;
    for (int p = 0; p < 4; p++) port_rst_n[p] = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    #(RELEASE_NS * 1ns);
    for (int p = 0; p < 4; p++) port_rst_n[p] = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    #((SETTLE_NS + RUN_NS) * 1ns);
    $display("reset x top %s: reset released at %.1f ns, in reset from %.1f ns, checked from %.1f ns to %.1f ns",
             mode_name, RELEASE_NS, IN_RESET_FROM_NS, RELEASE_NS + SETTLE_NS, $realtime);
    failures = 0;
    foreach (groups[g]) begin
      $display("%s", groups[g].report());
      if (groups[g].failed()) failures++;
    end
    if (failures > 0) begin
      $display("RESET X FAIL %0d groups", failures);
      $error("unknown control outputs");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
