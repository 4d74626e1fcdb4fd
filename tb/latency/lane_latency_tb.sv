module lane_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  ohp_tb bench ();

  logic armed;
  logic fifo_clock [16];
  logic fifo_write [16];
  ohp_pkg::slice_word_t fifo_word [16];

  assign armed = bench.bench_state == bench.PREPARED;

  // write side of each slice's CDC FIFO
  for (genvar lane = 0; lane < 4; lane++) begin : slices
    assign fifo_clock[lane] = bench.dut.u_port0.g_lane[lane].g_slice.u_slice.u_fifo.write_clk;
    assign fifo_clock[4 + lane] = bench.dut.u_port1.g_lane[lane].g_slice.u_slice.u_fifo.write_clk;
    assign fifo_clock[8 + lane] = bench.dut.u_port2.g_lane[lane].g_slice.u_slice.u_fifo.write_clk;
    assign fifo_clock[12 + lane] = bench.dut.u_port3.g_lane[lane].g_slice.u_slice.u_fifo.write_clk;
    assign fifo_write[lane] = bench.dut.u_port0.g_lane[lane].g_slice.u_slice.u_fifo.write_enable;
    assign fifo_write[4 + lane] = bench.dut.u_port1.g_lane[lane].g_slice.u_slice.u_fifo.write_enable;
    assign fifo_write[8 + lane] = bench.dut.u_port2.g_lane[lane].g_slice.u_slice.u_fifo.write_enable;
    assign fifo_write[12 + lane] = bench.dut.u_port3.g_lane[lane].g_slice.u_slice.u_fifo.write_enable;
    assign fifo_word[lane] = bench.dut.u_port0.g_lane[lane].g_slice.u_slice.u_fifo.write_data;
    assign fifo_word[4 + lane] = bench.dut.u_port1.g_lane[lane].g_slice.u_slice.u_fifo.write_data;
    assign fifo_word[8 + lane] = bench.dut.u_port2.g_lane[lane].g_slice.u_slice.u_fifo.write_data;
    assign fifo_word[12 + lane] = bench.dut.u_port3.g_lane[lane].g_slice.u_slice.u_fifo.write_data;
  end

  lane_latency_probe probe (
    .armed      (armed),
    .port_mode  (bench.port_mode),
    .lane_value (bench.lane_value),
    .fifo_clock (fifo_clock),
    .fifo_write (fifo_write),
    .fifo_word  (fifo_word)
  );

endmodule
