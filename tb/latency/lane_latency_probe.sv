module lane_latency_probe
  import ohp_pkg::*;
#(
  parameter int LIMIT = 6,
  parameter int HISTORY = 16
) (
  input logic        armed,
  input logic        port_mode [4],
  input logic [65:0] lane_value [16],
  input logic        fifo_clock [16],
  input logic        fifo_write [16],
  input slice_word_t fifo_word [16]
);

  timeunit 1ns;
  timeprecision 1ps;

  longint slice_edges [16];
  longint pin_edge [16][HISTORY];
  logic [65:0] pin_block [16][HISTORY][4];
  bit pin_mode400 [16][HISTORY];

  int cycles_max;
  longint writes_400g;
  longint writes_100g;
  longint violations;

  initial begin
    cycles_max = 0;
    writes_400g = 0;
    writes_100g = 0;
    violations = 0;
    for (int i = 0; i < 16; i++) begin
      slice_edges[i] = 0;
      for (int h = 0; h < HISTORY; h++) pin_edge[i][h] = -1;
    end
  end

  function automatic real now_ns();
    real present;
    present = $realtime;
    return present;
  endfunction

  // A block taken by the input register at edge n and written at edge n + 5 counts as
  // 6 cycles. Where the same block recurs, the latest match is taken.
  function automatic void check_write(int i);
    logic [65:0] written;
    int cycles;
    written = fifo_word[i].block;
    cycles = 0;
    for (int back = 1; back < HISTORY && back < slice_edges[i] && cycles == 0; back++) begin
      int slot;
      slot = int'((slice_edges[i] - back) % HISTORY);
      if (pin_edge[i][slot] != slice_edges[i] - back) break;
      for (int j = 0; j < 4; j++) begin
        if (!pin_mode400[i][slot] && j != i % 4) continue;
        if (pin_block[i][slot][j] === written) cycles = back + 1;
      end
    end

    if (port_mode[i / 4] === 1'b1) writes_400g++;
    else writes_100g++;
    if (cycles > cycles_max) cycles_max = cycles;
    if (cycles == 0 || cycles > LIMIT) begin
      violations++;
      if (violations <= 4) begin
        if (cycles == 0)
          $display("%0.3f ns: LATENCY slice %0d wrote %h into its FIFO, not seen at the lane pins in the last %0d receive cycles",
                   now_ns(), i, written, HISTORY - 1);
        else
          $display("%0.3f ns: LATENCY slice %0d wrote %h into its FIFO %0d receive cycles after the lane pins, limit %0d",
                   now_ns(), i, written, cycles, LIMIT);
      end
    end
  endfunction

  // In 400G mode every slice of a port runs on the port clock and may take any of its lanes.
  // An abort marker is written with a zero block, so it is not checked.
  for (genvar i = 0; i < 16; i++) begin : slices
    always @(posedge fifo_clock[i]) if (armed) begin
      int slot;
      slice_edges[i]++;
      if (fifo_write[i] === 1'b1 && fifo_word[i].abort_marker !== 1'b1) check_write(i);
      slot = int'(slice_edges[i] % HISTORY);
      pin_edge[i][slot] = slice_edges[i];
      pin_mode400[i][slot] = port_mode[i / 4] === 1'b1;
      for (int j = 0; j < 4; j++) pin_block[i][slot][j] = lane_value[4 * (i / 4) + j];
    end
  end

  final begin
    $display("FIGURE lane_to_fifo_cycles %0d", cycles_max);
    $display("LATENCY writes checked %0d in 400G mode, %0d in 4x100G mode", writes_400g, writes_100g);
    if (violations > 0)
      $display("LATENCY FAIL %0d writes over %0d receive cycles or not found", violations, LIMIT);
    else if (writes_400g + writes_100g == 0)
      $display("LATENCY FAIL no FIFO write was checked");
    else
      $display("LATENCY PASS");
  end

endmodule
