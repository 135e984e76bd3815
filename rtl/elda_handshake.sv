// Toggle handshake for held data

module elda_handshake (
  input  logic request_clk,
  input  logic request_reset_n,
  input  logic start,
  output logic busy,
  output logic done,

  input  logic capture_clk,
  input  logic capture_reset_n,
  input  logic capture_ready,
  output logic capture
);

  logic request_toggle;
  logic acknowledge_synced;
  logic acknowledge_seen;
  logic request_synced;
  logic request_side_active;
  logic acknowledge_toggle;

  // request side
  always_ff @(posedge request_clk) begin
    if (!request_reset_n) begin
      request_toggle <= 1'b0;
    end else if (start && !busy) begin
      request_toggle <= ~request_toggle;
    end
  end

  elda_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (request_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_synced)
  );

  always_ff @(posedge request_clk) begin
    acknowledge_seen <= acknowledge_synced;
  end

  assign busy = request_toggle != acknowledge_synced;
  assign done = acknowledge_synced != acknowledge_seen;

  // capture side
  elda_sync #(.WIDTH(1)) u_request_sync (
    .clk (capture_clk),
    .d   (request_toggle),
    .q   (request_synced)
  );

  elda_sync #(.WIDTH(1)) u_request_reset_sync (
    .clk (capture_clk),
    .d   (request_reset_n),
    .q   (request_side_active)
  );

  assign capture = capture_reset_n && request_side_active && capture_ready && (request_synced != acknowledge_toggle);

  // The acknowledge follows the request while the request side is in reset,
  // which also gives it a defined value at power-up. A capture-side reset
  // leaves it alone, so a pending request is served once that reset ends.
  always_ff @(posedge capture_clk) begin
    if (!request_side_active || capture) begin
      acknowledge_toggle <= request_synced;
    end
  end

endmodule
