module ohp_rotator #(
  parameter int SLICE = 0
) (
  input  logic             clk,
  input  logic             mode_400g,
  input  logic [1:0]       rotation,
  input  logic [3:0][65:0] lanes,
  output logic [65:0]      block,
  output logic             moved
);

  logic [1:0] source;
  logic [3:0] source_q;
  logic [3:0] select;
  logic       leaving;

  // one-hot source on local flops keeps the wide mux shallow
  assign source = 2'(SLICE) + rotation;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      source_q[lane] <= source == 2'(lane);
    end
    leaving <= mode_400g & ~source_q[source];
  end

  // the mode gates the selects after the flops, so in 4x100G mode only the own lane has a path
  for (genvar lane = 0; lane < 4; lane++) begin : g_select
    if (lane == SLICE) begin : g_own
      assign select[lane] = source_q[lane] | ~mode_400g;
    end else begin : g_other
      assign select[lane] = source_q[lane] & mode_400g;
    end
  end

  // moved marks the first block from a new source lane, so that the slice searches anew
  always_ff @(posedge clk) begin
    moved <= leaving;
    block <= ({66{select[0]}} & lanes[0])
           | ({66{select[1]}} & lanes[1])
           | ({66{select[2]}} & lanes[2])
           | ({66{select[3]}} & lanes[3]);
  end

endmodule
