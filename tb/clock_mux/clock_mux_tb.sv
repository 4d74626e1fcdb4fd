module clock_mux_tb #(
  parameter int PINS = 80
);
  timeunit 1ps;
  timeprecision 1fs;

  localparam int PORTS = 4;
  localparam int LANES = 4;
  localparam int MUXES = PORTS * LANES;
  localparam int CLOCKS = PORTS + MUXES;
  localparam int MAX_PINS = 256;
  localparam int CHECKS = PINS + 1;
  localparam realtime NOMINAL_PERIOD = 640.0;
  localparam realtime SCAN_PERIOD = 5000.0;
  localparam realtime MIN_PHASE = 300.0;
  localparam real SWITCH_LIMIT = 8.0;
  localparam real SETTLE_LIMIT = 8.0;
  localparam real CLOSE_PPM = 100.0;
  localparam int MAX_PRINTED_ERRORS = 20;

  // checks of the mux output, of the partition's slice clock pins and of the top's lane registers;
  // the first two are the mux's output and are judged, the third is a figure
  localparam int OUTPUT = 0;
  localparam int PARTITION = 1;
  localparam int REGISTER = 2;
  localparam int GROUPS = 3;
  localparam string group_key [GROUPS] = '{"mux_output", "partition_pins", "lane_registers"};
  localparam string group_meaning [GROUPS] = '{"mux output", "partition pins", "lane registers"};

  // RXP of port p is clock p and RXL of its lane l is clock PORTS + LANES * p + l
  logic source_clk [CLOCKS];
  realtime period [CLOCKS];
  realtime start_offset [CLOCKS];
  bit running [CLOCKS];
  logic stop_level [CLOCKS];
  real offset_ppm [CLOCKS];

  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic mode_400g [PORTS];
  logic slice_clk [MUXES];
  logic gated_a [MUXES];
  logic gated_b [MUXES];
  logic enable_a [MUXES];
  logic enable_b [MUXES];
  logic check_clock [MUXES][CHECKS];

  // layout delays by mux, kind, side (0 for RXP) and edge (0 for rise), read from a file
  localparam int TEST = 0;
  localparam int SCAN = 1;
  localparam int SOURCE = 2;
  localparam int FIRST = 3;
  localparam int SECOND = 4;
  localparam int ENABLE = 5;
  localparam int REQUEST = 6;
  localparam int GATE = 7;
  localparam int OR = 8;
  localparam int KINDS = 9;

  bit layout = 1'b0;
  bit configured = 1'b0;
  string label = "rtl";
  real delay [MUXES][KINDS][2][2];
  bit delay_seen [MUXES][KINDS][2];
  int pin_count [MUXES];
  string pin_name [MUXES][MAX_PINS];
  real pin_delay [MUXES][MAX_PINS][2][2];
  bit pin_seen [MUXES][MAX_PINS][2];
  int slot_count [MUXES];
  int slot_pin [MUXES][PINS];
  real scan_offset [MUXES][2][2];
  real request_path [MUXES][2][2];

  // checker state per mux, and per check of its output (check 0) and of its clock pins
  bit armed = 1'b0;
  bit tracking = 1'b0;
  bit start_mode = 1'b0;
  realtime arm_time = 0.0;
  bit check_used [MUXES][CHECKS];
  int check_group [MUXES][CHECKS];
  bit target_a [MUXES];
  bit pending [MUXES][CHECKS];
  realtime epoch_start [MUXES];
  realtime last_bad [MUXES][CHECKS];
  int new_edges [MUXES][CHECKS];
  int switch_count [MUXES];
  realtime min_high [MUXES];
  realtime min_low [MUXES];
  string shortest_at [MUXES];
  real worst_to_a [MUXES];
  real worst_to_b [MUXES];
  bit rxp_faster_seen [MUXES];
  bit rxl_faster_seen [MUXES];
  bit close_seen [MUXES];
  realtime figure_phase = 1.0e9;
  real figure_switch = 0.0;
  string figure_phase_at = "";
  string scenario_name = "";
  bit group_checked [GROUPS];
  realtime group_phase [GROUPS];
  string group_phase_at [GROUPS];

  bit counting = 1'b0;
  int scan_edges = 0;
  int slice_edges [MUXES][CHECKS];

  bit hold_state = 1'b0;
  bit scrambling = 1'b0;
  logic forced_a [MUXES];
  logic forced_b [MUXES];

  int errors = 0;
  int unsigned random_state = 1;
  int switches = 8;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real random_unit();
    return real'(next_random()) / 4294967296.0;
  endfunction

  function automatic string mux_name(int mux);
    return $sformatf("p%0dl%0d", mux / LANES, mux % LANES);
  endfunction

  function automatic string check_name(int mux, int check);
    if (check == 0)
      return mux_name(mux);
    return $sformatf("%s %s", mux_name(mux), pin_name[mux][slot_pin[mux][check - 1]]);
  endfunction

  function automatic int pin_group(string name);
    int port;
    string rest;
    if ($sscanf(name, "u_port%d/%s", port, rest) == 2)
      return PARTITION;
    return REGISTER;
  endfunction

  function automatic realtime slower_period(int mux);
    realtime rxp;
    realtime rxl;
    rxp = period[mux / LANES];
    rxl = period[PORTS + mux];
    return (rxp > rxl) ? rxp : rxl;
  endfunction

  task automatic report_error(string message);
    errors++;
    if (errors <= MAX_PRINTED_ERRORS)
      $display("ERROR at %0.1f ps: %s", $realtime, message);
  endtask

  task automatic stop_setup(string message);
    $display("ERROR %s", message);
    $display("CLOCK MUX FAIL");
    $fatal(1, "clock mux delays not usable");
  endtask

  // delay file
  function automatic int kind_index(string name);
    case (name)
      "test": return TEST;
      "scan": return SCAN;
      "source": return SOURCE;
      "first": return FIRST;
      "second": return SECOND;
      "enable": return ENABLE;
      "request": return REQUEST;
      "gate": return GATE;
      "or": return OR;
      "pin": return KINDS;
      default: return -1;
    endcase
  endfunction

  task automatic read_delays(string file, bit early);
    int channel;
    int number;
    int fields;
    int port;
    int lane;
    int mux;
    int side;
    int kind;
    int pin;
    string line;
    string first_word;
    string name;
    string end_pin;
    string corner;
    real late_rise;
    real late_fall;
    real early_rise;
    real early_fall;
    real rise;
    real fall;

    channel = $fopen(file, "r");
    if (channel == 0)
      stop_setup($sformatf("delay file %s cannot be opened", file));
    corner = "";
    number = 0;
    while ($fgets(line, channel) > 0) begin
      number++;
      if (line.len() > 0 && line.getc(line.len() - 1) == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line.getc(0) == "#")
        continue;
      // a simulator may count a line that ends early as no match at all
      first_word = "";
      name = "";
      fields = $sscanf(line, "%s %s %s %f %f %f %f", first_word, name, end_pin, late_rise, late_fall,
                       early_rise, early_fall);
      if (first_word == "corner" && name != "") begin
        corner = name;
        continue;
      end
      if ((first_word == "database" || first_word == "parasitics") && name != "") begin
        $display("delays of %s %s", first_word, name);
        continue;
      end
      if (fields != 7 || $sscanf(first_word, "p%dl%d", port, lane) != 2 || port < 0 || port >= PORTS ||
          lane < 0 || lane >= LANES || name.len() < 3)
        stop_setup($sformatf("%s line %0d not understood: %s", file, number, line));
      mux = LANES * port + lane;
      side = (name.substr(name.len() - 2, name.len() - 1) == "_a") ? 0 :
             (name.substr(name.len() - 2, name.len() - 1) == "_b") ? 1 : -1;
      kind = kind_index(name.substr(0, name.len() - 3));
      if (side < 0 || kind < 0)
        stop_setup($sformatf("%s line %0d names an unknown delay: %s", file, number, line));
      rise = early ? early_rise : late_rise;
      fall = early ? early_fall : late_fall;
      if (rise < 0.0 || fall < 0.0)
        stop_setup($sformatf("%s line %0d has a negative delay: %s", file, number, line));
      if (kind < KINDS) begin
        if (delay_seen[mux][kind][side])
          stop_setup($sformatf("%s line %0d repeats a delay: %s", file, number, line));
        delay[mux][kind][side][0] = rise;
        delay[mux][kind][side][1] = fall;
        delay_seen[mux][kind][side] = 1'b1;
      end
      else begin
        pin = 0;
        while (pin < pin_count[mux] && pin_name[mux][pin] != end_pin)
          pin++;
        if (pin == pin_count[mux]) begin
          if (pin == MAX_PINS)
            stop_setup($sformatf("%s has more than %0d clock pins behind %s", file, MAX_PINS,
                                 mux_name(mux)));
          pin_name[mux][pin] = end_pin;
          pin_count[mux]++;
        end
        if (pin_seen[mux][pin][side])
          stop_setup($sformatf("%s line %0d repeats a pin: %s", file, number, line));
        pin_delay[mux][pin][side][0] = rise;
        pin_delay[mux][pin][side][1] = fall;
        pin_seen[mux][pin][side] = 1'b1;
      end
    end
    $fclose(channel);
    if (corner == "")
      stop_setup($sformatf("%s names no corner", file));
    if (early)
      label = {corner, "_early"};
    else
      label = {corner, "_late"};

    // every delay of every mux, and one test mux for the four muxes of a port
    for (int m = 0; m < MUXES; m++) begin
      for (int k = 0; k < KINDS; k++)
        for (int s = 0; s < 2; s++)
          if (!delay_seen[m][k][s])
            stop_setup($sformatf("%s lacks delay %0d of side %0d of %s", file, k, s, mux_name(m)));
      if (pin_count[m] == 0)
        stop_setup($sformatf("%s gives no clock pin behind %s", file, mux_name(m)));
      for (int p = 0; p < pin_count[m]; p++)
        if (!pin_seen[m][p][0] || !pin_seen[m][p][1])
          stop_setup($sformatf("%s gives %s of %s through one gate only", file, pin_name[m][p],
                               mux_name(m)));
      for (int k = TEST; k <= SCAN; k++)
        for (int e = 0; e < 2; e++)
          if (delay[m][k][0][e] != delay[m - m % LANES][k][0][e])
            stop_setup($sformatf("%s gives %s another RXP test mux delay than lane 0", file, mux_name(m)));
    end

    // The flops of the RTL take the clock of the second synchronizer flop and the gate its own,
    // each timed from the source pin, so the shared test mux adds nothing of its own. The scan
    // clock is offset at the test mux, and the request into a side is shifted by the time between
    // the side's two flops.
    for (int m = 0; m < MUXES; m++)
      for (int s = 0; s < 2; s++)
        for (int e = 0; e < 2; e++) begin
          scan_offset[m][s][e] = delay[m][SCAN][s][e] - delay[m][TEST][s][e];
          request_path[m][s][e] = delay[m][REQUEST][s][e] -
                                  (delay[m][FIRST][s][0] - delay[m][SECOND][s][0]);
          if (request_path[m][s][e] < -0.05)
            stop_setup($sformatf("%s: a request of %s arrives ahead of its launch", file, mux_name(m)));
          if (scan_offset[m][s][e] < 0.0)
            scan_offset[m][s][e] = 0.0;
          if (request_path[m][s][e] < 0.0)
            request_path[m][s][e] = 0.0;
        end

    // Every phase at a pin lies between two edges of the gated clocks, each moved by one of the
    // pin's four delays. So the pins with the least difference of each pair of delays, and the
    // latest pins, show the shortest phases and slowest switches of all, and stand for the rest
    // of their group where there are more pins than checks.
    for (int m = 0; m < MUXES; m++) begin
      if (pin_count[m] <= PINS) begin
        slot_count[m] = pin_count[m];
        for (int p = 0; p < pin_count[m]; p++)
          slot_pin[m][p] = p;
      end
      else begin
        slot_count[m] = 0;
        for (int g = PARTITION; g <= REGISTER; g++)
          for (int x = 0; x < 4; x++)
            for (int y = 0; y < 4; y++) begin
              int chosen;
              real best;
              real value;
              chosen = -1;
              best = 0.0;
              for (int p = 0; p < pin_count[m]; p++) begin
                if (pin_group(pin_name[m][p]) != g)
                  continue;
                value = (x == y) ? -pin_delay[m][p][x / 2][x % 2] :
                        pin_delay[m][p][x / 2][x % 2] - pin_delay[m][p][y / 2][y % 2];
                if (chosen < 0 || value < best) begin
                  best = value;
                  chosen = p;
                end
              end
              for (int q = 0; q < slot_count[m]; q++)
                if (slot_pin[m][q] == chosen)
                  chosen = -1;
              if (chosen >= 0) begin
                if (slot_count[m] == PINS)
                  stop_setup($sformatf("%s needs more than %0d pin checks", mux_name(m), PINS));
                slot_pin[m][slot_count[m]] = chosen;
                slot_count[m]++;
              end
            end
      end
    end
  endtask

  task automatic print_delays();
    real margin [2];
    real enable_late;
    $display("");
    $display("delays %s, in ps from the source's edge at its pin", label);
    $display({"mux   gate_clk_a  sync_clk_a  enable_a  margin_a  gate_clk_b  sync_clk_b  enable_b  margin_b",
              "  pins  checked"});
    for (int m = 0; m < MUXES; m++) begin
      // time from the enable's later edge at the gate to the next rising edge of the gate's clock
      for (int s = 0; s < 2; s++) begin
        enable_late = (delay[m][ENABLE][s][0] > delay[m][ENABLE][s][1]) ? delay[m][ENABLE][s][0] :
                      delay[m][ENABLE][s][1];
        margin[s] = NOMINAL_PERIOD + delay[m][SOURCE][s][0] - delay[m][SECOND][s][0] - enable_late;
      end
      $display("%s  %10.1f  %10.1f  %8.1f  %8.1f  %10.1f  %10.1f  %8.1f  %8.1f  %4d  %7d", mux_name(m),
               delay[m][SOURCE][0][0], delay[m][SECOND][0][0],
               delay[m][SECOND][0][0] + delay[m][ENABLE][0][0], margin[0], delay[m][SOURCE][1][0],
               delay[m][SECOND][1][0], delay[m][SECOND][1][0] + delay[m][ENABLE][1][0], margin[1],
               pin_count[m], slot_count[m]);
    end
  endtask

  // clock generators
  for (genvar c = 0; c < CLOCKS; c++) begin : source
    initial begin
      stop_level[c] = 1'b0;
      running[c] = 1'b0;
      period[c] = NOMINAL_PERIOD;
      start_offset[c] = 0.0;
      offset_ppm[c] = 0.0;
    end

    // each edge is timed from the origin to keep rounding from building up
    always begin : edges
      realtime origin;
      longint count;
      source_clk[c] = stop_level[c];
      wait (running[c]);
      origin = $realtime + start_offset[c];
      count = 0;
      while (running[c] || source_clk[c] !== stop_level[c]) begin
        count++;
        #(origin + count * period[c] / 2.0 - $realtime);
        source_clk[c] = ~source_clk[c];
      end
    end
  end

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  always @(posedge scan_clk)
    if (counting)
      scan_edges++;

  // the top's clock structure
  for (genvar p = 0; p < PORTS; p++) begin : port
    logic rxp_clk;
    logic rxp_scan_delayed;
    logic rxp_scan_clk;

    // With a layout's delays the test mux adds none, since each branch counts from the source
    // pin, and the scan clock comes later by its own extra time to the test mux.
    cell_delay u_rxp_scan (.in(scan_clk), .out(rxp_scan_delayed));

    assign rxp_scan_clk = layout ? rxp_scan_delayed : scan_clk;

    ohp_test_clock_mux u_rxp_test_mux (
      .clk       (source_clk[p]),
      .scan_clk  (rxp_scan_clk),
      .scan_mode (scan_mode),
      .clk_out   (rxp_clk)
    );

    initial begin
      wait (configured);
      if (layout) begin
        u_rxp_test_mux.u_cell.u_delay.rise = 0.0;
        u_rxp_test_mux.u_cell.u_delay.fall = 0.0;
        u_rxp_scan.rise = scan_offset[LANES * p][0][0];
        u_rxp_scan.fall = scan_offset[LANES * p][0][1];
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : lane
      localparam int M = LANES * p + l;
      logic rxl_clk;
      logic rxl_scan_delayed;
      logic rxl_scan_clk;

      cell_delay u_rxl_scan (.in(scan_clk), .out(rxl_scan_delayed));

      assign rxl_scan_clk = layout ? rxl_scan_delayed : scan_clk;

      ohp_test_clock_mux u_rxl_test_mux (
        .clk       (source_clk[PORTS + M]),
        .scan_clk  (rxl_scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (rxl_clk)
      );

      // With a layout's delays each side's flops and gate take their clock through their own
      // branch of the tree, from the source pin.
      logic sync_clk_a;
      logic sync_clk_b;
      logic gate_clk_a;
      logic gate_clk_b;
      logic mux_clk_a;
      logic mux_clk_b;

      cell_delay u_sync_branch_a (.in(rxp_clk), .out(sync_clk_a));
      cell_delay u_sync_branch_b (.in(rxl_clk), .out(sync_clk_b));
      cell_delay u_gate_branch_a (.in(rxp_clk), .out(gate_clk_a));
      cell_delay u_gate_branch_b (.in(rxl_clk), .out(gate_clk_b));

      assign mux_clk_a = layout ? sync_clk_a : rxp_clk;
      assign mux_clk_b = layout ? sync_clk_b : rxl_clk;

      ohp_clock_mux u_clock_mux (
        .clk_a     (mux_clk_a),
        .clk_b     (mux_clk_b),
        .select    (mode_400g[p]),
        .scan_mode (scan_mode),
        .clk_out   (slice_clk[M])
      );

      assign gated_a[M] = u_clock_mux.u_gate_a.gated_clk;
      assign gated_b[M] = u_clock_mux.u_gate_b.gated_clk;
      assign enable_a[M] = u_clock_mux.enable_a;
      assign enable_b[M] = u_clock_mux.enable_b;

      // requests through the wires and gates of the layout
      logic request_a;
      logic request_b;
      logic request_delayed_a;
      logic request_delayed_b;
      logic sync_d_a;
      logic sync_d_b;

      assign request_a = u_clock_mux.request_a;
      assign request_b = u_clock_mux.request_b;

      cell_delay u_request_a (.in(request_a), .out(request_delayed_a));
      cell_delay u_request_b (.in(request_b), .out(request_delayed_b));

      assign sync_d_a = hold_state ? forced_a[M] : layout ? request_delayed_a : request_a;
      assign sync_d_b = hold_state ? forced_b[M] : layout ? request_delayed_b : request_b;

      // The force and the writes into the gates take copies in variables, because a force or a
      // write in Verilator does not always follow a net.
      logic held_d_a;
      logic held_d_b;

      always @(sync_d_a)
        held_d_a = sync_d_a;

      always @(sync_d_b)
        held_d_b = sync_d_b;

      always @(gate_clk_a)
        u_clock_mux.u_gate_a.u_cell.layout_clk = gate_clk_a;

      always @(gate_clk_b)
        u_clock_mux.u_gate_b.u_cell.layout_clk = gate_clk_b;

      initial begin
        wait (configured);
        if (layout) begin
          u_rxl_test_mux.u_cell.u_delay.rise = 0.0;
          u_rxl_test_mux.u_cell.u_delay.fall = 0.0;
          u_rxl_scan.rise = scan_offset[M][1][0];
          u_rxl_scan.fall = scan_offset[M][1][1];

          u_sync_branch_a.rise = delay[M][SECOND][0][0];
          u_sync_branch_a.fall = delay[M][SECOND][0][1];
          u_sync_branch_b.rise = delay[M][SECOND][1][0];
          u_sync_branch_b.fall = delay[M][SECOND][1][1];
          u_gate_branch_a.rise = delay[M][SOURCE][0][0];
          u_gate_branch_a.fall = delay[M][SOURCE][0][1];
          u_gate_branch_b.rise = delay[M][SOURCE][1][0];
          u_gate_branch_b.fall = delay[M][SOURCE][1][1];
          u_request_a.rise = request_path[M][0][0];
          u_request_a.fall = request_path[M][0][1];
          u_request_b.rise = request_path[M][1][0];
          u_request_b.fall = request_path[M][1][1];

          u_clock_mux.u_gate_a.u_cell.timed = 1'b1;
          u_clock_mux.u_gate_a.u_cell.u_enable_delay.rise = delay[M][ENABLE][0][0];
          u_clock_mux.u_gate_a.u_cell.u_enable_delay.fall = delay[M][ENABLE][0][1];
          u_clock_mux.u_gate_a.u_cell.u_delay.rise = delay[M][GATE][0][0];
          u_clock_mux.u_gate_a.u_cell.u_delay.fall = delay[M][GATE][0][1];
          u_clock_mux.u_gate_b.u_cell.timed = 1'b1;
          u_clock_mux.u_gate_b.u_cell.u_enable_delay.rise = delay[M][ENABLE][1][0];
          u_clock_mux.u_gate_b.u_cell.u_enable_delay.fall = delay[M][ENABLE][1][1];
          u_clock_mux.u_gate_b.u_cell.u_delay.rise = delay[M][GATE][1][0];
          u_clock_mux.u_gate_b.u_cell.u_delay.fall = delay[M][GATE][1][1];
          u_clock_mux.u_or.u_delay_a.rise = delay[M][OR][0][0];
          u_clock_mux.u_or.u_delay_a.fall = delay[M][OR][0][1];
          u_clock_mux.u_or.u_delay_b.rise = delay[M][OR][1][0];
          u_clock_mux.u_or.u_delay_b.fall = delay[M][OR][1][1];
        end
      end

      // requests, or a start state while hold_state is set
      initial begin
        force u_clock_mux.u_sync_a.d = held_d_a;
        force u_clock_mux.u_sync_b.d = held_d_b;
      end

      // enables scrambled in scan mode
      // The shift constraints leave the enable synchronizers untimed, because both clock gates
      // pass their clocks by test enable. Here the enables take random values while scan_clk
      // runs, and the slice clock must follow scan_clk in every phase.
      logic scrambled_a = 1'b0;
      logic scrambled_b = 1'b0;

      always @(negedge scan_clk) begin
        if (scrambling) begin
          scrambled_a = 1'(next_random() % 2);
          scrambled_b = 1'(next_random() % 2);
        end
      end

      always @(posedge scrambling) begin
        force u_clock_mux.enable_a = scrambled_a;
        force u_clock_mux.enable_b = scrambled_b;
      end

      always @(negedge scrambling) begin
        release u_clock_mux.enable_a;
        release u_clock_mux.enable_b;
      end

      // checks of the mux output and, with a layout's delays, of each slice clock pin
      for (genvar k = 0; k < CHECKS; k++) begin : check
        logic clock;
        logic via_a;
        logic via_b;
        realtime last_edge = 0.0;
        logic last_level = 1'bx;

        if (k == 0) begin : output_check
          assign clock = slice_clk[M];
          assign via_a = gated_a[M];
          assign via_b = gated_b[M];
        end
        else begin : pin_check
          logic gated_in_a;
          logic gated_in_b;

          assign gated_in_a = check_used[M][k] & gated_a[M];
          assign gated_in_b = check_used[M][k] & gated_b[M];

          cell_delay u_path_a (.in(gated_in_a), .out(via_a));
          cell_delay u_path_b (.in(gated_in_b), .out(via_b));

          assign clock = via_a | via_b;

          initial begin
            wait (configured);
            if (check_used[M][k]) begin
              u_path_a.rise = pin_delay[M][slot_pin[M][k - 1]][0][0];
              u_path_a.fall = pin_delay[M][slot_pin[M][k - 1]][0][1];
              u_path_b.rise = pin_delay[M][slot_pin[M][k - 1]][1][0];
              u_path_b.fall = pin_delay[M][slot_pin[M][k - 1]][1][1];
            end
          end
        end

        assign check_clock[M][k] = clock;

        // phase check
        always @(clock) begin
          realtime phase;
          if (check_used[M][k]) begin
            phase = $realtime - last_edge;
            if (armed && last_edge >= arm_time) begin
              if (clock !== 1'b0 && clock !== 1'b1)
                report_error($sformatf("%s output is %b", check_name(M, k), clock));
              else if (clock === last_level)
                report_error($sformatf("%s zero-width pulse", check_name(M, k)));
              else begin
                // The mux output and the slice clock pins are judged against MIN_PHASE. The top's
                // lane registers sit behind their own clock trees, whose buffers shift the duty
                // cycle in steady running as much as after a switch; their shortest phase is a
                // figure of its own, and their pulse width is judged by sign-off's timing.
                if (check_group[M][k] != REGISTER && clock === 1'b0 && phase < min_high[M]) begin
                  min_high[M] = phase;
                  if (phase < min_low[M])
                    shortest_at[M] = $sformatf("%s, high", check_name(M, k));
                end
                if (check_group[M][k] != REGISTER && clock === 1'b1 && phase < min_low[M]) begin
                  min_low[M] = phase;
                  if (phase < min_high[M])
                    shortest_at[M] = $sformatf("%s, low", check_name(M, k));
                end
                if (tracking && phase < group_phase[check_group[M][k]]) begin
                  group_phase[check_group[M][k]] = phase;
                  group_phase_at[check_group[M][k]] = $sformatf("%s, %s in %s", check_name(M, k),
                                                                (clock === 1'b0) ? "high" : "low",
                                                                scenario_name);
                end
                if (check_group[M][k] != REGISTER && phase < MIN_PHASE)
                  report_error($sformatf("%s %s phase of %0.1f ps", check_name(M, k),
                                         (clock === 1'b0) ? "high" : "low", phase));
              end
            end
            if (tracking && start_mode && last_edge >= epoch_start[M] &&
                ((check_group[M][k] != REGISTER && phase < MIN_PHASE) || clock === last_level))
              last_bad[M][k] = $realtime;
            last_edge = $realtime;
            last_level = clock;
          end
        end

        // source of each rising edge
        always @(posedge clock) begin
          bit from_a;
          bit from_b;
          if (check_used[M][k]) begin
            if (counting)
              slice_edges[M][k]++;
            from_a = (via_a === 1'b1);
            from_b = (via_b === 1'b1);
            if (tracking) begin
              if (from_a == from_b) begin
                if (start_mode)
                  last_bad[M][k] = $realtime;
                else
                  report_error($sformatf("%s rising edge with gate a %b and gate b %b", check_name(M, k),
                                         via_a, via_b));
              end
              else if (from_a == target_a[M]) begin
                new_edges[M][k]++;
                if (pending[M][k] && new_edges[M][k] == 2) begin
                  real cycles;
                  pending[M][k] = 1'b0;
                  cycles = ($realtime - epoch_start[M]) / slower_period(M);
                  if (target_a[M] && cycles > worst_to_a[M])
                    worst_to_a[M] = cycles;
                  if (!target_a[M] && cycles > worst_to_b[M])
                    worst_to_b[M] = cycles;
                  if (cycles > SWITCH_LIMIT)
                    report_error($sformatf("%s switch took %0.2f cycles", check_name(M, k), cycles));
                end
              end
              else if (start_mode)
                last_bad[M][k] = $realtime;
              else if (new_edges[M][k] > 0)
                report_error($sformatf("%s edge of the old source after the new one", check_name(M, k)));
            end
          end
        end
      end
    end
  end

  // every checked clock a quarter period after each edge of scan_clk
  always @(scan_clk) begin
    logic level;
    level = scan_clk;
    #(SCAN_PERIOD / 4.0);
    if (scrambling)
      for (int m = 0; m < MUXES; m++)
        for (int k = 0; k < CHECKS; k++)
          if (check_used[m][k] && check_clock[m][k] !== level)
            report_error($sformatf("%s is %b in a %s phase of scan_clk with enables %b %b",
                                   check_name(m, k), check_clock[m][k], level ? "high" : "low",
                                   enable_a[m], enable_b[m]));
  end

  // scenario steps
  function automatic bit any_pending(int mux);
    for (int k = 0; k < CHECKS; k++)
      if (check_used[mux][k] && pending[mux][k])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic realtime latest_bad(int mux);
    realtime latest;
    latest = 0.0;
    for (int k = 0; k < CHECKS; k++)
      if (check_used[mux][k] && last_bad[mux][k] > latest)
        latest = last_bad[mux][k];
    return latest;
  endfunction

  function automatic bit all_started(int mux);
    for (int k = 0; k < CHECKS; k++)
      if (check_used[mux][k] &&
          (new_edges[mux][k] < 20 || $realtime - last_bad[mux][k] <= 20.0 * NOMINAL_PERIOD))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic begin_epoch(int mux);
    if (tracking && !start_mode && any_pending(mux))
      report_error($sformatf("%s switch not finished", mux_name(mux)));
    target_a[mux] = mode_400g[mux / LANES];
    epoch_start[mux] = $realtime;
    for (int k = 0; k < CHECKS; k++) begin
      last_bad[mux][k] = $realtime;
      new_edges[mux][k] = 0;
      pending[mux][k] = check_used[mux][k];
    end
  endtask

  task automatic reset_results();
    for (int m = 0; m < MUXES; m++) begin
      min_high[m] = 1.0e9;
      min_low[m] = 1.0e9;
      shortest_at[m] = "";
      worst_to_a[m] = 0.0;
      worst_to_b[m] = 0.0;
      switch_count[m] = 0;
    end
  endtask

  task automatic set_clocks(real rxp_ppm [PORTS], real rxl_ppm [LANES]);
    for (int c = 0; c < CLOCKS; c++)
      running[c] = 1'b0;
    #(2.0 * NOMINAL_PERIOD * 1.1);
    for (int p = 0; p < PORTS; p++) begin
      offset_ppm[p] = rxp_ppm[p];
      for (int l = 0; l < LANES; l++)
        offset_ppm[PORTS + LANES * p + l] = rxl_ppm[(l + p) % LANES];
    end
    for (int c = 0; c < CLOCKS; c++) begin
      period[c] = NOMINAL_PERIOD / (1.0 + offset_ppm[c] * 1.0e-6);
      start_offset[c] = random_unit() * period[c];
      stop_level[c] = 1'b0;
      running[c] = 1'b1;
    end
  endtask

  task automatic switch_port(int p);
    repeat (switches) begin
      #(20000.0 + 30000.0 * random_unit());
      mode_400g[p] = ~mode_400g[p];
      for (int l = 0; l < LANES; l++) begin
        begin_epoch(LANES * p + l);
        switch_count[LANES * p + l]++;
      end
    end
    #(20.0 * NOMINAL_PERIOD);
  endtask

  task automatic print_switch_results(string scenario);
    realtime overall_phase;
    real overall_switch;
    real difference;
    string overall_at;
    overall_phase = 1.0e9;
    overall_switch = 0.0;
    overall_at = "";
    $display("");
    $display("scenario %s", scenario);
    $display("mux   rxp_ppm   rxl_ppm  switches  min_high_ps  min_low_ps  to_rxp_cycles  to_rxl_cycles");
    for (int m = 0; m < MUXES; m++) begin
      $display("%s  %8.0f  %8.0f  %8d  %11.1f  %10.1f  %13.2f  %13.2f", mux_name(m),
               offset_ppm[m / LANES], offset_ppm[PORTS + m], switch_count[m], min_high[m],
               min_low[m], worst_to_a[m], worst_to_b[m]);
      if (min_high[m] < overall_phase || min_low[m] < overall_phase)
        overall_at = shortest_at[m];
      if (min_high[m] < overall_phase)
        overall_phase = min_high[m];
      if (min_low[m] < overall_phase)
        overall_phase = min_low[m];
      if (worst_to_a[m] > overall_switch)
        overall_switch = worst_to_a[m];
      if (worst_to_b[m] > overall_switch)
        overall_switch = worst_to_b[m];
      if (any_pending(m))
        report_error($sformatf("%s last switch not finished", mux_name(m)));
      if (worst_to_a[m] == 0.0 || worst_to_b[m] == 0.0)
        report_error($sformatf("%s was not switched both ways", mux_name(m)));
      difference = offset_ppm[PORTS + m] - offset_ppm[m / LANES];
      if (difference < 0.0)
        rxp_faster_seen[m] = 1'b1;
      if (difference > 0.0)
        rxl_faster_seen[m] = 1'b1;
      if (difference != 0.0 && difference <= CLOSE_PPM && difference >= -CLOSE_PPM)
        close_seen[m] = 1'b1;
    end
    $display("RESULT %s min_phase_ps %0.1f worst_switch_cycles %0.2f", scenario, overall_phase,
             overall_switch);
    if (layout)
      $display("shortest phase of %s at %s", scenario, overall_at);
    if (overall_phase < figure_phase) begin
      figure_phase = overall_phase;
      figure_phase_at = $sformatf("%s in %s", overall_at, scenario);
    end
    if (overall_switch > figure_switch)
      figure_switch = overall_switch;
  endtask

  task automatic run_switches(string scenario);
    reset_results();
    scenario_name = scenario;
    for (int p = 0; p < PORTS; p++)
      mode_400g[p] = 1'(next_random() % 2);
    #(30.0 * NOMINAL_PERIOD);
    for (int m = 0; m < MUXES; m++)
      begin_epoch(m);
    start_mode = 1'b0;
    tracking = 1'b1;
    arm_time = $realtime;
    armed = 1'b1;
    fork
      switch_port(0);
      switch_port(1);
      switch_port(2);
      switch_port(3);
    join
    armed = 1'b0;
    tracking = 1'b0;
    print_switch_results(scenario);
  endtask

  task automatic run_scan();
    int fewest;
    reset_results();
    scan_mode = 1'b1;
    #(3.0 * SCAN_PERIOD);
    arm_time = $realtime;
    armed = 1'b1;
    scan_edges = 0;
    for (int m = 0; m < MUXES; m++)
      for (int k = 0; k < CHECKS; k++)
        slice_edges[m][k] = 0;
    counting = 1'b1;
    scrambling = 1'b1;
    #(10.0 * SCAN_PERIOD);
    scrambling = 1'b0;
    counting = 1'b0;
    armed = 1'b0;
    $display("");
    $display("scenario scan_shift");
    $display("mux   scan_edges  slice_edges  min_high_ps  min_low_ps");
    for (int m = 0; m < MUXES; m++) begin
      fewest = slice_edges[m][0];
      for (int k = 0; k < CHECKS; k++)
        if (check_used[m][k]) begin
          if (slice_edges[m][k] < fewest)
            fewest = slice_edges[m][k];
          if (slice_edges[m][k] != scan_edges)
            report_error($sformatf("%s does not follow scan_clk in scan mode", check_name(m, k)));
        end
      $display("%s  %10d  %11d  %11.1f  %10.1f", mux_name(m), scan_edges, fewest,
               min_high[m], min_low[m]);
    end
    scan_mode = 1'b0;
    #(30.0 * NOMINAL_PERIOD);
  endtask

  // Every enable state is forced with both sources running, then one source of each port is
  // stopped and the states are released.
  task automatic run_start();
    bit started [MUXES];
    real settle [MUXES];
    real settle_running [MUXES];
    bit expected;
    for (int m = 0; m < MUXES; m++) begin
      forced_a[m] = (m % LANES) inside {1, 3};
      forced_b[m] = (m % LANES) inside {2, 3};
    end

    // both sources running
    hold_state = 1'b1;
    #(8.0 * NOMINAL_PERIOD);
    for (int p = 0; p < PORTS; p++)
      mode_400g[p] = (p < 2);
    #(2.0 * NOMINAL_PERIOD);
    start_mode = 1'b1;
    tracking = 1'b1;
    hold_state = 1'b0;
    for (int m = 0; m < MUXES; m++)
      begin_epoch(m);
    #(40.0 * NOMINAL_PERIOD);
    for (int m = 0; m < MUXES; m++)
      settle_running[m] = (latest_bad(m) - epoch_start[m]) / slower_period(m);
    tracking = 1'b0;

    // one source stopped
    hold_state = 1'b1;
    #(8.0 * NOMINAL_PERIOD);
    for (int p = 0; p < PORTS; p++)
      for (int l = 0; l < LANES; l++) begin
        if (p < 2) begin
          stop_level[PORTS + LANES * p + l] = (p == 1);
          running[PORTS + LANES * p + l] = 1'b0;
        end
      end
    stop_level[2] = 1'b0;
    stop_level[3] = 1'b1;
    running[2] = 1'b0;
    running[3] = 1'b0;
    #(2.0 * NOMINAL_PERIOD * 1.1);
    tracking = 1'b1;
    hold_state = 1'b0;
    for (int m = 0; m < MUXES; m++)
      begin_epoch(m);
    #(40.0 * NOMINAL_PERIOD);
    for (int m = 0; m < MUXES; m++)
      started[m] = all_started(m);

    // stopped sources restarted
    for (int c = 0; c < CLOCKS; c++) begin
      start_offset[c] = random_unit() * period[c];
      running[c] = 1'b1;
    end
    for (int m = 0; m < MUXES; m++)
      begin_epoch(m);
    #(40.0 * NOMINAL_PERIOD);
    for (int m = 0; m < MUXES; m++)
      settle[m] = (latest_bad(m) - epoch_start[m]) / slower_period(m);
    tracking = 1'b0;
    start_mode = 1'b0;

    $display("");
    $display("scenario start");
    $display("mux   select  enable_a  enable_b  stopped  level  starts  settle_after_restart  settle_both_running");
    for (int m = 0; m < MUXES; m++) begin
      expected = target_a[m] ? !forced_b[m] : !forced_a[m];
      $display("%s  %6s  %8d  %8d  %7s  %5s  %6s  %20.2f  %19.2f", mux_name(m),
               target_a[m] ? "rxp" : "rxl", int'(forced_a[m]), int'(forced_b[m]),
               target_a[m] ? "rxl" : "rxp", ((m / LANES) % 2 == 1) ? "high" : "low",
               started[m] ? "yes" : "no", settle[m], settle_running[m]);
      if (started[m] != expected)
        report_error($sformatf("%s starts %0d with a stopped source, expected %0d", mux_name(m),
                               started[m], expected));
      if (settle[m] > SETTLE_LIMIT)
        report_error($sformatf("%s settles %0.2f cycles after the restart", mux_name(m),
                               settle[m]));
      if (settle_running[m] > SETTLE_LIMIT)
        report_error($sformatf("%s settles %0.2f cycles from its start state", mux_name(m),
                               settle_running[m]));
    end
  endtask

  // frequency offsets in ppm of each switching scenario
  localparam string plan_name [6] = '{"ppm", "offset", "close_rxp_faster", "close_rxl_faster", "rxp_faster",
                                      "rxl_faster"};
  localparam real plan_rxp [6][PORTS] = '{'{0.0, 100.0, -100.0, 50.0}, '{0.0, -100.0, 100.0, 0.0},
                                          '{0.0, 0.0, 0.0, 0.0}, '{0.0, 0.0, 0.0, 0.0},
                                          '{0.0, 100.0, -100.0, 0.0}, '{-7000.0, -11000.0, -23000.0, -37000.0}};
  localparam real plan_rxl [6][LANES] = '{'{100.0, -100.0, 35.0, -65.0}, '{7000.0, -11000.0, -23000.0, -37000.0},
                                          '{-60.0, -90.0, -30.0, -100.0}, '{60.0, 90.0, 30.0, 100.0},
                                          '{-7000.0, -11000.0, -23000.0, -37000.0}, '{0.0, 100.0, -100.0, 50.0}};

  // sequence
  initial begin
    real rxp_ppm [PORTS];
    real rxl_ppm [LANES];
    int seed;
    string delay_file;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("switches=%d", switches));
    random_state = 32'h9E37_79B9 ^ seed;
    $display("clock mux simulation, seed %0d, %0d switches per port and scenario", seed, switches);
    if ($value$plusargs("delays=%s", delay_file)) begin
      layout = 1'b1;
      read_delays(delay_file, $test$plusargs("early"));
    end
    for (int g = 0; g < GROUPS; g++)
      group_phase[g] = 1.0e9;
    for (int m = 0; m < MUXES; m++)
      for (int k = 0; k < CHECKS; k++) begin
        check_used[m][k] = (k == 0) || (layout && k <= slot_count[m]);
        check_group[m][k] = (k == 0) ? OUTPUT : pin_group(pin_name[m][slot_pin[m][k - 1]]);
        if (check_used[m][k])
          group_checked[check_group[m][k]] = 1'b1;
      end
    configured = 1'b1;
    if (layout)
      print_delays();
    for (int p = 0; p < PORTS; p++)
      mode_400g[p] = 1'(next_random() % 2);

    // Scan and start follow the first two scenarios, which so keep their random draws. The last
    // four give each mux either source as the faster one, close together and far apart.
    for (int scenario = 0; scenario < 6; scenario++) begin
      if (scenario == 2) begin
        run_scan();
        run_start();
      end
      rxp_ppm = plan_rxp[scenario];
      rxl_ppm = plan_rxl[scenario];
      set_clocks(rxp_ppm, rxl_ppm);
      run_switches(plan_name[scenario]);
    end

    for (int m = 0; m < MUXES; m++)
      if (!rxp_faster_seen[m] || !rxl_faster_seen[m] || !close_seen[m])
        report_error($sformatf("%s lacks a pairing of its sources", mux_name(m)));

    $display("");
    $display("shortest phase %0.1f ps at %s", figure_phase, figure_phase_at);
    for (int g = 0; g < GROUPS; g++)
      if (group_checked[g])
        $display("shortest phase at the %s %0.1f ps at %s%s", group_meaning[g], group_phase[g],
                 group_phase_at[g], (g == REGISTER) ? " (a figure, not judged)" : "");
    $display("FIGURE clock_mux %s min_phase_ps %0.1f", label, figure_phase);
    for (int g = 0; g < GROUPS; g++)
      if (group_checked[g])
        $display("FIGURE clock_mux %s %s_min_phase_ps %0.1f", label, group_key[g], group_phase[g]);
    $display("FIGURE clock_mux %s worst_switch_cycles %0.2f", label, figure_switch);
    if (errors == 0)
      $display("CLOCK MUX PASS");
    else begin
      $display("%0d errors", errors);
      $display("CLOCK MUX FAIL");
      $fatal(1, "clock mux checks failed");
    end
    $finish;
  end

  initial begin
    #(100.0 * 1000.0 * 1000.0);
    $display("watchdog expired");
    $display("CLOCK MUX FAIL");
    $fatal(1, "clock mux simulation did not finish");
  end
endmodule
