module reset_x_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import reset_x_pkg::*;

  localparam logic [65:0] IDLE_BLOCK = {2'b10, 56'h0, 8'h1E};

  logic port_clock;
  logic lane_clock [4];
  logic slice_clock [4];
  logic core_clk;
  logic [65:0] lane_data [4];
  logic rx_rst_n;
  logic core_rst_n;
  logic mode_400g;

  logic [65:0] fab_block [4];
  logic [15:0] fab_client [4];
  logic fab_valid [4];
  logic fab_multiframe [4];
  logic fab_management [4];
  logic fab_abort [4];
  logic txs_calendar [4];
  logic txs_request [4];
  logic txs_acknowledge [4];
  logic txs_locked [4];
  logic grp_switch [4];
  logic grp_unarmed [4];
  logic reg_rvalid;
  logic [31:0] reg_rdata;

  // scan_out is left out of the check and only reported. It carries the chains in scan shift,
  // and in functional mode it shows the last flop of each chain, which may be a data flop
  // without reset.
  logic [7:0] scan_out;

  // the top's slice muxes give every slice the port clock in 400G mode
  for (genvar l = 0; l < 4; l++) begin : slice_clocks
    assign slice_clock[l] = mode_400g ? port_clock : lane_clock[l];
  end

  // arm is held at 1 as for an instance in no group, and FRAME_ROUNDS at its reset value
  ohp_port dut (
    .rx_l0_clk(slice_clock[0]),
    .rx_l1_clk(slice_clock[1]),
    .rx_l2_clk(slice_clock[2]),
    .rx_l3_clk(slice_clock[3]),
    .rx_l0_data(lane_data[0]),
    .rx_l1_data(lane_data[1]),
    .rx_l2_data(lane_data[2]),
    .rx_l3_data(lane_data[3]),
    .fab_l0_block(fab_block[0]),
    .fab_l0_client(fab_client[0]),
    .fab_l0_valid(fab_valid[0]),
    .fab_l0_multiframe(fab_multiframe[0]),
    .fab_l0_management(fab_management[0]),
    .fab_l0_abort(fab_abort[0]),
    .fab_l1_block(fab_block[1]),
    .fab_l1_client(fab_client[1]),
    .fab_l1_valid(fab_valid[1]),
    .fab_l1_multiframe(fab_multiframe[1]),
    .fab_l1_management(fab_management[1]),
    .fab_l1_abort(fab_abort[1]),
    .fab_l2_block(fab_block[2]),
    .fab_l2_client(fab_client[2]),
    .fab_l2_valid(fab_valid[2]),
    .fab_l2_multiframe(fab_multiframe[2]),
    .fab_l2_management(fab_management[2]),
    .fab_l2_abort(fab_abort[2]),
    .fab_l3_block(fab_block[3]),
    .fab_l3_client(fab_client[3]),
    .fab_l3_valid(fab_valid[3]),
    .fab_l3_multiframe(fab_multiframe[3]),
    .fab_l3_management(fab_management[3]),
    .fab_l3_abort(fab_abort[3]),
    .txs_l0_calendar(txs_calendar[0]),
    .txs_l0_request(txs_request[0]),
    .txs_l0_acknowledge(txs_acknowledge[0]),
    .txs_l0_locked(txs_locked[0]),
    .txs_l1_calendar(txs_calendar[1]),
    .txs_l1_request(txs_request[1]),
    .txs_l1_acknowledge(txs_acknowledge[1]),
    .txs_l1_locked(txs_locked[1]),
    .txs_l2_calendar(txs_calendar[2]),
    .txs_l2_request(txs_request[2]),
    .txs_l2_acknowledge(txs_acknowledge[2]),
    .txs_l2_locked(txs_locked[2]),
    .txs_l3_calendar(txs_calendar[3]),
    .txs_l3_request(txs_request[3]),
    .txs_l3_acknowledge(txs_acknowledge[3]),
    .txs_l3_locked(txs_locked[3]),
    .grp_l0_arm(1'b1),
    .grp_l1_arm(1'b1),
    .grp_l2_arm(1'b1),
    .grp_l3_arm(1'b1),
    .grp_l0_switch(grp_switch[0]),
    .grp_l0_unarmed(grp_unarmed[0]),
    .grp_l1_switch(grp_switch[1]),
    .grp_l1_unarmed(grp_unarmed[1]),
    .grp_l2_switch(grp_switch[2]),
    .grp_l2_unarmed(grp_unarmed[2]),
    .grp_l3_switch(grp_switch[3]),
    .grp_l3_unarmed(grp_unarmed[3]),
    .rx_rst_n(rx_rst_n),
    .rx_mode_400g(mode_400g),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_valid(1'b0),
    .reg_write(1'b0),
    .reg_address(6'h0),
    .reg_wdata(32'h0),
    .reg_rvalid(reg_rvalid),
    .reg_rdata(reg_rdata),
    .reg_rounds(10'd1023),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // clocks
  for (genvar c = 0; c < 5; c++) begin : receive_sources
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

    if (c == 0) begin : port_source
      assign port_clock = clock;
    end else begin : lane_source
      assign lane_clock[c - 1] = clock;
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

  always @(posedge core_clk) begin
    #1ps;
    sample();
  end

  // control outputs, known at every edge once the reset has acted
  output_group fab_valid_group = new("fab_valid", 4);
  output_group fab_multiframe_group = new("fab_multiframe", 4);
  output_group fab_management_group = new("fab_management", 4);
  output_group fab_abort_group = new("fab_abort", 4);
  output_group txs_calendar_group = new("txs_calendar", 4);
  output_group txs_request_group = new("txs_request", 4);
  output_group txs_acknowledge_group = new("txs_acknowledge", 4);
  output_group txs_locked_group = new("txs_locked", 4);
  output_group grp_switch_group = new("grp_switch", 4);
  output_group grp_unarmed_group = new("grp_unarmed", 4);
  output_group reg_rvalid_group = new("reg_rvalid", 1);

  // Data outputs may be unknown while their qualifier is 0. Block and client carry meaning with
  // valid or with management, because management words leave with valid low, and the read data
  // only with reg_rvalid.
  output_group fab_data_group = new("fab_data", 8, "valid|management");
  output_group reg_data_group = new("reg_rdata", 1, "reg_rvalid");
  output_group scan_out_group = new("scan_out", 1, "", 1);
  output_group groups [$];

  initial begin
    groups = '{fab_valid_group, fab_multiframe_group, fab_management_group, fab_abort_group,
               txs_calendar_group, txs_request_group, txs_acknowledge_group, txs_locked_group,
               grp_switch_group, grp_unarmed_group, reg_rvalid_group, fab_data_group, reg_data_group,
               scan_out_group};
  end

  function automatic void sample();
    real now_ns;
    phase_t phase;
    now_ns = $realtime;
    phase = phase_at(now_ns);
    foreach (groups[g]) groups[g].open();

    for (int l = 0; l < 4; l++) begin
      string lane;
      logic carried;
      lane = $sformatf("l%0d", l);
      carried = fab_valid[l] | fab_management[l];
      fab_valid_group.observe($isunknown(fab_valid[l]), {"fab_", lane, "_valid"});
      fab_multiframe_group.observe($isunknown(fab_multiframe[l]), {"fab_", lane, "_multiframe"});
      fab_management_group.observe($isunknown(fab_management[l]), {"fab_", lane, "_management"});
      fab_abort_group.observe($isunknown(fab_abort[l]), {"fab_", lane, "_abort"});
      txs_calendar_group.observe($isunknown(txs_calendar[l]), {"txs_", lane, "_calendar"});
      txs_request_group.observe($isunknown(txs_request[l]), {"txs_", lane, "_request"});
      txs_acknowledge_group.observe($isunknown(txs_acknowledge[l]), {"txs_", lane, "_acknowledge"});
      txs_locked_group.observe($isunknown(txs_locked[l]), {"txs_", lane, "_locked"});
      grp_switch_group.observe($isunknown(grp_switch[l]), {"grp_", lane, "_switch"});
      grp_unarmed_group.observe($isunknown(grp_unarmed[l]), {"grp_", lane, "_unarmed"});
      fab_data_group.observe_data(carried, $isunknown(fab_block[l]), {"fab_", lane, "_block"});
      fab_data_group.observe_data(carried, $isunknown(fab_client[l]), {"fab_", lane, "_client"});
    end

    reg_rvalid_group.observe($isunknown(reg_rvalid), "reg_rvalid");
    reg_data_group.observe_data(reg_rvalid, $isunknown(reg_rdata), "reg_rdata");

    for (int b = 0; b < 8; b++) begin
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

    for (int l = 0; l < 4; l++) lane_data[l] = IDLE_BLOCK;
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;

    #(RELEASE_NS * 1ns);
    rx_rst_n = 1'b1;
    core_rst_n = 1'b1;

    #((SETTLE_NS + RUN_NS) * 1ns);
    $display("reset x partition %s: reset released at %.1f ns, in reset from %.1f ns, checked from %.1f ns to %.1f ns",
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
