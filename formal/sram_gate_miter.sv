// Triangle buffer clock gate miter

module sram_gate_miter
  import elda_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic                 read_valid,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic                 write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [1:0]           write_word,
  input  logic [127:0]         write_data
);

  localparam int BANKS = 2;
  localparam int ROWS = 3;

  logic [TRI_BITS-1:0] gated_read_data;
  logic [TRI_BITS-1:0] ungated_read_data;
  logic                gated_write_taken;
  logic                ungated_write_taken;

  // designs under comparison
  elda_tri_buffer u_gated (
    .clk         (clk),
    .test_mode   (test_mode),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_data   (gated_read_data),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_word  (write_word),
    .write_data  (write_data),
    .write_taken (gated_write_taken)
  );

  elda_tri_buffer_ungated u_ungated (
    .clk         (clk),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_data   (ungated_read_data),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_word  (write_word),
    .write_data  (write_data),
    .write_taken (ungated_write_taken)
  );

  // Keep the probe addresses constant. Each register reloads itself, so it
  // holds the arbitrary value it starts with, one address per SRAM.
  logic [BANKS-1:0][ROWS-1:0][7:0] row_probe;
  logic [BANKS-1:0][7:0]            id_probe;

  always_ff @(posedge clk) begin
    row_probe <= row_probe;
    id_probe <= id_probe;
  end

  // mark the steps before the first clock edge
  logic clocked = 1'b0;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  // Each tracked flag is set while the SRAM output holds the word at its
  // probe address, or the output's initial value.
  logic [BANKS-1:0] bank_tracked;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic [127:0] gated_word;
      logic [127:0] ungated_word;
      logic         chip_enable;

      assign gated_word = u_gated.g_bank[bank].g_row[row].u_sram.u_macro.memory[row_probe[bank][row]];
      assign ungated_word = u_ungated.g_bank[bank].g_row[row].u_sram.u_macro.memory[row_probe[bank][row]];
      assign chip_enable = u_ungated.g_bank[bank].g_row[row].u_sram.ce_in;

      // follow the address of the last access
      logic tracked = 1'b1;

      always_ff @(posedge clk) begin
        if (chip_enable)
          tracked <= (u_ungated.g_bank[bank].address == row_probe[bank][row]);
      end

      // start from equal contents
      always_comb begin
        if (!clocked) begin
          assume (gated_word == ungated_word);
          assume (u_gated.g_bank[bank].g_row[row].u_sram.rd_out == u_ungated.g_bank[bank].g_row[row].u_sram.rd_out);
        end
      end

      // compare word and output
      always_comb begin
        assert (gated_word == ungated_word);
        if (tracked)
          assert (u_gated.g_bank[bank].g_row[row].u_sram.rd_out == u_ungated.g_bank[bank].g_row[row].u_sram.rd_out);
      end
    end

    logic [31:0] gated_id;
    logic [31:0] ungated_id;
    logic        id_chip_enable;

    assign gated_id = u_gated.g_bank[bank].u_id_sram.u_macro.memory[id_probe[bank]];
    assign ungated_id = u_ungated.g_bank[bank].u_id_sram.u_macro.memory[id_probe[bank]];
    assign id_chip_enable = u_ungated.g_bank[bank].u_id_sram.ce_in;

    // follow the address of the last ID access
    logic id_tracked = 1'b1;

    always_ff @(posedge clk) begin
      if (id_chip_enable)
        id_tracked <= (u_ungated.g_bank[bank].address == id_probe[bank]);
    end

    assign bank_tracked[bank] = g_row[0].tracked & g_row[1].tracked & g_row[2].tracked & id_tracked;

    // start from equal IDs
    always_comb begin
      if (!clocked) begin
        assume (gated_id == ungated_id);
        assume (u_gated.g_bank[bank].u_id_sram.rd_out == u_ungated.g_bank[bank].u_id_sram.rd_out);
      end
    end

    // compare ID word and output
    always_comb begin
      assert (gated_id == ungated_id);
      if (id_tracked)
        assert (u_gated.g_bank[bank].u_id_sram.rd_out == u_ungated.g_bank[bank].u_id_sram.rd_out);
    end
  end

  // start from the same bank select
  always_comb begin
    if (!clocked)
      assume (u_gated.read_bank == u_ungated.read_bank);
  end

  // Compare the ports. The read data is compared whenever every SRAM of the
  // selected bank is tracked, and the probe addresses are free, so every
  // cycle of every trace is covered by some choice of them.
  always_comb begin
    assert (gated_write_taken == ungated_write_taken);
    assert (u_gated.read_bank == u_ungated.read_bank);
    if (bank_tracked[u_ungated.read_bank])
      assert (gated_read_data == ungated_read_data);
  end

  // Sample one SRAM at each clock edge. The toggle flips on every edge of
  // the gated macro clock, so the two toggles differ after an edge that
  // passed the gate.
  logic sample_enable;
  logic sample_write;
  logic sample_test;
  logic gated_toggle = 1'b0;
  logic clock_toggle = 1'b0;
  logic gate_passed;

  always_ff @(posedge clk) begin
    sample_enable <= u_gated.g_bank[0].g_row[0].u_sram.ce_in;
    sample_write <= u_gated.g_bank[0].g_row[0].u_sram.we_in;
    sample_test <= test_mode;
    clock_toggle <= gated_toggle;
  end

  always_ff @(posedge u_gated.g_bank[0].g_row[0].u_sram.macro_clk) begin
    gated_toggle <= !gated_toggle;
  end

  assign gate_passed = gated_toggle != clock_toggle;

  // step through a write, an idle edge with the gate closed and a read back
  logic [1:0]   phase = 2'd0;
  logic [7:0]   written_address;
  logic [127:0] written_data;

  always_ff @(posedge clk) begin
    case (phase)
      2'd0: begin
        if (u_gated.g_bank[0].g_row[0].u_sram.ce_in && u_gated.g_bank[0].g_row[0].u_sram.we_in) begin
          phase <= 2'd1;
          written_address <= u_gated.g_bank[0].g_row[0].u_sram.addr_in;
          written_data <= u_gated.g_bank[0].g_row[0].u_sram.wd_in;
        end
      end
      2'd1: begin
        if (!u_gated.g_bank[0].g_row[0].u_sram.ce_in && !test_mode)
          phase <= 2'd2;
      end
      2'd2: begin
        if (u_gated.g_bank[0].g_row[0].u_sram.ce_in && !u_gated.g_bank[0].g_row[0].u_sram.we_in
            && u_gated.g_bank[0].g_row[0].u_sram.addr_in == written_address)
          phase <= 2'd3;
      end
      default: begin
      end
    endcase
  end

  // reach every kind of edge in both designs
  always_comb begin
    if (clocked) begin
      cover (sample_enable && !sample_write && !sample_test && gate_passed);
      cover (sample_enable && sample_write && !sample_test && gate_passed);
      cover (!sample_enable && !sample_test && !gate_passed);
      cover (!sample_enable && sample_test && gate_passed);
    end
    cover (phase == 2'd3 && u_gated.read_bank == 1'b0 && bank_tracked[0]
           && gated_read_data[127:0] == written_data && ungated_read_data[127:0] == written_data);
  end

endmodule
