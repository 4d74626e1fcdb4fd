`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_shift_setup.svh"

  localparam int WINDOW = 64;

  logic shift_clock = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

  `include "scan_shift_dut.svh"
  // flops and scan flop data inputs held at X from time 0, when a run asks for it (FORCED and
  // FORCED_DATA are 0 otherwise)
  `include "scan_shift_force.svh"

  logic [30:0] lfsr [CHAINS];
  bit   sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  function automatic int observed_length(int chain, bit inverted);
    for (int lag = 0; lag <= CYCLES - WINDOW; lag++) begin
      int agreeing = 0;
      for (int cycle = CYCLES - WINDOW; cycle < CYCLES; cycle++)
        if (seen[chain][cycle] === (sent[chain][cycle - lag] ^ inverted))
          agreeing++;
      if (agreeing == WINDOW)
        return lag;
    end
    return -1;
  endfunction

  initial begin
    automatic int failed = 0;

    // one sequence per chain, each from its own seed
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 31'h2545_F491 ^ (31'(chain + 1) * 31'h0009_E377);

    // shift, with the input set after the falling edge and the output read just before the rising one
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][30];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[CHAIN_IN[chain]] = sent[chain][cycle];
      end
      #(PERIOD / 4 - PERIOD / 50);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[CHAIN_OUT[chain]];
      #(PERIOD / 50) shift_clock = 1'b1;
      #(PERIOD / 2) shift_clock = 1'b0;
    end

    // every output bit after the fill against the input one chain length earlier
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic bit inverted = CHAIN_INVERTED[chain] != 0;
      automatic int mismatches = 0;
      automatic int unknown = 0;
      automatic int first = -1;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[chain][cycle]))
          unknown++;
        else if (seen[chain][cycle] != (sent[chain][cycle - length] ^ inverted))
          mismatches++;
        else
          continue;
        if (first < 0)
          first = cycle;
      end
      if (mismatches == 0 && unknown == 0) begin
        $display("chain %0d scan_in[%0d] -> scan_out[%0d] length %0d %s, %0d bits compared: PASS",
                 chain, CHAIN_IN[chain], CHAIN_OUT[chain], length, inverted ? "inverted" : "true",
                 CYCLES - length);
      end else begin
        automatic int same = observed_length(chain, inverted);
        automatic int flipped = observed_length(chain, !inverted);
        failed++;
        $display("chain %0d scan_in[%0d] -> scan_out[%0d] length %0d %s, %0d bits compared: FAIL",
                 chain, CHAIN_IN[chain], CHAIN_OUT[chain], length, inverted ? "inverted" : "true",
                 CYCLES - length);
        $display("  %0d wrong, %0d unknown, first at cycle %0d", mismatches, unknown, first);
        if (same >= 0)
          $display("  output follows the input after %0d cycles, %s", same, inverted ? "inverted" : "true");
        if (flipped >= 0)
          $display("  output follows the input after %0d cycles, %s", flipped, inverted ? "true" : "inverted");
      end
    end

    if (FORCED != 0)
      $display("scan shift: %0d flops held at X throughout", FORCED);
    if (FORCED_DATA != 0)
      $display("scan shift: data inputs of %0d scan flops held at X throughout", FORCED_DATA);
    if (failed != 0)
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("scan shift: all %0d chains passed", CHAINS);
    $finish;
  end
endmodule
