// Triangle buffer

module elda_tri_buffer
  import elda_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_mode,

  // read port, one whole triangle
  input  logic                 read_valid,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [TRI_BITS-1:0]  read_data,

  // write port, one word
  input  logic                 write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [1:0]           write_word,
  input  logic [127:0]         write_data,
  output logic                 write_taken
);

  localparam int BANKS = 2;
  localparam int ROWS = 3;

  logic                 read_bank;
  logic [BANKS-1:0]     bank_read;
  logic [BANKS-1:0]     bank_write;
  logic [127:0]         row_data [BANKS][ROWS];
  logic [31:0]          id_data [BANKS];

  // Let the read win a collision on a bank. Every macro of the bank is busy
  // with the read, so the buffered write waits for the next cycle.
  assign write_taken = write_valid & !(read_valid & (read_slot[8] == write_slot[8]));

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [7:0] address;

    assign bank_read[bank] = read_valid & (read_slot[8] == 1'(bank));
    assign bank_write[bank] = write_taken & (write_slot[8] == 1'(bank));
    assign address = bank_read[bank] ? read_slot[7:0] : write_slot[7:0];

    // matrix rows 0 to 2
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic write_enable;

      assign write_enable = bank_write[bank] & (write_word == 2'(row));

      elda_sram_256x128 u_sram (
        .clk       (clk),
        .test_mode (test_mode),
        .ce_in     (bank_read[bank] | write_enable),
        .we_in     (write_enable),
        .addr_in   (address),
        .wd_in     (write_data),
        .rd_out    (row_data[bank][row])
      );
    end

    // triangle ID
    logic id_write_enable;

    assign id_write_enable = bank_write[bank] & (write_word == 2'd3);

    elda_sram_256x32 u_id_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce_in     (bank_read[bank] | id_write_enable),
      .we_in     (id_write_enable),
      .addr_in   (address),
      .wd_in     (write_data[31:0]),
      .rd_out    (id_data[bank])
    );
  end

  // select the bank read in the previous cycle
  always_ff @(posedge clk) begin
    if (read_valid)
      read_bank <= read_slot[8];
  end

  assign read_data = read_bank ? {id_data[1], row_data[1][2], row_data[1][1], row_data[1][0]}
                               : {id_data[0], row_data[0][2], row_data[0][1], row_data[0][0]};

endmodule
