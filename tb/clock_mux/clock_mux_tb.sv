module clock_mux_tb;
  timeunit 1ps;
  timeprecision 1fs;

  localparam int PORTS = 4;
  localparam int LANES = 4;
  localparam int MUXES = PORTS * LANES;
  localparam int CLOCKS = PORTS + MUXES;
  localparam realtime NOMINAL_PERIOD = 640.0;
  localparam realtime SCAN_PERIOD = 5000.0;
  localparam realtime MIN_PHASE = 300.0;
  localparam real SWITCH_LIMIT = 8.0;
  localparam real SETTLE_LIMIT = 8.0;
  localparam int MAX_PRINTED_ERRORS = 20;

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

  // checker state per mux
  bit armed = 1'b0;
  bit tracking = 1'b0;
  bit start_mode = 1'b0;
  realtime arm_time = 0.0;
  bit target_a [MUXES];
  bit pending [MUXES];
  realtime epoch_start [MUXES];
  realtime last_bad [MUXES];
  int new_edges [MUXES];
  int switch_count [MUXES];
  realtime min_high [MUXES];
  realtime min_low [MUXES];
  real worst_to_a [MUXES];
  real worst_to_b [MUXES];

  bit counting = 1'b0;
  int scan_edges = 0;
  int slice_edges [MUXES];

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

    ohp_test_clock_mux u_rxp_test_mux (
      .clk       (source_clk[p]),
      .scan_clk  (scan_clk),
      .scan_mode (scan_mode),
      .clk_out   (rxp_clk)
    );

    for (genvar l = 0; l < LANES; l++) begin : lane
      localparam int M = LANES * p + l;
      logic rxl_clk;
      realtime last_edge = 0.0;
      logic last_level = 1'bx;

      ohp_test_clock_mux u_rxl_test_mux (
        .clk       (source_clk[PORTS + M]),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (rxl_clk)
      );

      ohp_clock_mux u_clock_mux (
        .clk_a     (rxp_clk),
        .clk_b     (rxl_clk),
        .select    (mode_400g[p]),
        .scan_mode (scan_mode),
        .clk_out   (slice_clk[M])
      );

      assign gated_a[M] = u_clock_mux.u_gate_a.gated_clk;
      assign gated_b[M] = u_clock_mux.u_gate_b.gated_clk;

      // start state
      always @(posedge hold_state) begin
        force u_clock_mux.u_sync_a.d = forced_a[M];
        force u_clock_mux.u_sync_b.d = forced_b[M];
      end

      always @(negedge hold_state) begin
        release u_clock_mux.u_sync_a.d;
        release u_clock_mux.u_sync_b.d;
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

      always @(scan_clk) begin
        logic level;
        level = scan_clk;
        #(SCAN_PERIOD / 4.0);
        if (scrambling && slice_clk[M] !== level)
          report_error($sformatf("%s is %b in a %s phase of scan_clk with enables %b %b", mux_name(M),
                                 slice_clk[M], level ? "high" : "low", u_clock_mux.enable_a,
                                 u_clock_mux.enable_b));
      end

      // phase check
      always @(slice_clk[M]) begin
        realtime phase;
        phase = $realtime - last_edge;
        if (armed && last_edge >= arm_time) begin
          if (slice_clk[M] !== 1'b0 && slice_clk[M] !== 1'b1)
            report_error($sformatf("%s output is %b", mux_name(M), slice_clk[M]));
          else if (slice_clk[M] === last_level)
            report_error($sformatf("%s zero-width pulse", mux_name(M)));
          else begin
            if (slice_clk[M] === 1'b0 && phase < min_high[M])
              min_high[M] = phase;
            if (slice_clk[M] === 1'b1 && phase < min_low[M])
              min_low[M] = phase;
            if (phase < MIN_PHASE)
              report_error($sformatf("%s %s phase of %0.1f ps", mux_name(M),
                                     (slice_clk[M] === 1'b0) ? "high" : "low", phase));
          end
        end
        if (tracking && start_mode && last_edge >= epoch_start[M] &&
            (phase < MIN_PHASE || slice_clk[M] === last_level))
          last_bad[M] = $realtime;
        last_edge = $realtime;
        last_level = slice_clk[M];
      end

      // source of each rising edge
      always @(posedge slice_clk[M]) begin
        bit from_a;
        bit from_b;
        if (counting)
          slice_edges[M]++;
        from_a = (gated_a[M] === 1'b1);
        from_b = (gated_b[M] === 1'b1);
        if (tracking) begin
          if (from_a == from_b) begin
            if (start_mode)
              last_bad[M] = $realtime;
            else
              report_error($sformatf("%s rising edge with gate a %b and gate b %b", mux_name(M),
                                     gated_a[M], gated_b[M]));
          end
          else if (from_a == target_a[M]) begin
            new_edges[M]++;
            if (pending[M] && new_edges[M] == 2) begin
              real cycles;
              pending[M] = 1'b0;
              cycles = ($realtime - epoch_start[M]) / slower_period(M);
              if (target_a[M] && cycles > worst_to_a[M])
                worst_to_a[M] = cycles;
              if (!target_a[M] && cycles > worst_to_b[M])
                worst_to_b[M] = cycles;
              if (cycles > SWITCH_LIMIT)
                report_error($sformatf("%s switch took %0.2f cycles", mux_name(M), cycles));
            end
          end
          else if (start_mode)
            last_bad[M] = $realtime;
          else if (new_edges[M] > 0)
            report_error($sformatf("%s edge of the old source after the new one", mux_name(M)));
        end
      end
    end
  end

  // scenario steps
  task automatic begin_epoch(int mux);
    if (tracking && !start_mode && pending[mux])
      report_error($sformatf("%s switch not finished", mux_name(mux)));
    target_a[mux] = mode_400g[mux / LANES];
    epoch_start[mux] = $realtime;
    last_bad[mux] = $realtime;
    new_edges[mux] = 0;
    pending[mux] = 1'b1;
  endtask

  task automatic reset_results();
    for (int m = 0; m < MUXES; m++) begin
      min_high[m] = 1.0e9;
      min_low[m] = 1.0e9;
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
    overall_phase = 1.0e9;
    overall_switch = 0.0;
    $display("");
    $display("scenario %s", scenario);
    $display("mux   rxp_ppm   rxl_ppm  switches  min_high_ps  min_low_ps  to_rxp_cycles  to_rxl_cycles");
    for (int m = 0; m < MUXES; m++) begin
      $display("%s  %8.0f  %8.0f  %8d  %11.1f  %10.1f  %13.2f  %13.2f", mux_name(m),
               offset_ppm[m / LANES], offset_ppm[PORTS + m], switch_count[m], min_high[m],
               min_low[m], worst_to_a[m], worst_to_b[m]);
      if (min_high[m] < overall_phase)
        overall_phase = min_high[m];
      if (min_low[m] < overall_phase)
        overall_phase = min_low[m];
      if (worst_to_a[m] > overall_switch)
        overall_switch = worst_to_a[m];
      if (worst_to_b[m] > overall_switch)
        overall_switch = worst_to_b[m];
      if (pending[m])
        report_error($sformatf("%s last switch not finished", mux_name(m)));
      if (worst_to_a[m] == 0.0 || worst_to_b[m] == 0.0)
        report_error($sformatf("%s was not switched both ways", mux_name(m)));
    end
    $display("RESULT %s min_phase_ps %0.1f worst_switch_cycles %0.2f", scenario, overall_phase,
             overall_switch);
  endtask

  task automatic run_switches(string scenario);
    reset_results();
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
    reset_results();
    scan_mode = 1'b1;
    #(3.0 * SCAN_PERIOD);
    arm_time = $realtime;
    armed = 1'b1;
    scan_edges = 0;
    for (int m = 0; m < MUXES; m++)
      slice_edges[m] = 0;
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
      $display("%s  %10d  %11d  %11.1f  %10.1f", mux_name(m), scan_edges, slice_edges[m],
               min_high[m], min_low[m]);
      if (slice_edges[m] != scan_edges)
        report_error($sformatf("%s does not follow scan_clk in scan mode", mux_name(m)));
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
      settle_running[m] = (last_bad[m] - epoch_start[m]) / slower_period(m);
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
      started[m] = (new_edges[m] >= 20) && ($realtime - last_bad[m] > 20.0 * NOMINAL_PERIOD);

    // stopped sources restarted
    for (int c = 0; c < CLOCKS; c++) begin
      start_offset[c] = random_unit() * period[c];
      running[c] = 1'b1;
    end
    for (int m = 0; m < MUXES; m++)
      begin_epoch(m);
    #(40.0 * NOMINAL_PERIOD);
    for (int m = 0; m < MUXES; m++)
      settle[m] = (last_bad[m] - epoch_start[m]) / slower_period(m);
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

  // sequence
  initial begin
    real rxp_ppm [PORTS];
    real rxl_ppm [LANES];
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("switches=%d", switches));
    random_state = 32'h9E37_79B9 ^ seed;
    $display("clock mux simulation, seed %0d, %0d switches per port and scenario", seed, switches);
    for (int p = 0; p < PORTS; p++)
      mode_400g[p] = 1'(next_random() % 2);

    rxp_ppm = '{0.0, 100.0, -100.0, 50.0};
    rxl_ppm = '{100.0, -100.0, 35.0, -65.0};
    set_clocks(rxp_ppm, rxl_ppm);
    run_switches("ppm");

    rxp_ppm = '{0.0, -100.0, 100.0, 0.0};
    rxl_ppm = '{7000.0, -11000.0, -23000.0, -37000.0};
    set_clocks(rxp_ppm, rxl_ppm);
    run_switches("offset");

    run_scan();
    run_start();

    $display("");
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
