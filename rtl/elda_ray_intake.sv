// Ray intake

module elda_ray_intake
  import elda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // ray port
  input  logic                   ray_valid,
  output logic                   ray_ready,
  input  logic [RAY_ID_BITS-1:0] ray_id,
  input  logic [RAY_BITS-1:0]    ray_data,

  // command queue side
  input  logic                   ray_command_valid,
  input  logic                   ray_command_more,
  input  logic [3:0]             ray_command_count,
  output logic                   ray_advance,

  // dispatcher side
  input  logic                   issue_slot,
  input  logic                   launch_slot,
  input  logic                   leaf_start,
  input  logic [TILES-1:0]       release_tiles,
  output logic                   head_loaded,

  // broadcast side
  output logic                   launch_valid,
  output logic [3:0]             launch_tile,
  output logic [RAY_ID_BITS-1:0] launch_id,
  output logic [RAY_BITS-1:0]    launch_ray,

  // status
  output logic                   holding
);

  logic                   valid_seen;
  logic                   ready_seen;
  logic                   taken;
  logic                   kept;
  logic                   held_clk;
  logic [3:0]             ray_index;
  logic [3:0]             index_now;
  logic                   command_last;
  logic                   held_valid;
  logic                   held_last;
  logic [3:0]             held_tile;
  logic [RAY_ID_BITS-1:0] held_id;
  logic [RAY_BITS-1:0]    held_ray;
  logic                   launch;
  logic                   held_after;
  logic [TILES-1:0]       occupied;
  logic [TILES-1:0]       occupied_now;
  logic [TILES-1:0]       occupied_released;
  logic [3:0]             loaded;
  logic                   loaded_increment;
  logic                   ready_same_command;
  logic                   ready_next_command;
  logic                   ready_taken;
  logic                   ready_not_taken;
  logic                   ready_next;

  // Capture the valid pin with no logic in front. A ray was taken at the
  // last edge when the registered valid meets the registered ready.
  always_ff @(posedge clk) begin
    valid_seen <= ray_valid;
    ready_seen <= ray_ready;
  end

  assign taken = valid_seen & ready_seen;

  // Apply the ray taken at the last edge to the tile index and the command.
  assign index_now = !taken ? ray_index
                   : held_last ? '0
                   : held_tile + 1'b1;
  assign command_last = index_now == ray_command_count;
  assign ray_advance = taken & held_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ray_index <= '0;
    else
      ray_index <= index_now;
  end

  // The pin register loads in every cycle with ray_ready high. ray_ready is
  // set only when the register will be empty or launching by the end of
  // that cycle, so a load without a transfer overwrites nothing in use.
  elda_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (ray_ready),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_last <= command_last;
    held_tile <= index_now;
    held_id <= ray_id;
    held_ray <= ray_data;
  end

  // Launch in any cycle that carries no triangle launch
  assign held_valid = taken | kept;
  assign launch = held_valid & !launch_slot;
  assign held_after = held_valid & !launch;

  always_ff @(posedge clk) begin
    if (!rst_n)
      kept <= 1'b0;
    else
      kept <= held_after;
  end

  assign launch_valid = launch;
  assign launch_tile = held_tile;
  assign launch_id = held_id;
  assign launch_ray = held_ray;
  assign holding = held_valid;

  // Track next-ray registers from acceptance until the owning leaf starts.
  // The release comes at the start decision, one cycle before the first
  // triangle read, so a new ray reaches the launch register only after the
  // first triangle has left it.
  assign occupied_now = taken ? occupied | (TILES'(1) << held_tile) : occupied;
  assign occupied_released = occupied_now & ~release_tiles;

  always_ff @(posedge clk) begin
    if (!rst_n)
      occupied <= '0;
    else
      occupied <= occupied_released;
  end

  // Count commands whose rays have all been launched
  assign loaded_increment = launch & held_last;
  assign head_loaded = loaded != '0 || loaded_increment;

  always_ff @(posedge clk) begin
    if (!rst_n)
      loaded <= '0;
    else
      loaded <= loaded + 4'(loaded_increment) - 4'(leaf_start);
  end

  // Ready for the next cycle. The pin register can take a ray at the end of
  // the next cycle unless it still holds one that misses its launch there,
  // which happens only after an issue slot. Whether a ray is taken in this
  // cycle is not known yet, so with ray_ready high both outcomes must allow
  // the next ray.
  assign ready_same_command = !issue_slot
                            & !occupied_released[index_now + 1'b1];
  assign ready_next_command = !issue_slot
                            & ray_command_more
                            & !occupied_released[0]
                            & (index_now != '0);
  assign ready_taken = command_last ? ready_next_command : ready_same_command;
  assign ready_not_taken = ray_command_valid
                         & (!held_after | !issue_slot)
                         & !occupied_released[index_now];
  assign ready_next = ready_not_taken & (!ray_ready | ready_taken);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ray_ready <= 1'b0;
    else
      ray_ready <= ready_next;
  end

endmodule
