// Reset synchronizer

module elda_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  output logic reset_n
);

  // Sample the raw reset like data. The usual asynchronous assertion is left
  // out because the ASAP7 scan flop has no asynchronous reset.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= raw_reset_n;
    stage2 <= stage1;
  end

  assign reset_n = stage2;

endmodule
