module cell_delay #(
  parameter real RISE = 0.0,
  parameter real FALL = 0.0
) (
  input  logic in,
  output logic out
);
  timeunit 1ps;
  timeprecision 1fs;

  real rise = RISE;
  real fall = FALL;
  realtime due;
  realtime last_due;

  // An edge is never scheduled ahead of the one before it. A pulse shorter than the rise and
  // fall difference then reaches the output with zero width, where the checker sees it.
  always @(in) begin
    due = $realtime + ((in === 1'b1) ? rise : fall);
    if (due < last_due)
      due = last_due;
    last_due = due;
    fork
      begin
        automatic logic value = in;
        automatic realtime wait_time = due - $realtime;
        #(wait_time);
        out = value;
      end
    join_none
  end
endmodule

// Delays are the SS RVT Liberty values (0.63 V, 100 C) at 5.76 fF load, with 80 ps input
// slew, or 20 ps on AO22x2, whose inputs come from pins. One figure stands for every arc of a pin.
// With a layout's delays the bench writes each delay, and the clock gate takes layout_clk.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  timeunit 1ps;
  timeprecision 1fs;

  bit timed = 1'b0;
  logic layout_clk;
  logic clock;
  logic enable;
  logic enable_delayed;
  logic enabled;
  logic gated;

  cell_delay u_enable_delay (.in(ENA), .out(enable_delayed));

  assign clock = timed ? layout_clk : CLK;
  assign enable = timed ? enable_delayed : ENA;

  always_latch
    if (!clock)
      enabled <= enable | SE;

  assign gated = clock & enabled;

  cell_delay #(.RISE(66.4), .FALL(61.5)) u_delay (.in(gated), .out(GCLK));
endmodule

module OR2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);
  timeunit 1ps;
  timeprecision 1fs;

  logic a_delayed;
  logic b_delayed;

  cell_delay #(.RISE(84.6), .FALL(81.7)) u_delay_a (.in(A), .out(a_delayed));
  cell_delay #(.RISE(82.4), .FALL(84.4)) u_delay_b (.in(B), .out(b_delayed));

  assign Y = a_delayed | b_delayed;
endmodule

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);
  timeunit 1ps;
  timeprecision 1fs;

  logic value;

  assign value = (A1 & A2) | (B1 & B2);

  cell_delay #(.RISE(70.7), .FALL(65.0)) u_delay (.in(value), .out(Y));
endmodule

// synchronizer and select logic in a netlist
module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);
  timeunit 1ps;
  timeprecision 1fs;

  logic state;

  always @(posedge CLK)
    state <= ~D;

  cell_delay #(.RISE(132.8), .FALL(132.3)) u_delay (.in(state), .out(QN));
endmodule

module INVxp33_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  timeunit 1ps;
  timeprecision 1fs;

  cell_delay #(.RISE(90.2), .FALL(76.1)) u_delay (.in(~A), .out(Y));
endmodule

module INVxp67_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  timeunit 1ps;
  timeprecision 1fs;

  cell_delay #(.RISE(61.3), .FALL(53.5)) u_delay (.in(~A), .out(Y));
endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  timeunit 1ps;
  timeprecision 1fs;

  cell_delay #(.RISE(70.5), .FALL(61.3)) u_delay (.in(~A), .out(Y));
endmodule

module NOR2xp33_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);
  timeunit 1ps;
  timeprecision 1fs;

  cell_delay #(.RISE(86.7), .FALL(78.9)) u_delay (.in(~(A | B)), .out(Y));
endmodule

module AND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);
  timeunit 1ps;
  timeprecision 1fs;

  cell_delay #(.RISE(83.3), .FALL(82.2)) u_delay (.in(A & B), .out(Y));
endmodule
