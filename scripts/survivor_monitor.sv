// Port trace monitors for the survivor trace

`timescale 1ns / 1ps

// Every monitor writes to one file, named by +survivor_trace=PATH. A line
// is "CYCLE PORT VALUE" and appears at the first core clock edge and then
// whenever the port changes. CYCLE counts core clock edges from the start,
// also for the APB ports, which are sampled on pclk. Each port is sampled
// SAMPLE_DELAY after the edge, when the registers of the edge have settled,
// so that no sample races a register update. The reset inputs are traced
// as well, to tell a difference in or before the first reset from one after.
package survivor_trace;

  localparam realtime SAMPLE_DELAY = 0.1ns;

  int file = 0;

  function automatic int handle();
    string path;
    if (file == 0) begin
      if (!$value$plusargs("survivor_trace=%s", path)) begin
        $fatal(1, "survivor_trace: no +survivor_trace=PATH");
      end
      file = $fopen(path, "w");
      if (file == 0) begin
        $fatal(1, "survivor_trace: cannot open %s", path);
      end
      $fwrite(file, "trace 1\n");
    end
    return file;
  endfunction

endpackage

`define SURVIVOR_WATCH(PORT, SEEN) \
  if (!SEEN || PORT !== last_``PORT) begin \
    $fwrite(survivor_trace::handle(), "%0d %s.%s %h\n", cycle, scope, `"PORT`", PORT); \
    last_``PORT = PORT; \
  end

module survivor_rtu_monitor
  import elda_pkg::*;
(
  input logic                   clk,
  input logic                   pclk,
  input logic                   rst_n,
  input logic                   presetn,
  input logic                   ray_ready,
  input logic                   cmd_ready,
  input logic                   fill_ready,
  input logic                   hit_valid,
  input logic [RAY_ID_BITS-1:0] hit_ray_id,
  input logic                   hit_found,
  input logic [31:0]            hit_tri_id,
  input logic [31:0]            hit_t,
  input logic [31:0]            hit_u,
  input logic [31:0]            hit_v,
  input logic [31:0]            apb_prdata,
  input logic                   apb_pready,
  input logic                   apb_pslverr,
  input logic [SCAN_CHAINS-1:0] scan_out
);

  string scope = "rtu";
  longint cycle = 0;
  bit started = 0;
  bit apb_started = 0;
  logic                   last_rst_n;
  logic                   last_presetn;
  logic                   last_ray_ready;
  logic                   last_cmd_ready;
  logic                   last_fill_ready;
  logic                   last_hit_valid;
  logic [RAY_ID_BITS-1:0] last_hit_ray_id;
  logic                   last_hit_found;
  logic [31:0]            last_hit_tri_id;
  logic [31:0]            last_hit_t;
  logic [31:0]            last_hit_u;
  logic [31:0]            last_hit_v;
  logic [31:0]            last_apb_prdata;
  logic                   last_apb_pready;
  logic                   last_apb_pslverr;
  logic [SCAN_CHAINS-1:0] last_scan_out;

  // sample the core ports
  always @(posedge clk) begin
    #(survivor_trace::SAMPLE_DELAY);
    `SURVIVOR_WATCH(rst_n, started)
    `SURVIVOR_WATCH(ray_ready, started)
    `SURVIVOR_WATCH(cmd_ready, started)
    `SURVIVOR_WATCH(fill_ready, started)
    `SURVIVOR_WATCH(hit_valid, started)
    `SURVIVOR_WATCH(hit_ray_id, started)
    `SURVIVOR_WATCH(hit_found, started)
    `SURVIVOR_WATCH(hit_tri_id, started)
    `SURVIVOR_WATCH(hit_t, started)
    `SURVIVOR_WATCH(hit_u, started)
    `SURVIVOR_WATCH(hit_v, started)
    `SURVIVOR_WATCH(scan_out, started)
    started = 1;
    cycle++;
  end

  // sample the APB ports
  always @(posedge pclk) begin
    #(survivor_trace::SAMPLE_DELAY);
    `SURVIVOR_WATCH(presetn, apb_started)
    `SURVIVOR_WATCH(apb_prdata, apb_started)
    `SURVIVOR_WATCH(apb_pready, apb_started)
    `SURVIVOR_WATCH(apb_pslverr, apb_started)
    apb_started = 1;
  end

  // close the trace, also after a failed run
  final begin
    $fwrite(survivor_trace::handle(), "end %0d\n", cycle);
    $fclose(survivor_trace::handle());
  end

endmodule

module survivor_tile_monitor
  import elda_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic [3:0]                  tile_index,
  input logic [TILE_SCAN_CHAINS-1:0] scan_out,
  input logic                        result_in_ready,
  input logic                        result_out_valid,
  input logic [3:0]                  result_out_tile,
  input logic [RAY_ID_BITS-1:0]      result_out_ray_id,
  input logic                        result_out_found,
  input logic [31:0]                 result_out_tri_id,
  input logic [31:0]                 result_out_t,
  input logic [31:0]                 result_out_u,
  input logic [31:0]                 result_out_v
);

  string scope;
  longint cycle = 0;
  bit started = 0;
  logic                        last_rst_n;
  logic [TILE_SCAN_CHAINS-1:0] last_scan_out;
  logic                        last_result_in_ready;
  logic                        last_result_out_valid;
  logic [3:0]                  last_result_out_tile;
  logic [RAY_ID_BITS-1:0]      last_result_out_ray_id;
  logic                        last_result_out_found;
  logic [31:0]                 last_result_out_tri_id;
  logic [31:0]                 last_result_out_t;
  logic [31:0]                 last_result_out_u;
  logic [31:0]                 last_result_out_v;

  // sample the tile ports, named by row and column
  always @(posedge clk) begin
    #(survivor_trace::SAMPLE_DELAY);
    if (!started) begin
      scope = $sformatf("tile_%0d_%0d", tile_index / TILE_COLUMNS, tile_index % TILE_COLUMNS);
    end
    `SURVIVOR_WATCH(rst_n, started)
    `SURVIVOR_WATCH(scan_out, started)
    `SURVIVOR_WATCH(result_in_ready, started)
    `SURVIVOR_WATCH(result_out_valid, started)
    `SURVIVOR_WATCH(result_out_tile, started)
    `SURVIVOR_WATCH(result_out_ray_id, started)
    `SURVIVOR_WATCH(result_out_found, started)
    `SURVIVOR_WATCH(result_out_tri_id, started)
    `SURVIVOR_WATCH(result_out_t, started)
    `SURVIVOR_WATCH(result_out_u, started)
    `SURVIVOR_WATCH(result_out_v, started)
    started = 1;
    cycle++;
  end

endmodule

`undef SURVIVOR_WATCH

bind elda_rtu survivor_rtu_monitor survivor_monitor (
  .clk         (clk),
  .pclk        (pclk),
  .rst_n       (rst_n),
  .presetn     (presetn),
  .ray_ready   (ray_ready),
  .cmd_ready   (cmd_ready),
  .fill_ready  (fill_ready),
  .hit_valid   (hit_valid),
  .hit_ray_id  (hit_ray_id),
  .hit_found   (hit_found),
  .hit_tri_id  (hit_tri_id),
  .hit_t       (hit_t),
  .hit_u       (hit_u),
  .hit_v       (hit_v),
  .apb_prdata  (apb_prdata),
  .apb_pready  (apb_pready),
  .apb_pslverr (apb_pslverr),
  .scan_out    (scan_out)
);

bind elda_tile survivor_tile_monitor survivor_monitor (
  .clk               (clk),
  .rst_n             (rst_n),
  .tile_index        (tile_index),
  .scan_out          (scan_out),
  .result_in_ready   (result_in_ready),
  .result_out_valid  (result_out_valid),
  .result_out_tile   (result_out_tile),
  .result_out_ray_id (result_out_ray_id),
  .result_out_found  (result_out_found),
  .result_out_tri_id (result_out_tri_id),
  .result_out_t      (result_out_t),
  .result_out_u      (result_out_u),
  .result_out_v      (result_out_v)
);
