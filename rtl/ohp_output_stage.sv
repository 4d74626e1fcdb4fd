module ohp_output_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic [65:0] fab_block,
  input  logic [15:0] fab_client,
  input  logic        fab_valid,
  input  logic        fab_multiframe,
  input  logic        txs_calendar,
  input  logic        txs_request,
  input  logic        txs_acknowledge,
  input  logic        txs_locked,
  output logic [65:0] fab_block_q,
  output logic [15:0] fab_client_q,
  output logic        fab_valid_q,
  output logic        fab_multiframe_q,
  output logic        txs_calendar_q,
  output logic        txs_request_q,
  output logic        txs_acknowledge_q,
  output logic        txs_locked_q
);

  always_ff @(posedge clk) begin
    fab_block_q <= fab_block;
    fab_client_q <= fab_client;
  end

  // the port reset clears the fabric flags here as well, because the partition's own flags
  // fall one cycle later than the window at the pins allows
  always_ff @(posedge clk) begin
    if (rst || port_rst) begin
      fab_valid_q <= 1'b0;
      fab_multiframe_q <= 1'b0;
    end else begin
      fab_valid_q <= fab_valid;
      fab_multiframe_q <= fab_multiframe;
    end
  end

  // request and acknowledge read 0 at the pins while the lane is out of calendar lock, because
  // the far end no longer makes the request that they hold
  always_ff @(posedge clk) begin
    if (rst) begin
      txs_calendar_q <= 1'b0;
      txs_request_q <= 1'b0;
      txs_acknowledge_q <= 1'b0;
      txs_locked_q <= 1'b0;
    end else begin
      txs_calendar_q <= txs_calendar;
      txs_request_q <= txs_request && txs_locked;
      txs_acknowledge_q <= txs_acknowledge && txs_locked;
      txs_locked_q <= txs_locked;
    end
  end

endmodule
