// APB registers and event counters

module elda_apb_regs
  import elda_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic [4:0]  count_tests,
  input  logic        count_hit,
  input  logic        count_leaf,
  input  logic        idle,
  input  logic [3:0]  cmd_level,
  input  logic [2:0]  hit_level,
  input  logic [2:0]  fill_level,
  output logic        enable,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  localparam logic [31:0] IDENTITY = 32'h454C_4441;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_SNAPSHOT = 10'h003;
  localparam logic [9:0] WORD_TESTS_LO = 10'h004;
  localparam logic [9:0] WORD_TESTS_HI = 10'h005;
  localparam logic [9:0] WORD_HITS_LO = 10'h006;
  localparam logic [9:0] WORD_HITS_HI = 10'h007;
  localparam logic [9:0] WORD_LEAVES_LO = 10'h008;
  localparam logic [9:0] WORD_LEAVES_HI = 10'h009;
  localparam logic [9:0] WORD_LEVELS = 10'h00A;

  logic [4:0]  tests_delta;
  logic        hit_delta;
  logic        leaf_delta;
  logic [9:0]  levels_now;
  logic        idle_now;
  logic        core_in_reset;

  // register the inputs
  always_ff @(posedge clk) begin
    tests_delta <= count_tests;
    hit_delta <= count_hit;
    leaf_delta <= count_leaf;
    levels_now <= {fill_level, hit_level, cmd_level};
    idle_now <= idle;
    core_in_reset <= !core_reset_n;
  end

  // Each counter adds into its low half and passes the carry to the high
  // half one cycle later, to keep a 64-bit carry chain out of one cycle.
  logic [31:0] tests_low;
  logic [31:0] tests_high;
  logic        tests_carry;
  logic [31:0] hits_low;
  logic [31:0] hits_high;
  logic        hits_carry;
  logic [31:0] leaves_low;
  logic [31:0] leaves_high;
  logic        leaves_carry;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tests_carry <= 1'b0;
      tests_low <= '0;
      tests_high <= '0;
      hits_carry <= 1'b0;
      hits_low <= '0;
      hits_high <= '0;
      leaves_carry <= 1'b0;
      leaves_low <= '0;
      leaves_high <= '0;
    end else begin
      {tests_carry, tests_low} <= {1'b0, tests_low} + {28'd0, tests_delta};
      tests_high <= tests_high + {31'd0, tests_carry};
      {hits_carry, hits_low} <= {1'b0, hits_low} + {32'd0, hit_delta};
      hits_high <= hits_high + {31'd0, hits_carry};
      {leaves_carry, leaves_low} <= {1'b0, leaves_low} + {32'd0, leaf_delta};
      leaves_high <= leaves_high + {31'd0, leaves_carry};
    end
  end

  // Hold a snapshot back for the cycle in which a carry is still on its way
  // to a high half, so that every copy is a whole 64-bit value.
  logic capture_ready;
  logic capture;

  assign capture_ready = !(tests_carry || hits_carry || leaves_carry);

  // copy counters and levels
  logic [63:0] tests_held;
  logic [63:0] hits_held;
  logic [63:0] leaves_held;
  logic [9:0]  levels_held;

  always_ff @(posedge clk) begin
    if (capture) begin
      tests_held <= {tests_high, tests_low};
      hits_held <= {hits_high, hits_low};
      leaves_held <= {leaves_high, leaves_low};
      levels_held <= levels_now;
    end
  end

  // synchronize the APB reset
  logic apb_reset_n;

  elda_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .raw_reset_n (presetn),
    .reset_n     (apb_reset_n)
  );

  // bring status into the pclk domain
  logic idle_synced;
  logic core_reset_synced;

  elda_sync #(.WIDTH(1)) u_idle_sync (
    .clk (pclk),
    .d   (idle_now),
    .q   (idle_synced)
  );

  elda_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (pclk),
    .d   (core_in_reset),
    .q   (core_reset_synced)
  );

  // decode the access
  logic [9:0] word;
  logic       access_end;
  logic       write_end;
  logic       mapped;

  assign word = apb_paddr[11:2];
  assign access_end = apb_psel && apb_penable && apb_pready;
  assign write_end = access_end && apb_pwrite;
  assign mapped = word <= WORD_LEVELS;

  // control register
  logic control_enable;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      control_enable <= 1'b1;
    end else if (write_end && word == WORD_CTRL) begin
      control_enable <= apb_pwdata[0];
    end
  end

  elda_sync #(.WIDTH(1)) u_enable_sync (
    .clk (clk),
    .d   (control_enable),
    .q   (enable)
  );

  // snapshot handshake
  logic snapshot_start;
  logic snapshot_busy;
  logic snapshot_done;

  assign snapshot_start = write_end && word == WORD_SNAPSHOT && apb_pwdata[0];

  elda_handshake u_snapshot_handshake (
    .request_clk     (pclk),
    .request_reset_n (apb_reset_n),
    .start           (snapshot_start),
    .busy            (snapshot_busy),
    .done            (snapshot_done),
    .capture_clk     (clk),
    .capture_reset_n (core_reset_n),
    .capture_ready   (capture_ready),
    .capture         (capture)
  );

  // load the snapshot registers
  logic [63:0] tests_snapshot;
  logic [63:0] hits_snapshot;
  logic [63:0] leaves_snapshot;
  logic [9:0]  levels_snapshot;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      tests_snapshot <= '0;
      hits_snapshot <= '0;
      leaves_snapshot <= '0;
      levels_snapshot <= '0;
    end else if (snapshot_done) begin
      tests_snapshot <= tests_held;
      hits_snapshot <= hits_held;
      leaves_snapshot <= leaves_held;
      levels_snapshot <= levels_held;
    end
  end

  // select the read word
  logic [31:0] read_value;

  always_comb begin
    case (word)
      WORD_ID: read_value = IDENTITY;
      WORD_CTRL: read_value = {31'd0, control_enable};
      WORD_STATUS: read_value = {29'd0, core_reset_synced, snapshot_busy, idle_synced};
      WORD_TESTS_LO: read_value = tests_snapshot[31:0];
      WORD_TESTS_HI: read_value = tests_snapshot[63:32];
      WORD_HITS_LO: read_value = hits_snapshot[31:0];
      WORD_HITS_HI: read_value = hits_snapshot[63:32];
      WORD_LEAVES_LO: read_value = leaves_snapshot[31:0];
      WORD_LEAVES_HI: read_value = leaves_snapshot[63:32];
      WORD_LEVELS: read_value = {13'd0, levels_snapshot[9:7], 5'd0, levels_snapshot[6:4], 4'd0, levels_snapshot[3:0]};
      default: read_value = '0;
    endcase
  end

  // Register the response from the setup phase, and again in every cycle
  // that the access phase waits, so that it is current when pready rises.
  logic respond;

  assign respond = apb_psel && !access_end;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      apb_prdata <= (respond && !apb_pwrite) ? read_value : '0;
      apb_pslverr <= respond && !mapped;
    end
  end

endmodule
