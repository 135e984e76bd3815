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

  logic                   accept;
  logic                   held_clk;
  logic [3:0]             ray_index;
  logic                   command_last;
  logic                   held_valid;
  logic                   held_last;
  logic [3:0]             held_tile;
  logic [RAY_ID_BITS-1:0] held_id;
  logic [RAY_BITS-1:0]    held_ray;
  logic                   launch;
  logic                   held_after;
  logic [TILES-1:0]       occupied;
  logic [TILES-1:0]       occupied_released;
  logic [3:0]             loaded;
  logic                   loaded_increment;
  logic                   ready_same_command;
  logic                   ready_next_command;
  logic                   ready_no_accept;
  logic                   ready_next;

  // accept into the pin register
  assign accept = ray_valid & ray_ready;
  assign command_last = ray_index == ray_command_count;
  assign ray_advance = accept & command_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ray_index <= '0;
    else if (ray_advance)
      ray_index <= '0;
    else if (accept)
      ray_index <= ray_index + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= accept | held_after;
  end

  elda_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_last <= command_last;
    held_tile <= ray_index;
    held_id <= ray_id;
    held_ray <= ray_data;
  end

  // Launch in any cycle that carries no triangle launch
  assign launch = held_valid & !launch_slot;
  assign held_after = held_valid & !launch;

  assign launch_valid = launch;
  assign launch_tile = held_tile;
  assign launch_id = held_id;
  assign launch_ray = held_ray;
  assign holding = held_valid;

  // Track next-ray registers from acceptance until the owning leaf starts.
  // The release comes at the start decision, one cycle before the first
  // triangle read, so a new ray reaches the launch register only after the
  // first triangle has left it.
  assign occupied_released = occupied & ~release_tiles;

  always_ff @(posedge clk) begin
    if (!rst_n)
      occupied <= '0;
    else if (accept)
      occupied <= occupied_released | (TILES'(1) << ray_index);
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
  // which happens only after an issue slot.
  assign ready_same_command = !issue_slot
                            & !occupied_released[ray_index + 1'b1];
  assign ready_next_command = !issue_slot
                            & ray_command_more
                            & !occupied_released[0]
                            & (ray_index != '0);
  assign ready_no_accept = ray_command_valid
                         & (!held_after | !issue_slot)
                         & !occupied_released[ray_index];

  always_comb begin
    if (accept && command_last)
      ready_next = ready_next_command;
    else if (accept)
      ready_next = ready_same_command;
    else
      ready_next = ready_no_accept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ray_ready <= 1'b0;
    else
      ray_ready <= ready_next;
  end

endmodule
