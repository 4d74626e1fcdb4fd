module ohp_slice
  import ohp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rx_rst_n,
  input  logic        core_rst_n,
  input  logic [65:0] lane_block,
  input  logic        lane_moved,
  input  logic [9:0]  rounds,
  input  logic        arm,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        port_rst_core,
  output logic [65:0] fab_block,
  output logic [15:0] fab_client,
  output logic        fab_valid,
  output logic        fab_multiframe,
  output logic        fab_management,
  output logic        fab_abort,
  output logic        fab_calendar,
  output logic        fab_switch,
  output logic        fab_unarmed,
  output logic [7:0]  status,
  output logic        crc_error,
  output logic        lock_loss,
  output logic [7:0]  instance_number
);

  logic        slice_reset;
  logic        read_reset;
  logic [9:0]  rounds_synced;
  logic [9:0]  rounds_slice;
  logic        arm_slice;

  logic [65:0] classified_block;
  logic        is_overhead;
  logic        is_start;
  logic        is_terminate;
  logic        is_data;
  logic [3:0][15:0] crc_terms;
  logic        classified_moved;

  logic        at_overhead;
  logic [7:0]  overhead_index;
  logic [CALENDAR_SLOTS-1:0] slot;
  logic        frame_lock;
  logic        frame_held;
  logic        frame_lost;
  logic        block1_position;
  logic        block2_position;
  logic        block3_position;
  logic        management_position;

  logic        frame_checked;
  logic        frame_good;

  logic [15:0] client;
  logic        multiframe_lock;
  logic        calendar_lock;
  logic        calendar_in_use;
  logic        request;
  logic        acknowledge;
  logic        remote_fault;
  logic [7:0]  instance_slice;
  logic        instance_update;
  logic        marker;
  logic        switched;
  logic        unarmed;

  logic        message;
  logic        abort_marker;
  logic        restart;

  logic [65:0] framed_block;
  logic        framed_data;
  logic [CALENDAR_SLOTS-1:0] framed_slot;

  logic        data_write;
  slice_word_t tagged_word;
  logic        tagged_write;

  logic        read_reset_raw;
  logic        read_ready;
  slice_word_t read_word;
  logic        split_done;
  logic        fifo_take;
  logic        instance_capture;

  // local resets; the reset nets of the partition then drive one flop per slice
  always_ff @(posedge clk) begin
    slice_reset <= rst;
  end

  assign read_reset_raw = core_rst | port_rst_core;

  always_ff @(posedge core_clk) begin
    read_reset <= read_reset_raw;
  end

  // static and core inputs
  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : rounds_bits
    ohp_sync u_rounds_sync (
      .clk (clk),
      .d   (rounds[bit_index]),
      .q   (rounds_synced[bit_index])
    );
  end

  // the frame length is taken only while the port is in reset, so a core reset
  // that restores the register's reset value leaves locked slices alone
  always_ff @(posedge clk) begin
    if (rst) begin
      rounds_slice <= rounds_synced;
    end
  end

  ohp_sync u_arm_sync (
    .clk (clk),
    .d   (arm),
    .q   (arm_slice)
  );

  // stage 3
  ohp_slice_classify u_classify (
    .clk          (clk),
    .lane_block   (lane_block),
    .block        (classified_block),
    .is_overhead  (is_overhead),
    .is_start     (is_start),
    .is_terminate (is_terminate),
    .is_data      (is_data),
    .crc_terms    (crc_terms)
  );

  // the rotator's mark of a new source lane, kept with its block
  always_ff @(posedge clk) begin
    classified_moved <= lane_moved;
  end

  // stage 4
  ohp_frame_lock u_frame_lock (
    .clk            (clk),
    .rst            (slice_reset),
    .rounds         (rounds_slice),
    .is_overhead    (is_overhead),
    .moved          (classified_moved),
    .at_overhead    (at_overhead),
    .overhead_index (overhead_index),
    .slot           (slot),
    .frame_lock     (frame_lock),
    .lock_loss      (frame_lost)
  );

  // the first block from a new source lane is already out of lock and off the old frame, so
  // that it is neither tagged from the old calendar nor taken into a message
  assign frame_held = frame_lock & ~classified_moved;
  assign block1_position = at_overhead & overhead_index[0] & ~classified_moved;
  assign block2_position = at_overhead & overhead_index[1] & ~classified_moved;
  assign block3_position = at_overhead & overhead_index[2] & ~classified_moved;
  assign management_position = at_overhead & (|overhead_index[7:3]) & ~classified_moved;

  ohp_crc16 u_crc16 (
    .clk             (clk),
    .rst             (slice_reset),
    .frame_lock      (frame_held),
    .block1_position (block1_position),
    .block2_position (block2_position),
    .block3_position (block3_position),
    .crc_terms       (crc_terms),
    .crc_field       (classified_block[63:48]),
    .frame_checked   (frame_checked),
    .frame_good      (frame_good)
  );

  ohp_calendar u_calendar (
    .clk               (clk),
    .rst               (slice_reset),
    .frame_lock        (frame_held),
    .block1_position   (block1_position),
    .block2_position   (block2_position),
    .block3_position   (block3_position),
    .frame_good        (frame_good),
    .arm               (arm_slice),
    .field_calendar    (classified_block[8]),
    .field_omf         (classified_block[9]),
    .field_fault       (classified_block[10]),
    .field_instance    (classified_block[43:36]),
    .field_entry_a     (classified_block[15:0]),
    .field_entry_b     (classified_block[31:16]),
    .field_request     (classified_block[32]),
    .field_acknowledge (classified_block[33]),
    .lookup_select     (framed_slot),
    .client            (client),
    .multiframe_lock   (multiframe_lock),
    .calendar_lock     (calendar_lock),
    .calendar_in_use   (calendar_in_use),
    .request           (request),
    .acknowledge       (acknowledge),
    .remote_fault      (remote_fault),
    .instance_number   (instance_slice),
    .instance_update   (instance_update),
    .marker            (marker),
    .switched          (switched),
    .unarmed           (unarmed)
  );

  ohp_mgt_extract u_mgt_extract (
    .clk                 (clk),
    .rst                 (slice_reset),
    .multiframe_lock     (multiframe_lock),
    .management_position (management_position),
    .is_start            (is_start),
    .is_terminate        (is_terminate),
    .is_data             (is_data),
    .message             (message),
    .abort_marker        (abort_marker),
    .restart             (restart)
  );

  always_ff @(posedge clk) begin
    framed_block <= classified_block;
    framed_slot <= slot;
  end

  always_ff @(posedge clk) begin
    if (slice_reset) begin
      framed_data <= 1'b0;
    end else begin
      framed_data <= ~at_overhead;
    end
  end

  // stage 5, tag
  assign data_write = framed_data & calendar_lock & ~abort_marker;

  always_ff @(posedge clk) begin
    tagged_word.block <= abort_marker ? 66'd0 : framed_block;
    tagged_word.client <= data_write ? client : 16'd0;
    tagged_word.valid <= data_write;
    tagged_word.multiframe <= marker | switched | unarmed;
    tagged_word.management <= message | abort_marker | restart;
    tagged_word.abort_marker <= abort_marker;
    tagged_word.restart <= restart;
    tagged_word.calendar <= calendar_in_use;
    tagged_word.switched <= switched;
    tagged_word.unarmed <= unarmed;
  end

  always_ff @(posedge clk) begin
    if (slice_reset) begin
      tagged_write <= 1'b0;
    end else begin
      tagged_write <= data_write | message | abort_marker | restart;
    end
  end

  // stage 6, crossing to core_clk
  ohp_cdc_fifo #(
    .WIDTH ($bits(slice_word_t))
  ) u_fifo (
    .write_clk   (clk),
    .write_rst   (slice_reset),
    .rx_rst_n    (rx_rst_n),
    .core_rst_n  (core_rst_n),
    .write_valid (tagged_write),
    .write_data  (tagged_word),
    .read_clk    (core_clk),
    .read_rst    (read_reset),
    .read_take   (fifo_take),
    .read_ready  (read_ready),
    .read_data   (read_word)
  );

  // fabric words; a restart word is shown twice, first as the abort marker, and
  // the pop waits on a register so that the read mux stays off the pointer path
  assign fifo_take = ~split_done;

  always_ff @(posedge core_clk) begin
    if (!split_done) begin
      fab_block <= read_word.block;
      fab_client <= read_word.client;
    end
  end

  // the unregistered read reset clears these flops, one cycle ahead of the FIFO's own
  // reset, so that no output needs a gate behind its register
  always_ff @(posedge core_clk) begin
    if (read_reset_raw) begin
      split_done <= 1'b0;
      fab_valid <= 1'b0;
      fab_multiframe <= 1'b0;
      fab_management <= 1'b0;
      fab_abort <= 1'b0;
      fab_switch <= 1'b0;
      fab_unarmed <= 1'b0;
      fab_calendar <= 1'b0;
    end else begin
      if (split_done) begin
        split_done <= 1'b0;
        fab_valid <= 1'b0;
        fab_multiframe <= 1'b0;
        fab_management <= 1'b1;
        fab_abort <= 1'b0;
        fab_switch <= 1'b0;
        fab_unarmed <= 1'b0;
      end else begin
        split_done <= read_ready & read_word.restart;
        fab_valid <= read_ready & read_word.valid;
        fab_multiframe <= read_ready & read_word.multiframe;
        fab_management <= read_ready & read_word.management;
        fab_abort <= read_ready & (read_word.restart | read_word.abort_marker);
        fab_switch <= read_ready & read_word.switched;
        fab_unarmed <= read_ready & read_word.unarmed;
        if (read_ready) begin
          fab_calendar <= read_word.calendar;
        end
      end
    end
  end

  // status levels
  ohp_sync u_frame_lock_sync (.clk(core_clk), .d(frame_lock), .q(status[0]));
  ohp_sync u_multiframe_lock_sync (.clk(core_clk), .d(multiframe_lock), .q(status[1]));
  ohp_sync u_calendar_lock_sync (.clk(core_clk), .d(calendar_lock), .q(status[2]));
  ohp_sync u_calendar_in_use_sync (.clk(core_clk), .d(calendar_in_use), .q(status[3]));
  ohp_sync u_request_sync (.clk(core_clk), .d(request), .q(status[4]));
  ohp_sync u_acknowledge_sync (.clk(core_clk), .d(acknowledge), .q(status[5]));
  ohp_sync u_remote_fault_sync (.clk(core_clk), .d(remote_fault), .q(status[6]));
  ohp_sync u_arm_return_sync (.clk(core_clk), .d(arm_slice), .q(status[7]));

  // events
  ohp_event_sync u_crc_error_event (
    .source_clk   (clk),
    .source_rst   (slice_reset),
    .source_event (frame_checked & ~frame_good),
    .target_clk   (core_clk),
    .target_rst   (read_reset_raw),
    .pulse        (crc_error)
  );

  ohp_event_sync u_lock_loss_event (
    .source_clk   (clk),
    .source_rst   (slice_reset),
    .source_event (frame_lost),
    .target_clk   (core_clk),
    .target_rst   (read_reset_raw),
    .pulse        (lock_loss)
  );

  // instance number, carried by its own event
  ohp_event_sync u_instance_event (
    .source_clk   (clk),
    .source_rst   (slice_reset),
    .source_event (instance_update),
    .target_clk   (core_clk),
    .target_rst   (read_reset),
    .pulse        (instance_capture)
  );

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      instance_number <= 8'd0;
    end else if (instance_capture) begin
      instance_number <= instance_slice;
    end
  end

endmodule
