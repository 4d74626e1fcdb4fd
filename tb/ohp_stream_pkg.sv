package ohp_stream_pkg;

  import ohp_model_pkg::*;

  typedef enum int {KIND_IDLE, KIND_DATA, KIND_OVERHEAD, KIND_MANAGEMENT} block_kind_t;

  // transmitter of one instance: overhead frames, calendars, management channel and client data
  class stream_generator;
    int instance_index;
    int rounds;
    int spacing;
    int length;

    bit running;
    int frame;
    int multiframe;
    int position;
    int block_number;

    logic [7:0] instance_field;
    logic [19:0] group_number;
    logic [15:0] calendar [2][SLOTS];
    bit c;
    bit request;
    bit acknowledge;
    bit remote_fault;
    bit frame_has_first;

    // changes and faults by absolute frame (multiframe * 32 + frame)
    int c_change [int];
    int request_change [int];
    int acknowledge_change [int];
    bit bad_crc [int];
    bit missing_first [int];
    bit flipped_omf [int];
    bit corrupt_c [int];
    int remote_fault_change [int];
    logic [19:0] group_change [int];
    logic [15:0] calendar_change_a [int];
    bit slip [int];
    bit slip_taken;

    // a data position that matches overhead block 1, gap blocks after block 1 of one frame
    int echo_frame;
    int echo_gap;
    logic [19:0] echo_group;
    bit echo_sent;

    block_t management [$];
    bit message_open;
    bit control_mix;

    logic [63:0] first;
    logic [63:0] second;
    block_kind_t kind;
    int offered_data;
    int offered_overhead;
    int offered_management;

    function new(int instance_value, int rounds_value = 1);
      instance_index = instance_value;
      rounds = rounds_value;
      spacing = 1 + SLOTS * rounds;
      length = 8 * spacing;
      running = 0;
      instance_field = 8'(instance_index);
      group_number = 20'h0A000 + 20'(instance_index);
      for (int s = 0; s < SLOTS; s++) begin
        calendar[0][s] = 16'h1000 + 16'(instance_index * 64) + 16'(s);
        calendar[1][s] = 16'h8000 + 16'(instance_index * 64) + 16'(s);
      end
      c = 0;
      request = 0;
      acknowledge = 0;
      remote_fault = 0;
      block_number = 0;
      control_mix = 1;
      message_open = 0;
      slip_taken = 0;
      echo_frame = -1;
      echo_sent = 0;
      offered_data = 0;
      offered_overhead = 0;
      offered_management = 0;
    endfunction

    function void shuffle_calendars();
      for (int s = 0; s < SLOTS; s++) begin
        calendar[0][s] = {1'b0, 15'($urandom)};
        calendar[1][s] = {1'b1, 15'($urandom)};
      end
    endfunction

    function int absolute_frame();
      return multiframe * FRAMES + frame;
    endfunction

    // the stream begins at frame start_frame of multiframe 0, position start_position
    function void start(int start_frame, int start_position);
      running = 1;
      frame = start_frame;
      multiframe = 0;
      position = start_position;
      frame_has_first = 0;
      slip_taken = 0;
    endfunction

    function void stop();
      running = 0;
    endfunction

    // the message on the channel is completed, nothing after it is sent
    function void finish_management();
      block_t kept [$];
      if (message_open) begin
        foreach (management[k]) begin
          kept.push_back(management[k]);
          if (!is_data(management[k])) break;
        end
      end
      management = kept;
    endfunction

    function bit management_idle();
      return management.size() == 0 && !message_open;
    endfunction

    function void queue_message(block_t blocks [$]);
      foreach (blocks[k]) management.push_back(blocks[k]);
    endfunction

    function void plan_echo(int frame_value, int gap, logic [19:0] group);
      echo_frame = frame_value;
      echo_gap = gap;
      echo_group = group;
      echo_sent = 0;
    endfunction

    function block_t echo_block();
      block_t b;
      b = '0;
      b[65:64] = HEADER_CONTROL;
      b[7:0] = TYPE_OVERHEAD;
      b[31:12] = echo_group;
      b[35:32] = OCODE_OVERHEAD;
      b[43:36] = instance_field;
      b[63:44] = 20'($urandom);
      return b;
    endfunction

    function block_t idle_block();
      return {HEADER_CONTROL, 56'h0, TYPE_IDLE};
    endfunction

    function block_t data_block();
      block_t b;
      int choice;
      b[63:40] = 24'(block_number);
      b[39:32] = 8'(instance_index);
      b[31:0] = $urandom;
      b[65:64] = HEADER_DATA;
      block_number++;
      choice = control_mix ? int'($urandom_range(0, 63)) : 63;
      if (choice < 4) begin
        b[65:64] = HEADER_CONTROL;
        case (choice)
          0: b[7:0] = TYPE_IDLE;
          1: b[7:0] = TYPE_START;
          2: b[7:0] = 8'hFF;
          default: begin
            b[7:0] = TYPE_OVERHEAD;
            b[35:32] = 4'h0;
          end
        endcase
      end else if (choice == 4) begin
        b[65:64] = 2'b00;
      end else if (choice == 5) begin
        b[65:64] = 2'b11;
      end
      return b;
    endfunction

    function void apply_changes();
      int af;
      af = absolute_frame();
      if (c_change.exists(af)) c = c_change[af][0];
      if (request_change.exists(af)) request = request_change[af][0];
      if (acknowledge_change.exists(af)) acknowledge = acknowledge_change[af][0];
      if (remote_fault_change.exists(af)) remote_fault = remote_fault_change[af][0];
      if (group_change.exists(af)) group_number = group_change[af];
      if (calendar_change_a.exists(af) && frame < SLOTS) calendar[0][frame] = calendar_change_a[af];
    endfunction

    // reserved fields carry random bits, which the CRC still covers
    function block_t overhead_block(int number);
      block_t b;
      int af;
      logic [15:0] crc;
      logic [63:0] third;
      af = absolute_frame();
      case (number)
        1: begin
          b = '0;
          b[65:64] = HEADER_CONTROL;
          b[7:0] = TYPE_OVERHEAD;
          b[8] = c ^ corrupt_c.exists(af);
          b[9] = (frame >= 16) ^ flipped_omf.exists(af);
          b[10] = remote_fault;
          b[11] = 1'($urandom);
          b[31:12] = group_number;
          b[35:32] = OCODE_OVERHEAD;
          b[43:36] = instance_field;
          b[63:44] = 20'($urandom);
          first = b[63:0];
          if (missing_first.exists(af)) begin
            b = data_block();
            b[65:64] = HEADER_DATA;
          end
        end
        2: begin
          b = '0;
          b[65:64] = HEADER_DATA;
          if (frame < SLOTS) begin
            b[15:0] = calendar[0][frame];
            b[31:16] = calendar[1][frame];
          end else begin
            b[31:0] = $urandom;
          end
          b[32] = request;
          b[33] = acknowledge;
          b[63:34] = 30'($urandom);
          second = b[63:0];
        end
        3: begin
          third = {16'h0000, 16'($urandom), 32'($urandom)};
          crc = overhead_crc(first, second, third);
          if (bad_crc.exists(af) || corrupt_c.exists(af)) crc ^= 16'h4001;
          b = {HEADER_DATA, crc, third[47:0]};
        end
        default: begin
          if (management.size() > 0) begin
            b = management.pop_front();
            if (is_start(b)) message_open = 1;
            else if (!is_data(b)) message_open = 0;
            kind = KIND_MANAGEMENT;
            offered_management++;
            return b;
          end
          b = idle_block();
        end
      endcase
      kind = KIND_OVERHEAD;
      offered_overhead++;
      return b;
    endfunction

    function block_t next();
      block_t b;
      int offset;
      if (!running) begin
        kind = KIND_IDLE;
        return idle_block();
      end

      // a slip sends one extra data block ahead of the frame and moves its phase by one block
      if (position == 0 && slip.exists(absolute_frame()) && !slip_taken) begin
        slip_taken = 1;
        kind = KIND_DATA;
        offered_data++;
        return data_block();
      end
      slip_taken = 0;

      if (position == 0) apply_changes();
      offset = position % spacing;
      if (offset == 0) begin
        b = overhead_block(position / spacing + 1);
      end else if (absolute_frame() == echo_frame && position == echo_gap) begin
        b = echo_block();
        echo_sent = 1;
        kind = KIND_DATA;
        offered_data++;
      end else begin
        b = data_block();
        kind = KIND_DATA;
        offered_data++;
      end
      position++;
      if (position == length) begin
        position = 0;
        frame++;
        if (frame == FRAMES) begin
          frame = 0;
          multiframe++;
        end
      end
      return b;
    endfunction
  endclass

  // a management message: start, data blocks, terminate
  function automatic void build_message(output block_t blocks [$], input int data_blocks,
                                        input logic [7:0] terminate_type, input bit false_terminate);
    block_t b;
    blocks.delete();
    b = {HEADER_CONTROL, 32'($urandom), 24'($urandom), TYPE_START};
    blocks.push_back(b);
    for (int k = 0; k < data_blocks; k++) begin
      b = {HEADER_DATA, 32'($urandom), 32'($urandom)};
      if (false_terminate && k == data_blocks - 1) b[7:0] = 8'h87;
      blocks.push_back(b);
    end
    b = {HEADER_CONTROL, 32'($urandom), 24'($urandom), terminate_type};
    blocks.push_back(b);
  endfunction

  function automatic void build_aborted(output block_t blocks [$], input bit nested_start);
    block_t tail [$];
    build_message(blocks, 3, 8'hFF, 0);
    if (nested_start) begin
      build_message(tail, 2, 8'hB4, 0);
      blocks = {blocks[0:2], tail};
    end else begin
      blocks[2] = {HEADER_CONTROL, 56'h0, TYPE_IDLE};
    end
  endfunction

  function automatic logic [7:0] terminate_type(int k);
    case (k % 8)
      0: return 8'h87;
      1: return 8'h99;
      2: return 8'hAA;
      3: return 8'hB4;
      4: return 8'hCC;
      5: return 8'hD2;
      6: return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

endpackage
