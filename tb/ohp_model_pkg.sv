package ohp_model_pkg;

  typedef logic [65:0] block_t;

  localparam logic [1:0] HEADER_DATA = 2'b01;
  localparam logic [1:0] HEADER_CONTROL = 2'b10;
  localparam logic [7:0] TYPE_OVERHEAD = 8'h4B;
  localparam logic [3:0] OCODE_OVERHEAD = 4'h5;
  localparam logic [7:0] TYPE_START = 8'h78;
  localparam logic [7:0] TYPE_IDLE = 8'h1E;
  localparam logic [15:0] CRC_POLYNOMIAL = 16'h8005;
  localparam int SLOTS = 20;
  localparam int FRAMES = 32;
  localparam int LOCK_MISSES = 5;
  localparam int MULTIFRAME_MISSES = 2;
  localparam int PHY_LOCK_MISSES = 4;
  localparam int ROTATOR_LAG = 5;
  localparam int MESSAGE_LIMIT = 56;
  localparam int INSTANCES = 16;

  localparam logic [31:0] ID_VALUE = 32'h0A7E_0100;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h001;
  localparam logic [11:0] ADDRESS_FRAME_ROUNDS = 12'h002;
  localparam logic [11:0] ADDRESS_GROUP_WINDOW = 12'h003;
  localparam logic [11:0] ADDRESS_GROUP_ALARM = 12'h004;
  localparam logic [11:0] ADDRESS_INSTANCE_GROUP = 12'h010;
  localparam logic [11:0] ADDRESS_MGT_DROPPED = 12'h020;
  localparam logic [11:0] ADDRESS_MGT_MESSAGES = 12'h030;
  localparam logic [11:0] ADDRESS_PARTITION = 12'h100;

  localparam logic [5:0] PORT_STATUS = 6'h20;
  localparam logic [5:0] PORT_SCRATCH = 6'h21;
  localparam logic [2:0] SLICE_STATUS = 3'd0;
  localparam logic [2:0] SLICE_CRC_ERRORS = 3'd1;
  localparam logic [2:0] SLICE_LOCK_LOSSES = 3'd2;
  localparam logic [2:0] SLICE_IDS = 3'd3;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_DECODE = 2'd3;

  function automatic bit is_control(block_t b);
    return b[65:64] == HEADER_CONTROL;
  endfunction

  function automatic bit is_data(block_t b);
    return b[65:64] == HEADER_DATA;
  endfunction

  function automatic bit is_start(block_t b);
    return is_control(b) && b[7:0] == TYPE_START;
  endfunction

  function automatic bit is_terminate(block_t b);
    if (!is_control(b)) return 0;
    case (b[7:0])
      8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit is_overhead1(block_t b);
    return is_control(b) && b[7:0] == TYPE_OVERHEAD && b[35:32] == OCODE_OVERHEAD;
  endfunction

  function automatic logic [15:0] crc16_step(logic [15:0] crc, logic [63:0] data);
    logic feedback;
    for (int k = 0; k < 64; k++) begin
      feedback = crc[15] ^ data[k];
      crc = {crc[14:0], 1'b0} ^ (feedback ? CRC_POLYNOMIAL : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [15:0] overhead_crc(logic [63:0] first, logic [63:0] second, logic [63:0] third);
    logic [15:0] crc;
    crc = crc16_step(16'h0000, first);
    crc = crc16_step(crc, second);
    crc = crc16_step(crc, {16'h0000, third[47:0]});
    return crc;
  endfunction

  function automatic int frame_length(int rounds);
    return 8 * (1 + SLOTS * rounds);
  endfunction

  function automatic int effective_rounds(logic [9:0] value);
    return (value == 0) ? 1 : int'(value);
  endfunction

  // one word of the slice's crossing into the core clock
  typedef struct {
    block_t block;
    logic [15:0] client;
    bit valid;
    bit multiframe;
    bit management;
    bit abort;
    bit calendar;
    bit switched;
    bit unarmed;
    longint index;
  } slice_word_t;

  class slice_model;
    int rounds;
    int length;
    int spacing;

    bit candidate;
    bit frame_locked;
    int position;
    int misses;

    logic [63:0] staged_first;
    logic [63:0] staged_second;
    logic [15:0] crc;

    bit multiframe_locked;
    int frame_number;
    bit previous_good_omf;
    int multiframe_misses;

    logic [15:0] calendar [2][SLOTS];
    bit [SLOTS-1:0] written;
    bit calendar_locked;
    bit in_use;

    bit c;
    bit request;
    bit acknowledge;
    bit remote_fault;
    logic [19:0] group_number;
    logic [7:0] instance_number;
    logic [19:0] matched_group;

    bit marker_pending;
    bit switched_pending;
    bit unarmed_pending;
    bit message_open;

    int crc_errors;
    int lock_losses;
    int crc_error_events;
    int lock_loss_events;
    int switches;
    int unarmed_changes;
    int calendar_lock_events;
    int multiframe_lock_events;

    slice_word_t words [$];

    function new(int rounds_value = 1023);
      set_rounds(rounds_value);
      reset();
      crc_errors = 0;
      lock_losses = 0;
      matched_group = '0;
    endfunction

    function void set_rounds(int rounds_value);
      rounds = rounds_value;
      spacing = 1 + SLOTS * rounds;
      length = 8 * spacing;
    endfunction

    // port reset of the slice
    function void reset();
      candidate = 0;
      frame_locked = 0;
      position = 0;
      misses = 0;
      multiframe_locked = 0;
      frame_number = 0;
      previous_good_omf = 0;
      multiframe_misses = 0;
      written = '0;
      calendar_locked = 0;
      in_use = 0;
      c = 0;
      request = 0;
      acknowledge = 0;
      remote_fault = 0;
      group_number = '0;
      instance_number = '0;
      marker_pending = 0;
      switched_pending = 0;
      unarmed_pending = 0;
      message_open = 0;
      for (int s = 0; s < SLOTS; s++) begin
        calendar[0][s] = '0;
        calendar[1][s] = '0;
      end
    endfunction

    function bit status_frame_lock();
      return frame_locked;
    endfunction

    // the top's pins read CR and CA only while calendar lock holds
    function bit pin_request();
      return request && calendar_locked;
    endfunction

    function bit pin_acknowledge();
      return acknowledge && calendar_locked;
    endfunction

    function logic [7:0] status_bits(bit arm);
      return {arm, remote_fault, acknowledge, request, in_use, calendar_locked, multiframe_locked, frame_locked};
    endfunction

    function void emit(block_t b, logic [15:0] client, bit valid, bit management, bit abort, longint index);
      slice_word_t w;
      w.block = b;
      w.client = client;
      w.valid = valid;
      w.management = management;
      w.abort = abort;
      w.calendar = in_use;
      w.switched = 0;
      w.unarmed = 0;
      w.multiframe = 0;
      w.index = index;
      if (valid) begin
        w.switched = switched_pending;
        w.unarmed = unarmed_pending;
        w.multiframe = marker_pending | switched_pending | unarmed_pending;
      end
      words.push_back(w);
    endfunction

    function void drop_calendar_lock();
      multiframe_locked = 0;
      calendar_locked = 0;
      written = '0;
      multiframe_misses = 0;
      previous_good_omf = 0;
    endfunction

    function void lose_frame_lock(longint index);
      frame_locked = 0;
      candidate = 0;
      misses = 0;
      drop_calendar_lock();
      lock_losses++;
      lock_loss_events++;
      if (message_open) begin
        emit('0, '0, 0, 1, 1, index);
        message_open = 0;
      end
    endfunction

    function void commit(longint index, bit arm);
      bit was_locked;
      bit new_omf;
      new_omf = staged_first[9];
      c = staged_first[8];
      remote_fault = staged_first[10];
      group_number = staged_first[31:12];
      instance_number = staged_first[43:36];
      request = staged_second[32];
      acknowledge = staged_second[33];

      if (multiframe_locked) begin
        if (new_omf != (frame_number >= 16)) begin
          multiframe_misses++;
          if (multiframe_misses >= MULTIFRAME_MISSES) begin
            drop_calendar_lock();
            if (message_open) begin
              emit('0, '0, 0, 1, 1, index);
              message_open = 0;
            end
          end
        end else begin
          multiframe_misses = 0;
        end
      end else if (!new_omf && previous_good_omf) begin
        multiframe_locked = 1;
        multiframe_lock_events++;
        frame_number = 0;
        multiframe_misses = 0;
        written = '0;
      end
      previous_good_omf = new_omf;

      if (!multiframe_locked) return;

      if (frame_number < SLOTS) begin
        calendar[0][frame_number] = staged_second[15:0];
        calendar[1][frame_number] = staged_second[31:16];
        written[frame_number] = 1;
      end

      was_locked = calendar_locked;
      if (!calendar_locked && &written) begin
        calendar_locked = 1;
        calendar_lock_events++;
        in_use = c;
      end

      if (frame_number == 0) begin
        marker_pending = 1;
        if (was_locked && c != in_use) begin
          if (arm) begin
            in_use = c;
            switched_pending = 1;
            switches++;
          end else begin
            unarmed_pending = 1;
            unarmed_changes++;
          end
        end
      end
    endfunction

    function void parse_management(block_t b, longint index);
      if (!message_open) begin
        if (is_start(b)) begin
          emit(b, '0, 0, 1, 0, index);
          message_open = 1;
        end
      end else if (is_data(b)) begin
        emit(b, '0, 0, 1, 0, index);
      end else if (is_terminate(b)) begin
        emit(b, '0, 0, 1, 0, index);
        message_open = 0;
      end else begin
        emit('0, '0, 0, 1, 1, index);
        message_open = 0;
        if (is_start(b)) begin
          emit(b, '0, 0, 1, 0, index);
          message_open = 1;
        end
      end
    endfunction

    // the first block from a new source lane ends frame lock and any candidate
    function void move(longint index);
      if (frame_locked) lose_frame_lock(index);
      candidate = 0;
    endfunction

    // one block as it leaves the rotator, with the group arm that the slice sees
    function void push(block_t b, bit arm, longint index);
      int overhead;
      int offset;
      if (is_overhead1(b)) matched_group = b[31:12];
      if (!frame_locked) begin
        if (candidate) begin
          position++;
          if (position == length) begin
            candidate = 0;
            if (is_overhead1(b)) begin
              frame_locked = 1;
              misses = 0;
              position = 0;
            end
          end
        end else if (is_overhead1(b)) begin
          candidate = 1;
          position = 0;
        end
        if (!frame_locked) return;
      end else begin
        position++;
        if (position == length) position = 0;
      end

      offset = position % spacing;
      overhead = (offset == 0) ? position / spacing + 1 : 0;

      if (overhead == 1) begin
        if (is_overhead1(b)) begin
          misses = 0;
        end else begin
          misses++;
          if (misses >= LOCK_MISSES) begin
            lose_frame_lock(index);
            return;
          end
        end
        if (multiframe_locked) frame_number = (frame_number + 1) % FRAMES;
        staged_first = b[63:0];
        crc = crc16_step(16'h0000, b[63:0]);
      end else if (overhead == 2) begin
        staged_second = b[63:0];
        crc = crc16_step(crc, b[63:0]);
      end else if (overhead == 3) begin
        crc = crc16_step(crc, {16'h0000, b[47:0]});
        if (crc == b[63:48]) begin
          commit(index, arm);
        end else begin
          crc_errors++;
          crc_error_events++;
          previous_good_omf = 0;
        end
      end else if (overhead >= 4) begin
        if (multiframe_locked) parse_management(b, index);
      end else begin
        if (calendar_locked) emit(b, calendar[in_use][(offset - 1) % SLOTS], 1, 0, 0, index);
        marker_pending = 0;
        switched_pending = 0;
        unarmed_pending = 0;
      end
    endfunction
  endclass

  // rotation search of one port in 400G mode, on the lanes before the rotator
  class phy_lock_model;
    bit locked;
    logic [1:0] rotation;
    bit seen [4];
    logic [1:0] candidate [4];
    int misses;
    int lock_events;

    // the rotators take r as it was ROTATOR_LAG blocks earlier
    logic [1:0] delayed [$];
    logic [1:0] selected;

    function new();
      reset();
    endfunction

    function void reset();
      locked = 0;
      rotation = 0;
      selected = 0;
      delayed.delete();
      repeat (ROTATOR_LAG) delayed.push_back(2'd0);
      misses = 0;
      for (int j = 0; j < 4; j++) begin
        seen[j] = 0;
        candidate[j] = 0;
      end
    endfunction

    // in lock one cycle counts one miss when any lane differs, and clears the count when all agree
    function void push(block_t lanes [4]);
      bit matching;
      bit differing;
      matching = 0;
      differing = 0;
      for (int j = 0; j < 4; j++) begin
        logic [1:0] value;
        if (!is_overhead1(lanes[j])) continue;
        value = 2'(j) - lanes[j][37:36];
        if (locked) begin
          if (value == rotation) matching = 1;
          else differing = 1;
        end else begin
          seen[j] = 1;
          candidate[j] = value;
        end
      end
      if (differing) begin
        misses++;
        if (misses >= PHY_LOCK_MISSES) begin
          locked = 0;
          misses = 0;
          for (int k = 0; k < 4; k++) seen[k] = 0;
        end
      end else if (matching) begin
        misses = 0;
      end
      if (!locked && seen[0] && seen[1] && seen[2] && seen[3] &&
          candidate[0] == candidate[1] && candidate[1] == candidate[2] && candidate[2] == candidate[3]) begin
        locked = 1;
        rotation = candidate[0];
        misses = 0;
        lock_events++;
      end
      delayed.push_back(rotation);
    endfunction

    // called ahead of each block, returns 1 when the slices change source lane with it
    function bit advance();
      logic [1:0] next;
      next = delayed.pop_front();
      advance = next != selected;
      selected = next;
    endfunction

    function int source_lane(int slice);
      return (slice + int'(selected)) % 4;
    endfunction
  endclass

  class message_record;
    block_t blocks [$];
    int instance_index;
    bit committed;
    int number;
  endclass

  // whole-message rules of one instance's management buffer, apart from buffer space
  class message_model;
    int instance_index;
    bit open;
    block_t blocks [$];
    message_record messages [$];
    int count;
    int dropped;
    int committed;
    int committed_blocks;

    function new(int instance_value);
      instance_index = instance_value;
      open = 0;
      count = 0;
      dropped = 0;
      committed = 0;
      committed_blocks = 0;
    endfunction

    function void finish(bit keep);
      message_record m;
      m = new();
      m.blocks = blocks;
      m.instance_index = instance_index;
      m.committed = keep;
      m.number = count++;
      if (keep) begin
        committed++;
        committed_blocks += blocks.size();
      end else begin
        dropped++;
      end
      messages.push_back(m);
      blocks.delete();
      open = 0;
    endfunction

    function void management(block_t b);
      if (!open) begin
        if (is_start(b)) begin
          open = 1;
          blocks.push_back(b);
        end
        return;
      end
      if (is_data(b) || is_terminate(b)) begin
        blocks.push_back(b);
        if (blocks.size() > MESSAGE_LIMIT) begin
          finish(0);
          return;
        end
        if (is_terminate(b)) finish(1);
        return;
      end
      finish(0);
      if (is_start(b)) begin
        open = 1;
        blocks.push_back(b);
      end
    endfunction

    // abort marker, port reset or calendar lock loss
    function void cut();
      if (open) finish(0);
    endfunction

    // a core reset loses the open message, and the writer waits for a start
    function void clear();
      blocks.delete();
      open = 0;
      dropped = 0;
      committed = 0;
      committed_blocks = 0;
    endfunction
  endclass

  // registers of the top that hold written values
  class register_model;
    logic [31:0] scratch;
    logic [9:0] frame_rounds;
    logic [7:0] group_window;
    logic [7:0] group_alarm;
    logic [3:0] instance_group [INSTANCES];
    logic [31:0] port_scratch [4];

    function new();
      reset();
    endfunction

    function void reset();
      scratch = '0;
      frame_rounds = 10'd1023;
      group_window = 8'd64;
      group_alarm = '0;
      for (int i = 0; i < INSTANCES; i++) instance_group[i] = '0;
      for (int p = 0; p < 4; p++) port_scratch[p] = '0;
    endfunction

    // ring status of an access
    function logic [1:0] decode(logic [11:0] address);
      if (address >= ADDRESS_PARTITION && address < ADDRESS_PARTITION + 12'h100) return STATUS_OK;
      if (address <= ADDRESS_GROUP_ALARM) return STATUS_OK;
      if (address >= ADDRESS_INSTANCE_GROUP && address < ADDRESS_INSTANCE_GROUP + 16) return STATUS_OK;
      if (address >= ADDRESS_MGT_DROPPED && address < ADDRESS_MGT_DROPPED + 16) return STATUS_OK;
      if (address >= ADDRESS_MGT_MESSAGES && address < ADDRESS_MGT_MESSAGES + 16) return STATUS_OK;
      return STATUS_DECODE;
    endfunction

    function void write(logic [11:0] address, logic [31:0] data);
      if (address == ADDRESS_SCRATCH) scratch = data;
      else if (address == ADDRESS_FRAME_ROUNDS) frame_rounds = data[9:0];
      else if (address == ADDRESS_GROUP_WINDOW) group_window = data[7:0];
      else if (address == ADDRESS_GROUP_ALARM) group_alarm &= ~data[7:0];
      else if (address >= ADDRESS_INSTANCE_GROUP && address < ADDRESS_INSTANCE_GROUP + 16)
        instance_group[address[3:0]] = data[3:0];
      else if (address >= ADDRESS_PARTITION && address < ADDRESS_PARTITION + 12'h100 && address[5:0] == PORT_SCRATCH)
        port_scratch[address[7:6]] = data;
    endfunction

    // read value where written state alone decides it
    function bit fixed_read(logic [11:0] address, output logic [31:0] data);
      data = '0;
      if (address == ADDRESS_ID) data = ID_VALUE;
      else if (address == ADDRESS_SCRATCH) data = scratch;
      else if (address == ADDRESS_FRAME_ROUNDS) data = {22'd0, frame_rounds};
      else if (address == ADDRESS_GROUP_WINDOW) data = {24'd0, group_window};
      else if (address >= ADDRESS_INSTANCE_GROUP && address < ADDRESS_INSTANCE_GROUP + 16)
        data = {28'd0, instance_group[address[3:0]]};
      else if (address >= ADDRESS_PARTITION && address < ADDRESS_PARTITION + 12'h100) begin
        logic [5:0] local_address;
        local_address = address[5:0];
        if (local_address == PORT_SCRATCH) data = port_scratch[address[7:6]];
        else if (local_address < 6'h20 && local_address[2:0] >= 3'd4) data = '0;
        else if (local_address > PORT_SCRATCH) data = '0;
        else return 0;
      end
      else if (decode(address) == STATUS_DECODE) data = '0;
      else return 0;
      return 1;
    endfunction

    function bit member(int i);
      return instance_group[i][3];
    endfunction

    function int group_of(int i);
      return int'(instance_group[i][2:0]);
    endfunction
  endclass

  // group arm from the members' validated state, as the group alignment computes it
  function automatic bit group_arm(register_model registers, int i, bit locked [INSTANCES],
                                   bit request [INSTANCES], bit in_use [INSTANCES]);
    int g;
    bit seen;
    bit group_request;
    if (!registers.member(i)) return 1;
    g = registers.group_of(i);
    seen = 0;
    group_request = 0;
    for (int k = 0; k < INSTANCES; k++) begin
      if (!registers.member(k) || registers.group_of(k) != g) continue;
      if (!locked[k]) return 0;
      if (!seen) begin
        group_request = request[k];
        seen = 1;
      end else if (request[k] != group_request) begin
        return 0;
      end
    end
    return group_request != in_use[i];
  endfunction

endpackage
