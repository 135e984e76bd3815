// Clock gate activity counter

module elda_gate_activity (
  input logic clk,
  input logic enable,
  input logic test_mode
);

  longint cycles = 0;
  longint open_cycles = 0;

  // Count the rising edges on which the gate passes the clock
  always @(posedge clk) begin
    cycles++;
    if (enable || test_mode)
      open_cycles++;
  end

  final $display("GATE %m %0d %0d", open_cycles, cycles);

endmodule

bind elda_clock_gate elda_gate_activity u_activity (
  .clk       (clk),
  .enable    (enable),
  .test_mode (test_mode)
);
