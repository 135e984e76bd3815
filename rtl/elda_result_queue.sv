// Tile result queue

module elda_result_queue
  import elda_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   push,
  input  logic [RAY_ID_BITS-1:0] push_ray_id,
  input  logic                   push_found,
  input  logic [31:0]            push_triangle_id,
  input  logic [31:0]            push_t,
  input  logic [31:0]            push_u,
  input  logic [31:0]            push_v,
  output logic                   head_valid,
  input  logic                   pop,
  output logic [RAY_ID_BITS-1:0] head_ray_id,
  output logic                   head_found,
  output logic [31:0]            head_triangle_id,
  output logic [31:0]            head_t,
  output logic [31:0]            head_u,
  output logic [31:0]            head_v
);

  localparam int POINTER_BITS = $clog2(RESULT_DEPTH);
  localparam int ENTRY_BITS = RAY_ID_BITS + 1 + 4 * 32;
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(RESULT_DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic [ENTRY_BITS-1:0] entry [RESULT_DEPTH];
  logic [ENTRY_BITS-1:0] head;

  // entries, each behind its own write gate
  for (genvar index = 0; index < RESULT_DEPTH; index++) begin : slot
    logic entry_clk;

    elda_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push && write_pointer == POINTER_BITS'(index)) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    logic [ENTRY_BITS-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= {push_ray_id, push_found, push_triangle_id, push_t, push_u, push_v};
    end

    assign entry[index] = value;
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // head entry
  assign head_valid = count != 0;
  assign head = entry[read_pointer];
  assign {head_ray_id, head_found, head_triangle_id, head_t, head_u, head_v} = head;

endmodule
