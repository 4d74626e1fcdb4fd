module ohp_port #(
  parameter int LANES = 4
) (
  input  logic         rx_l0_clk,
  input  logic         rx_l1_clk,
  input  logic         rx_l2_clk,
  input  logic         rx_l3_clk,
  input  logic [65:0]  rx_l0_data,
  input  logic [65:0]  rx_l1_data,
  input  logic [65:0]  rx_l2_data,
  input  logic [65:0]  rx_l3_data,
  input  logic         rx_rst_n,
  input  logic         rx_mode_400g,
  input  logic         core_clk,
  // the FIFO write sides also sample core_rst_n through two-flop synchronizers
  // verilator lint_off SYNCASYNCNET
  input  logic         core_rst_n,
  // verilator lint_on SYNCASYNCNET
  output logic [65:0]  fab_l0_block,
  output logic [65:0]  fab_l1_block,
  output logic [65:0]  fab_l2_block,
  output logic [65:0]  fab_l3_block,
  output logic [15:0]  fab_l0_client,
  output logic [15:0]  fab_l1_client,
  output logic [15:0]  fab_l2_client,
  output logic [15:0]  fab_l3_client,
  output logic         fab_l0_valid,
  output logic         fab_l1_valid,
  output logic         fab_l2_valid,
  output logic         fab_l3_valid,
  output logic         fab_l0_multiframe,
  output logic         fab_l1_multiframe,
  output logic         fab_l2_multiframe,
  output logic         fab_l3_multiframe,
  output logic         fab_l0_management,
  output logic         fab_l1_management,
  output logic         fab_l2_management,
  output logic         fab_l3_management,
  output logic         fab_l0_abort,
  output logic         fab_l1_abort,
  output logic         fab_l2_abort,
  output logic         fab_l3_abort,
  output logic         txs_l0_calendar,
  output logic         txs_l1_calendar,
  output logic         txs_l2_calendar,
  output logic         txs_l3_calendar,
  output logic         txs_l0_request,
  output logic         txs_l1_request,
  output logic         txs_l2_request,
  output logic         txs_l3_request,
  output logic         txs_l0_acknowledge,
  output logic         txs_l1_acknowledge,
  output logic         txs_l2_acknowledge,
  output logic         txs_l3_acknowledge,
  output logic         txs_l0_locked,
  output logic         txs_l1_locked,
  output logic         txs_l2_locked,
  output logic         txs_l3_locked,
  input  logic         grp_l0_arm,
  input  logic         grp_l1_arm,
  input  logic         grp_l2_arm,
  input  logic         grp_l3_arm,
  output logic         grp_l0_switch,
  output logic         grp_l1_switch,
  output logic         grp_l2_switch,
  output logic         grp_l3_switch,
  output logic         grp_l0_unarmed,
  output logic         grp_l1_unarmed,
  output logic         grp_l2_unarmed,
  output logic         grp_l3_unarmed,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [5:0]   reg_address,
  input  logic [31:0]  reg_wdata,
  output logic         reg_rvalid,
  output logic [31:0]  reg_rdata,
  input  logic [9:0]   reg_rounds,
  // scan ports are wired when the chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // with LANES below 4 the upper lanes stay unread
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]       lane_clock;
  logic [3:0]       arm;
  logic [3:0]       slice_rst;
  logic [3:0][15:0] overhead;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0][65:0] lane_data;
  logic             core_rst;
  logic             port_reset;
  logic             port_rst_core;
  logic             phy_locked;
  logic [1:0]       rotation;
  logic [2:0]       port_state;
  logic [2:0]       state_hold;
  logic             state_idle;
  logic             state_request;
  logic             state_acknowledge;
  logic             state_request_core;
  logic             state_taken;
  logic [2:0]       port_state_core;
  logic             mode_core;

  logic [3:0][65:0] fab_block;
  logic [3:0][15:0] fab_client;
  logic [3:0]       fab_valid;
  logic [3:0]       fab_multiframe;
  logic [3:0]       fab_management;
  logic [3:0]       fab_abort;
  logic [3:0]       fab_calendar;
  logic [3:0]       fab_switch;
  logic [3:0]       fab_unarmed;
  logic [3:0][7:0]  status;
  logic [3:0]       crc_error;
  logic [3:0]       lock_loss;
  logic [3:0][7:0]  instance_number;
  logic [3:0][19:0] group_number;

  // lane inputs
  assign lane_clock = {rx_l3_clk, rx_l2_clk, rx_l1_clk, rx_l0_clk};
  assign lane_data = {rx_l3_data, rx_l2_data, rx_l1_data, rx_l0_data};
  assign arm = {grp_l3_arm, grp_l2_arm, grp_l1_arm, grp_l0_arm};

  // core resets
  ohp_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  // both edges of the port reset are synchronized, so the read side never sees a torn pointer
  assign port_reset = ~rx_rst_n;

  ohp_sync u_port_reset_sync (
    .clk (core_clk),
    .d   (port_reset),
    .q   (port_rst_core)
  );

  // slices
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    if (lane < LANES) begin : g_slice
      logic [65:0] block;
      logic        moved;

      ohp_reset_sync u_reset_sync (
        .clk   (lane_clock[lane]),
        .rst_n (rx_rst_n),
        .rst   (slice_rst[lane])
      );

      ohp_rotator #(
        .SLICE (lane)
      ) u_rotator (
        .clk       (lane_clock[lane]),
        .mode_400g (rx_mode_400g),
        .rotation  (rotation),
        .lanes     (lane_data),
        .block     (block),
        .moved     (moved)
      );

      ohp_slice u_slice (
        .clk             (lane_clock[lane]),
        .rst             (slice_rst[lane]),
        .rx_rst_n        (rx_rst_n),
        .core_rst_n      (core_rst_n),
        .lane_block      (block),
        .lane_moved      (moved),
        .rounds          (reg_rounds),
        .arm             (arm[lane]),
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .port_rst_core   (port_rst_core),
        .fab_block       (fab_block[lane]),
        .fab_client      (fab_client[lane]),
        .fab_valid       (fab_valid[lane]),
        .fab_multiframe  (fab_multiframe[lane]),
        .fab_management  (fab_management[lane]),
        .fab_abort       (fab_abort[lane]),
        .fab_calendar    (fab_calendar[lane]),
        .fab_switch      (fab_switch[lane]),
        .fab_unarmed     (fab_unarmed[lane]),
        .status          (status[lane]),
        .crc_error       (crc_error[lane]),
        .lock_loss       (lock_loss[lane]),
        .instance_number (instance_number[lane])
      );

      ohp_group_number u_group_number (
        .clk          (lane_clock[lane]),
        .rst          (slice_rst[lane]),
        .header       (block[65:64]),
        .block_type   (block[7:0]),
        .ocode        (block[35:32]),
        .group_field  (block[31:12]),
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .group_number (group_number[lane])
      );
    end else begin : g_absent
      assign slice_rst[lane] = 1'b1;
      assign fab_block[lane] = '0;
      assign fab_client[lane] = '0;
      assign fab_valid[lane] = 1'b0;
      assign fab_multiframe[lane] = 1'b0;
      assign fab_management[lane] = 1'b0;
      assign fab_abort[lane] = 1'b0;
      assign fab_calendar[lane] = 1'b0;
      assign fab_switch[lane] = 1'b0;
      assign fab_unarmed[lane] = 1'b0;
      assign status[lane] = '0;
      assign crc_error[lane] = 1'b0;
      assign lock_loss[lane] = 1'b0;
      assign instance_number[lane] = '0;
      assign group_number[lane] = '0;
    end

    assign overhead[lane] = {lane_data[lane][65:64], lane_data[lane][37:32], lane_data[lane][7:0]};
  end

  // phy lock, 400G only
  if (LANES == 4) begin : g_phy_lock
    ohp_phy_lock u_phy_lock (
      .clk      (lane_clock[0]),
      .rst      (slice_rst[0]),
      .enable   (rx_mode_400g),
      .overhead (overhead),
      .locked   (phy_locked),
      .rotation (rotation)
    );
  end else begin : g_no_phy_lock
    assign phy_locked = 1'b0;
    assign rotation = 2'd0;
  end

  // port status into core
  // phy lock and rotation cross together as one held word under a toggle handshake, so that
  // a read never mixes bits from before and after a change
  assign port_state = {rotation, phy_locked};
  assign state_idle = state_request == state_acknowledge;

  always_ff @(posedge lane_clock[0]) begin
    if (state_idle) begin
      state_hold <= port_state;
    end
  end

  always_ff @(posedge lane_clock[0]) begin
    if (slice_rst[0]) begin
      state_request <= 1'b0;
    end else if (state_idle && state_hold != port_state) begin
      state_request <= ~state_request;
    end
  end

  ohp_sync u_state_request_sync (
    .clk (core_clk),
    .d   (state_request),
    .q   (state_request_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst || port_rst_core) begin
      state_taken <= 1'b0;
    end else begin
      state_taken <= state_request_core;
    end
  end

  // a core reset keeps the copy, because the phy lock runs on and a core reset alone
  // starts no new transfer when the handshake is idle
  always_ff @(posedge core_clk) begin
    if (port_rst_core) begin
      port_state_core <= '0;
    end else if (!core_rst && state_request_core != state_taken) begin
      port_state_core <= state_hold;
    end
  end

  ohp_sync u_state_acknowledge_sync (
    .clk (lane_clock[0]),
    .d   (state_taken),
    .q   (state_acknowledge)
  );

  ohp_sync u_mode_sync (
    .clk (core_clk),
    .d   (rx_mode_400g),
    .q   (mode_core)
  );

  // registers
  ohp_port_regs u_regs (
    .clk             (core_clk),
    .rst             (core_rst),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_rvalid      (reg_rvalid),
    .reg_rdata       (reg_rdata),
    .slice_status    (status),
    .crc_error       (crc_error),
    .lock_loss       (lock_loss),
    .instance_number (instance_number),
    .group_number    (group_number),
    .phy_locked      (port_state_core[0]),
    .rotation        (port_state_core[2:1]),
    .mode_400g       (mode_core)
  );

  // outputs
  assign fab_l0_block = fab_block[0];
  assign fab_l0_client = fab_client[0];
  assign fab_l0_valid = fab_valid[0];
  assign fab_l0_multiframe = fab_multiframe[0];
  assign fab_l0_management = fab_management[0];
  assign fab_l0_abort = fab_abort[0];
  assign txs_l0_calendar = fab_calendar[0];
  assign txs_l0_request = status[0][4];
  assign txs_l0_acknowledge = status[0][5];
  assign txs_l0_locked = status[0][2];
  assign grp_l0_switch = fab_switch[0];
  assign grp_l0_unarmed = fab_unarmed[0];

  assign fab_l1_block = fab_block[1];
  assign fab_l1_client = fab_client[1];
  assign fab_l1_valid = fab_valid[1];
  assign fab_l1_multiframe = fab_multiframe[1];
  assign fab_l1_management = fab_management[1];
  assign fab_l1_abort = fab_abort[1];
  assign txs_l1_calendar = fab_calendar[1];
  assign txs_l1_request = status[1][4];
  assign txs_l1_acknowledge = status[1][5];
  assign txs_l1_locked = status[1][2];
  assign grp_l1_switch = fab_switch[1];
  assign grp_l1_unarmed = fab_unarmed[1];

  assign fab_l2_block = fab_block[2];
  assign fab_l2_client = fab_client[2];
  assign fab_l2_valid = fab_valid[2];
  assign fab_l2_multiframe = fab_multiframe[2];
  assign fab_l2_management = fab_management[2];
  assign fab_l2_abort = fab_abort[2];
  assign txs_l2_calendar = fab_calendar[2];
  assign txs_l2_request = status[2][4];
  assign txs_l2_acknowledge = status[2][5];
  assign txs_l2_locked = status[2][2];
  assign grp_l2_switch = fab_switch[2];
  assign grp_l2_unarmed = fab_unarmed[2];

  assign fab_l3_block = fab_block[3];
  assign fab_l3_client = fab_client[3];
  assign fab_l3_valid = fab_valid[3];
  assign fab_l3_multiframe = fab_multiframe[3];
  assign fab_l3_management = fab_management[3];
  assign fab_l3_abort = fab_abort[3];
  assign txs_l3_calendar = fab_calendar[3];
  assign txs_l3_request = status[3][4];
  assign txs_l3_acknowledge = status[3][5];
  assign txs_l3_locked = status[3][2];
  assign grp_l3_switch = fab_switch[3];
  assign grp_l3_unarmed = fab_unarmed[3];
  // chains are stitched after placement
  assign scan_out = '0;

endmodule
