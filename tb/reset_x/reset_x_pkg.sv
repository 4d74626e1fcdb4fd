package reset_x_pkg;

  typedef enum int {EARLY, IN_RESET, SETTLING, RUNNING} phase_t;

  localparam int PHASES = 4;

  // timing of every run, in ns
  // All reset pins are released together after 4 ring cycles, the minimum for core_rst_n and
  // ring_rst_n. The port resets need only 8 receive cycles (5.12 ns), so that the slice clock
  // muxes have run 8 cycles of both sources.
  localparam real RELEASE_NS = 8.3;

  // The muxes need 4 source cycles to pass a clean slice clock from X, and the status levels then
  // take the slice reset, two synchronizer flops and the output register, about 5 core cycles.
  localparam real IN_RESET_FROM_NS = 6.0;

  // The deepest release path is core_rst_n through its own 2 core flops, then 2 ring flops and the
  // ring's output register (7.25 ns), so the check starts 4 ring cycles after the release.
  localparam real SETTLE_NS = 8.0;
  localparam real RUN_NS = 80.0;

  function automatic phase_t phase_at(real now_ns);
    if (now_ns < IN_RESET_FROM_NS) return EARLY;
    if (now_ns < RELEASE_NS) return IN_RESET;
    if (now_ns < RELEASE_NS + SETTLE_NS) return SETTLING;
    return RUNNING;
  endfunction

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  class output_group;
    string name;
    string qualifier;
    bit informational;
    int outputs;
    int samples [PHASES];
    int unknown_samples [PHASES];
    int qualified_samples [PHASES];
    string first_unknown [PHASES];
    real last_unknown_ns;
    bit seen_unknown;
    bit unknown_now;
    bit qualified_now;
    string signal_now;

    function new(string name, int outputs, string qualifier = "", bit informational = 0);
      this.name = name;
      this.outputs = outputs;
      this.qualifier = qualifier;
      this.informational = informational;
      for (int p = 0; p < PHASES; p++) begin
        samples[p] = 0;
        unknown_samples[p] = 0;
        qualified_samples[p] = 0;
        first_unknown[p] = "";
      end
      last_unknown_ns = 0.0;
      seen_unknown = 0;
    endfunction

    function void open();
      unknown_now = 0;
      qualified_now = 0;
      signal_now = "";
    endfunction

    function void observe(bit unknown, string signal);
      if (unknown && !unknown_now) begin
        unknown_now = 1;
        signal_now = signal;
      end
    endfunction

    // a data output counts only while its qualifier is not a known 0
    function void observe_data(logic qualifier_value, bit unknown, string signal);
      if (qualifier_value !== 1'b0) begin
        qualified_now = 1;
        observe(unknown, signal);
      end
    endfunction

    function void close(phase_t phase, real now_ns);
      samples[phase]++;
      if (qualified_now) qualified_samples[phase]++;
      if (unknown_now) begin
        unknown_samples[phase]++;
        if (first_unknown[phase] == "") first_unknown[phase] = $sformatf("%s at %.3f ns", signal_now, now_ns);
        last_unknown_ns = now_ns;
        seen_unknown = 1;
      end
    endfunction

    function bit failed();
      if (informational) return 0;
      return samples[IN_RESET] == 0 || samples[RUNNING] == 0 ||
             unknown_samples[IN_RESET] > 0 || unknown_samples[RUNNING] > 0;
    endfunction

    function string report();
      string text;
      text = {informational ? "INFO " : failed() ? "FAIL " : "PASS ", pad(name, 17),
              pad($sformatf("%0d", outputs), 4),
              pad(informational ? "left out" : qualifier == "" ? "control" : {"data by ", qualifier}, 26)};
      text = {text, $sformatf("in reset %0d/%0d, settling %0d/%0d, after %0d/%0d",
                              unknown_samples[IN_RESET], samples[IN_RESET],
                              unknown_samples[SETTLING], samples[SETTLING],
                              unknown_samples[RUNNING], samples[RUNNING])};
      if (qualifier != "")
        text = {text, $sformatf(", qualified %0d", qualified_samples[IN_RESET] + qualified_samples[SETTLING] +
                                                   qualified_samples[RUNNING])};
      if (!seen_unknown) text = {text, ", never unknown"};
      else text = {text, $sformatf(", last unknown at %.3f ns", last_unknown_ns)};
      if (first_unknown[IN_RESET] != "") text = {text, "; in reset first ", first_unknown[IN_RESET]};
      if (first_unknown[RUNNING] != "") text = {text, "; after reset first ", first_unknown[RUNNING]};
      return text;
    endfunction
  endclass

endpackage
