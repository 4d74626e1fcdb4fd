module ohp_group_number (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  header,
  input  logic [7:0]  block_type,
  input  logic [3:0]  ocode,
  input  logic [19:0] group_field,
  input  logic        core_clk,
  input  logic        core_rst,
  output logic [19:0] group_number
);

  logic        found;
  logic        busy;
  logic        launch;
  logic        pending;
  logic [19:0] latest;
  logic        request;
  logic        acknowledge;
  logic [19:0] hold;
  logic        request_core;
  logic        taken;

  // capture from overhead block 1
  assign found = header == 2'b10 && block_type == 8'h4B && ocode == 4'h5;
  assign busy = request != acknowledge;

  // a match while a transfer is in flight is kept as the newest and sent once the
  // handshake is idle, so core always ends on the last match
  assign launch = !busy && (found || pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (launch) begin
        request <= ~request;
      end
      pending <= found & busy | pending & busy;
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      latest <= group_field;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      hold <= found ? group_field : latest;
    end
  end

  // toggle handshake into core
  ohp_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  // hold is stable while request and taken differ
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      taken <= 1'b0;
      group_number <= '0;
    end else begin
      taken <= request_core;
      if (request_core != taken) begin
        group_number <= hold;
      end
    end
  end

  ohp_sync u_acknowledge_sync (
    .clk (clk),
    .d   (taken),
    .q   (acknowledge)
  );

endmodule
