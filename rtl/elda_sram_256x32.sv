// Triangle ID macro wrapper

module elda_sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic macro_clk;

  // Clock the macro only in the cycles that access it. The macro's clock pin
  // takes its energy on every edge, enabled or not.
  elda_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce_in),
    .test_mode (test_mode),
    .gated_clk (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (macro_clk),
    .ce_in   (ce_in)
  );

endmodule
