// Reciprocal seed table

module elda_rcp_table (
  input  logic [7:0] index,
  output logic [8:0] seed
);

  // Each entry is 2^18 / (513 + 2i) rounded half up, the reciprocal of the
  // middle of interval i, in units of 2^-9.
  logic [8:0] entries [256];

  for (genvar entry = 0; entry < 256; entry++) begin : table_entry
    localparam int DIVISOR = 513 + 2 * entry;

    assign entries[entry] = 9'(((1 << 19) + DIVISOR) / (2 * DIVISOR));
  end

  assign seed = entries[index];

endmodule
