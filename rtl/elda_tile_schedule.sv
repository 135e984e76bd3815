// Tile test schedule tables

// The tables below are typed in from the output of model/schedule.py, which
// finds the schedules; 'python3 model/schedule.py --check-rtl
// rtl/elda_tile_schedule.sv' compares them with its own and runs them through
// its cycle model.
package elda_tile_schedule;

  import elda_pkg::*;

  // operand sources
  localparam int SOURCE_NEGATIVE_ZERO = 0;
  localparam int SOURCE_ONE = 1;
  localparam int SOURCE_MATRIX = 2;
  localparam int SOURCE_TRIANGLE_ID = 14;
  localparam int SOURCE_RAY = 15;
  localparam int SOURCE_FMA = 23;
  localparam int SOURCE_RCP = 26;
  localparam int SOURCE_HOLD = 27;
  localparam int MAX_HOLDS = 48;
  localparam int SOURCES = SOURCE_HOLD + MAX_HOLDS;

  // table fields
  localparam int FIELD_TIME = 0;
  localparam int FIELD_UNIT = 1;
  localparam int FIELD_A = 2;
  localparam int FIELD_B = 3;
  localparam int FIELD_C = 4;
  localparam int FIELD_NEGATE = 5;
  localparam int FIELD_HOLD_SOURCE = 0;
  localparam int FIELD_HOLD_TIME = 1;

  // compare stage reads
  localparam int READ_RANGE_T = 0;
  localparam int READ_RANGE_TMIN = 1;
  localparam int READ_RANGE_TMAX = 2;
  localparam int READ_COMPARE_T = 3;
  localparam int READ_COMPARE_U = 4;
  localparam int READ_COMPARE_V = 5;
  localparam int READ_COMPARE_S = 6;
  localparam int READ_COMPARE_TMAX = 7;
  localparam int READ_COMPARE_ID = 8;

  // An op row is {issue cycle, unit, a, b, c, negate}, with negate 1 for a
  // and 2 for b. The unit's operand register loads at the end of the issue
  // cycle, so the result is there FMA_LATENCY + 1 cycles after it. Ops follow
  // the definition of the test: ox0 to oz2, dx0 to dz2, t, u, v, s. The
  // tables are case statements rather than array parameters, because Icarus
  // reads no unpacked array parameter.
  function automatic int op_entry(int field, int issue, int unit, int a, int b, int c, int negate);
    case (field)
      FIELD_TIME: return issue;
      FIELD_UNIT: return unit;
      FIELD_A: return a;
      FIELD_B: return b;
      FIELD_C: return c;
      default: return negate;
    endcase
  endfunction

  // A hold row is {source, load cycle}. The register loads at the end of
  // that cycle and keeps the value for one test interval.
  function automatic int hold_entry(int field, int source, int load);
    case (field)
      FIELD_HOLD_SOURCE: return source;
      default: return load;
    endcase
  endfunction

  // FMA_UNITS = 1: interval 22, compare in cycle 44, 27 hold registers
  localparam int COMPARE_TIME_UNITS_1 = 44;
  localparam int RANGE_TIME_UNITS_1 = 30;
  localparam int RCP_TIME_UNITS_1 = 18;
  localparam int RCP_SOURCE_UNITS_1 = SOURCE_FMA + 0;
  localparam int HOLD_COUNT_UNITS_1 = 27;

  function automatic int ops_units_1(int op, int field);
    case (op)
       0: return op_entry(field,  4, 0, SOURCE_RAY + 0, SOURCE_HOLD + 0, SOURCE_HOLD + 3, 0);  // ox0
       1: return op_entry(field, 14, 0, SOURCE_RAY + 1, SOURCE_HOLD + 1, SOURCE_HOLD + 16, 0);  // ox1
       2: return op_entry(field, 20, 0, SOURCE_RAY + 2, SOURCE_HOLD + 2, SOURCE_FMA + 0, 0);  // ox2
       3: return op_entry(field,  9, 0, SOURCE_RAY + 0, SOURCE_HOLD + 4, SOURCE_HOLD + 7, 0);  // oy0
       4: return op_entry(field, 15, 0, SOURCE_RAY + 1, SOURCE_HOLD + 5, SOURCE_FMA + 0, 0);  // oy1
       5: return op_entry(field, 21, 0, SOURCE_RAY + 2, SOURCE_HOLD + 6, SOURCE_FMA + 0, 0);  // oy2
       6: return op_entry(field,  1, 0, SOURCE_RAY + 0, SOURCE_HOLD + 8, SOURCE_HOLD + 11, 0);  // oz0
       7: return op_entry(field,  7, 0, SOURCE_RAY + 1, SOURCE_HOLD + 9, SOURCE_FMA + 0, 0);  // oz1
       8: return op_entry(field, 18, 0, SOURCE_RAY + 2, SOURCE_HOLD + 10, SOURCE_HOLD + 19, 0);  // oz2
       9: return op_entry(field,  3, 0, SOURCE_RAY + 3, SOURCE_HOLD + 0, SOURCE_NEGATIVE_ZERO, 0);  // dx0
      10: return op_entry(field, 13, 0, SOURCE_RAY + 4, SOURCE_HOLD + 1, SOURCE_HOLD + 20, 0);  // dx1
      11: return op_entry(field, 19, 0, SOURCE_RAY + 5, SOURCE_HOLD + 2, SOURCE_FMA + 0, 0);  // dx2
      12: return op_entry(field,  5, 0, SOURCE_RAY + 3, SOURCE_HOLD + 4, SOURCE_NEGATIVE_ZERO, 0);  // dy0
      13: return op_entry(field, 11, 0, SOURCE_RAY + 4, SOURCE_HOLD + 5, SOURCE_FMA + 0, 0);  // dy1
      14: return op_entry(field, 17, 0, SOURCE_RAY + 5, SOURCE_HOLD + 6, SOURCE_FMA + 0, 0);  // dy2
      15: return op_entry(field,  0, 0, SOURCE_RAY + 3, SOURCE_MATRIX + 8, SOURCE_NEGATIVE_ZERO, 0);  // dz0
      16: return op_entry(field,  6, 0, SOURCE_RAY + 4, SOURCE_HOLD + 9, SOURCE_FMA + 0, 0);  // dz1
      17: return op_entry(field, 12, 0, SOURCE_RAY + 5, SOURCE_HOLD + 10, SOURCE_FMA + 0, 0);  // dz2
      18: return op_entry(field, 24, 0, SOURCE_FMA + 0, SOURCE_HOLD + 26, SOURCE_NEGATIVE_ZERO, 1);  // t
      19: return op_entry(field, 30, 0, SOURCE_FMA + 0, SOURCE_HOLD + 21, SOURCE_HOLD + 17, 0);  // u
      20: return op_entry(field, 32, 0, SOURCE_HOLD + 22, SOURCE_HOLD + 23, SOURCE_HOLD + 18, 0);  // v
      21: return op_entry(field, 38, 0, SOURCE_ONE, SOURCE_HOLD + 24, SOURCE_FMA + 0, 0);  // s
      default: return 0;
    endcase
  endfunction

  function automatic int holds_units_1(int hold, int field);
    case (hold)
       0: return hold_entry(field, SOURCE_MATRIX + 0, 0);  // m00
       1: return hold_entry(field, SOURCE_MATRIX + 1, 0);  // m01
       2: return hold_entry(field, SOURCE_MATRIX + 2, 0);  // m02
       3: return hold_entry(field, SOURCE_MATRIX + 3, 0);  // m03
       4: return hold_entry(field, SOURCE_MATRIX + 4, 0);  // m10
       5: return hold_entry(field, SOURCE_MATRIX + 5, 0);  // m11
       6: return hold_entry(field, SOURCE_MATRIX + 6, 0);  // m12
       7: return hold_entry(field, SOURCE_MATRIX + 7, 0);  // m13
       8: return hold_entry(field, SOURCE_MATRIX + 8, 0);  // m20
       9: return hold_entry(field, SOURCE_MATRIX + 9, 0);  // m21
      10: return hold_entry(field, SOURCE_MATRIX + 10, 0);  // m22
      11: return hold_entry(field, SOURCE_MATRIX + 11, 0);  // m23
      12: return hold_entry(field, SOURCE_TRIANGLE_ID, 0);  // triangle_id
      13: return hold_entry(field, SOURCE_HOLD + 12, 22);  // triangle_id
      14: return hold_entry(field, SOURCE_RAY + 6, 22);  // tmin
      15: return hold_entry(field, SOURCE_RAY + 7, 22);  // tmax
      16: return hold_entry(field, SOURCE_FMA + 0, 10);  // ox0
      17: return hold_entry(field, SOURCE_FMA + 0, 26);  // ox2
      18: return hold_entry(field, SOURCE_FMA + 0, 27);  // oy2
      19: return hold_entry(field, SOURCE_FMA + 0, 13);  // oz1
      20: return hold_entry(field, SOURCE_FMA + 0, 9);  // dx0
      21: return hold_entry(field, SOURCE_FMA + 0, 25);  // dx2
      22: return hold_entry(field, SOURCE_FMA + 0, 23);  // dy2
      23: return hold_entry(field, SOURCE_FMA + 0, 30);  // t
      24: return hold_entry(field, SOURCE_FMA + 0, 36);  // u
      25: return hold_entry(field, SOURCE_FMA + 0, 38);  // v
      26: return hold_entry(field, SOURCE_RCP, 22);  // rcp
      default: return hold_entry(field, SOURCE_NEGATIVE_ZERO, -1);
    endcase
  endfunction

  function automatic int compare_sources_units_1(int read);
    case (read)
      0: return SOURCE_FMA + 0;  // range_t
      1: return SOURCE_HOLD + 14;  // range_tmin
      2: return SOURCE_HOLD + 15;  // range_tmax
      3: return SOURCE_HOLD + 23;  // compare_t
      4: return SOURCE_HOLD + 24;  // compare_u
      5: return SOURCE_HOLD + 25;  // compare_v
      6: return SOURCE_FMA + 0;  // compare_s
      7: return SOURCE_HOLD + 15;  // compare_tmax
      8: return SOURCE_HOLD + 13;  // compare_id
      default: return SOURCE_NEGATIVE_ZERO;
    endcase
  endfunction

  // FMA_UNITS = 2: interval 11, compare in cycle 41, 36 hold registers
  localparam int COMPARE_TIME_UNITS_2 = 41;
  localparam int RANGE_TIME_UNITS_2 = 29;
  localparam int RCP_TIME_UNITS_2 = 18;
  localparam int RCP_SOURCE_UNITS_2 = SOURCE_FMA + 0;
  localparam int HOLD_COUNT_UNITS_2 = 36;

  function automatic int ops_units_2(int op, int field);
    case (op)
       0: return op_entry(field,  3, 1, SOURCE_HOLD + 0, SOURCE_RAY + 0, SOURCE_HOLD + 4, 0);  // ox0
       1: return op_entry(field,  9, 1, SOURCE_RAY + 1, SOURCE_HOLD + 1, SOURCE_FMA + 1, 0);  // ox1
       2: return op_entry(field, 20, 0, SOURCE_HOLD + 17, SOURCE_HOLD + 3, SOURCE_HOLD + 24, 0);  // ox2
       3: return op_entry(field,  4, 0, SOURCE_HOLD + 5, SOURCE_RAY + 0, SOURCE_HOLD + 9, 0);  // oy0
       4: return op_entry(field, 10, 0, SOURCE_HOLD + 6, SOURCE_RAY + 1, SOURCE_FMA + 0, 0);  // oy1
       5: return op_entry(field, 16, 0, SOURCE_HOLD + 17, SOURCE_HOLD + 8, SOURCE_FMA + 0, 0);  // oy2
       6: return op_entry(field,  0, 0, SOURCE_MATRIX + 8, SOURCE_RAY + 0, SOURCE_MATRIX + 11, 0);  // oz0
       7: return op_entry(field,  8, 0, SOURCE_HOLD + 10, SOURCE_RAY + 1, SOURCE_HOLD + 27, 0);  // oz1
       8: return op_entry(field, 17, 0, SOURCE_HOLD + 17, SOURCE_HOLD + 12, SOURCE_HOLD + 28, 0);  // oz2
       9: return op_entry(field,  2, 1, SOURCE_HOLD + 0, SOURCE_RAY + 3, SOURCE_NEGATIVE_ZERO, 0);  // dx0
      10: return op_entry(field,  8, 1, SOURCE_RAY + 4, SOURCE_HOLD + 1, SOURCE_FMA + 1, 0);  // dx1
      11: return op_entry(field, 14, 0, SOURCE_HOLD + 18, SOURCE_HOLD + 3, SOURCE_FMA + 1, 0);  // dx2
      12: return op_entry(field,  4, 1, SOURCE_HOLD + 5, SOURCE_RAY + 3, SOURCE_NEGATIVE_ZERO, 0);  // dy0
      13: return op_entry(field, 10, 1, SOURCE_RAY + 4, SOURCE_HOLD + 6, SOURCE_FMA + 1, 0);  // dy1
      14: return op_entry(field, 16, 1, SOURCE_HOLD + 8, SOURCE_HOLD + 18, SOURCE_FMA + 1, 0);  // dy2
      15: return op_entry(field,  0, 1, SOURCE_MATRIX + 8, SOURCE_RAY + 3, SOURCE_NEGATIVE_ZERO, 0);  // dz0
      16: return op_entry(field,  6, 1, SOURCE_RAY + 4, SOURCE_HOLD + 10, SOURCE_FMA + 1, 0);  // dz1
      17: return op_entry(field, 12, 0, SOURCE_HOLD + 18, SOURCE_HOLD + 12, SOURCE_FMA + 1, 0);  // dz2
      18: return op_entry(field, 23, 1, SOURCE_HOLD + 35, SOURCE_FMA + 0, SOURCE_NEGATIVE_ZERO, 2);  // t
      19: return op_entry(field, 29, 1, SOURCE_HOLD + 29, SOURCE_FMA + 1, SOURCE_HOLD + 25, 0);  // u
      20: return op_entry(field, 29, 0, SOURCE_HOLD + 30, SOURCE_FMA + 1, SOURCE_HOLD + 26, 0);  // v
      21: return op_entry(field, 35, 0, SOURCE_ONE, SOURCE_FMA + 1, SOURCE_FMA + 0, 0);  // s
      default: return 0;
    endcase
  endfunction

  function automatic int holds_units_2(int hold, int field);
    case (hold)
       0: return hold_entry(field, SOURCE_MATRIX + 0, 0);  // m00
       1: return hold_entry(field, SOURCE_MATRIX + 1, 0);  // m01
       2: return hold_entry(field, SOURCE_MATRIX + 2, 0);  // m02
       3: return hold_entry(field, SOURCE_HOLD + 2, 11);  // m02
       4: return hold_entry(field, SOURCE_MATRIX + 3, 0);  // m03
       5: return hold_entry(field, SOURCE_MATRIX + 4, 0);  // m10
       6: return hold_entry(field, SOURCE_MATRIX + 5, 0);  // m11
       7: return hold_entry(field, SOURCE_MATRIX + 6, 0);  // m12
       8: return hold_entry(field, SOURCE_HOLD + 7, 11);  // m12
       9: return hold_entry(field, SOURCE_MATRIX + 7, 0);  // m13
      10: return hold_entry(field, SOURCE_MATRIX + 9, 0);  // m21
      11: return hold_entry(field, SOURCE_MATRIX + 10, 0);  // m22
      12: return hold_entry(field, SOURCE_HOLD + 11, 11);  // m22
      13: return hold_entry(field, SOURCE_TRIANGLE_ID, 0);  // triangle_id
      14: return hold_entry(field, SOURCE_HOLD + 13, 11);  // triangle_id
      15: return hold_entry(field, SOURCE_HOLD + 14, 22);  // triangle_id
      16: return hold_entry(field, SOURCE_HOLD + 15, 33);  // triangle_id
      17: return hold_entry(field, SOURCE_RAY + 2, 11);  // oz
      18: return hold_entry(field, SOURCE_RAY + 5, 11);  // dz
      19: return hold_entry(field, SOURCE_RAY + 6, 11);  // tmin
      20: return hold_entry(field, SOURCE_HOLD + 19, 22);  // tmin
      21: return hold_entry(field, SOURCE_RAY + 7, 11);  // tmax
      22: return hold_entry(field, SOURCE_HOLD + 21, 22);  // tmax
      23: return hold_entry(field, SOURCE_HOLD + 22, 33);  // tmax
      24: return hold_entry(field, SOURCE_FMA + 1, 15);  // ox1
      25: return hold_entry(field, SOURCE_FMA + 0, 26);  // ox2
      26: return hold_entry(field, SOURCE_FMA + 0, 22);  // oy2
      27: return hold_entry(field, SOURCE_FMA + 0, 6);  // oz0
      28: return hold_entry(field, SOURCE_FMA + 0, 14);  // oz1
      29: return hold_entry(field, SOURCE_FMA + 0, 20);  // dx2
      30: return hold_entry(field, SOURCE_FMA + 1, 22);  // dy2
      31: return hold_entry(field, SOURCE_FMA + 1, 29);  // t
      32: return hold_entry(field, SOURCE_HOLD + 31, 40);  // t
      33: return hold_entry(field, SOURCE_FMA + 1, 35);  // u
      34: return hold_entry(field, SOURCE_FMA + 0, 35);  // v
      35: return hold_entry(field, SOURCE_RCP, 22);  // rcp
      default: return hold_entry(field, SOURCE_NEGATIVE_ZERO, -1);
    endcase
  endfunction

  function automatic int compare_sources_units_2(int read);
    case (read)
      0: return SOURCE_FMA + 1;  // range_t
      1: return SOURCE_HOLD + 20;  // range_tmin
      2: return SOURCE_HOLD + 22;  // range_tmax
      3: return SOURCE_HOLD + 32;  // compare_t
      4: return SOURCE_HOLD + 33;  // compare_u
      5: return SOURCE_HOLD + 34;  // compare_v
      6: return SOURCE_FMA + 0;  // compare_s
      7: return SOURCE_HOLD + 23;  // compare_tmax
      8: return SOURCE_HOLD + 16;  // compare_id
      default: return SOURCE_NEGATIVE_ZERO;
    endcase
  endfunction

  // FMA_UNITS = 3: interval 8, compare in cycle 40, 42 hold registers
  localparam int COMPARE_TIME_UNITS_3 = 40;
  localparam int RANGE_TIME_UNITS_3 = 28;
  localparam int RCP_TIME_UNITS_3 = 18;
  localparam int RCP_SOURCE_UNITS_3 = SOURCE_FMA + 1;
  localparam int HOLD_COUNT_UNITS_3 = 42;

  function automatic int ops_units_3(int op, int field);
    case (op)
       0: return op_entry(field,  3, 0, SOURCE_HOLD + 0, SOURCE_RAY + 0, SOURCE_HOLD + 5, 0);  // ox0
       1: return op_entry(field,  9, 1, SOURCE_HOLD + 2, SOURCE_HOLD + 20, SOURCE_FMA + 0, 0);  // ox1
       2: return op_entry(field, 15, 2, SOURCE_HOLD + 21, SOURCE_HOLD + 4, SOURCE_FMA + 1, 0);  // ox2
       3: return op_entry(field,  3, 1, SOURCE_RAY + 0, SOURCE_HOLD + 6, SOURCE_HOLD + 11, 0);  // oy0
       4: return op_entry(field,  9, 2, SOURCE_HOLD + 8, SOURCE_HOLD + 20, SOURCE_FMA + 1, 0);  // oy1
       5: return op_entry(field, 15, 0, SOURCE_HOLD + 21, SOURCE_HOLD + 10, SOURCE_FMA + 2, 0);  // oy2
       6: return op_entry(field,  0, 0, SOURCE_MATRIX + 8, SOURCE_RAY + 0, SOURCE_MATRIX + 11, 0);  // oz0
       7: return op_entry(field,  6, 1, SOURCE_RAY + 1, SOURCE_HOLD + 12, SOURCE_FMA + 0, 0);  // oz1
       8: return op_entry(field, 13, 0, SOURCE_HOLD + 21, SOURCE_HOLD + 14, SOURCE_HOLD + 33, 0);  // oz2
       9: return op_entry(field,  2, 2, SOURCE_RAY + 3, SOURCE_HOLD + 0, SOURCE_NEGATIVE_ZERO, 0);  // dx0
      10: return op_entry(field, 10, 0, SOURCE_HOLD + 2, SOURCE_HOLD + 22, SOURCE_HOLD + 35, 0);  // dx1
      11: return op_entry(field, 16, 1, SOURCE_HOLD + 23, SOURCE_HOLD + 4, SOURCE_FMA + 0, 0);  // dx2
      12: return op_entry(field,  3, 2, SOURCE_RAY + 3, SOURCE_HOLD + 6, SOURCE_NEGATIVE_ZERO, 0);  // dy0
      13: return op_entry(field,  9, 0, SOURCE_HOLD + 8, SOURCE_HOLD + 22, SOURCE_FMA + 2, 0);  // dy1
      14: return op_entry(field, 15, 1, SOURCE_HOLD + 23, SOURCE_HOLD + 10, SOURCE_FMA + 0, 0);  // dy2
      15: return op_entry(field,  0, 2, SOURCE_RAY + 3, SOURCE_MATRIX + 8, SOURCE_NEGATIVE_ZERO, 0);  // dz0
      16: return op_entry(field,  6, 0, SOURCE_RAY + 4, SOURCE_HOLD + 12, SOURCE_FMA + 2, 0);  // dz1
      17: return op_entry(field, 12, 1, SOURCE_HOLD + 23, SOURCE_HOLD + 14, SOURCE_FMA + 0, 0);  // dz2
      18: return op_entry(field, 22, 2, SOURCE_RCP, SOURCE_HOLD + 34, SOURCE_NEGATIVE_ZERO, 2);  // t
      19: return op_entry(field, 28, 2, SOURCE_HOLD + 36, SOURCE_FMA + 2, SOURCE_HOLD + 31, 0);  // u
      20: return op_entry(field, 28, 0, SOURCE_HOLD + 37, SOURCE_FMA + 2, SOURCE_HOLD + 32, 0);  // v
      21: return op_entry(field, 34, 1, SOURCE_FMA + 2, SOURCE_ONE, SOURCE_FMA + 0, 0);  // s
      default: return 0;
    endcase
  endfunction

  function automatic int holds_units_3(int hold, int field);
    case (hold)
       0: return hold_entry(field, SOURCE_MATRIX + 0, 0);  // m00
       1: return hold_entry(field, SOURCE_MATRIX + 1, 0);  // m01
       2: return hold_entry(field, SOURCE_HOLD + 1, 8);  // m01
       3: return hold_entry(field, SOURCE_MATRIX + 2, 0);  // m02
       4: return hold_entry(field, SOURCE_HOLD + 3, 8);  // m02
       5: return hold_entry(field, SOURCE_MATRIX + 3, 0);  // m03
       6: return hold_entry(field, SOURCE_MATRIX + 4, 0);  // m10
       7: return hold_entry(field, SOURCE_MATRIX + 5, 0);  // m11
       8: return hold_entry(field, SOURCE_HOLD + 7, 8);  // m11
       9: return hold_entry(field, SOURCE_MATRIX + 6, 0);  // m12
      10: return hold_entry(field, SOURCE_HOLD + 9, 8);  // m12
      11: return hold_entry(field, SOURCE_MATRIX + 7, 0);  // m13
      12: return hold_entry(field, SOURCE_MATRIX + 9, 0);  // m21
      13: return hold_entry(field, SOURCE_MATRIX + 10, 0);  // m22
      14: return hold_entry(field, SOURCE_HOLD + 13, 8);  // m22
      15: return hold_entry(field, SOURCE_TRIANGLE_ID, 0);  // triangle_id
      16: return hold_entry(field, SOURCE_HOLD + 15, 8);  // triangle_id
      17: return hold_entry(field, SOURCE_HOLD + 16, 16);  // triangle_id
      18: return hold_entry(field, SOURCE_HOLD + 17, 24);  // triangle_id
      19: return hold_entry(field, SOURCE_HOLD + 18, 32);  // triangle_id
      20: return hold_entry(field, SOURCE_RAY + 1, 8);  // oy
      21: return hold_entry(field, SOURCE_RAY + 2, 8);  // oz
      22: return hold_entry(field, SOURCE_RAY + 4, 8);  // dy
      23: return hold_entry(field, SOURCE_RAY + 5, 8);  // dz
      24: return hold_entry(field, SOURCE_RAY + 6, 8);  // tmin
      25: return hold_entry(field, SOURCE_HOLD + 24, 16);  // tmin
      26: return hold_entry(field, SOURCE_HOLD + 25, 24);  // tmin
      27: return hold_entry(field, SOURCE_RAY + 7, 8);  // tmax
      28: return hold_entry(field, SOURCE_HOLD + 27, 16);  // tmax
      29: return hold_entry(field, SOURCE_HOLD + 28, 24);  // tmax
      30: return hold_entry(field, SOURCE_HOLD + 29, 32);  // tmax
      31: return hold_entry(field, SOURCE_FMA + 2, 21);  // ox2
      32: return hold_entry(field, SOURCE_FMA + 0, 21);  // oy2
      33: return hold_entry(field, SOURCE_FMA + 1, 12);  // oz1
      34: return hold_entry(field, SOURCE_FMA + 0, 19);  // oz2
      35: return hold_entry(field, SOURCE_FMA + 2, 8);  // dx0
      36: return hold_entry(field, SOURCE_FMA + 1, 22);  // dx2
      37: return hold_entry(field, SOURCE_FMA + 1, 21);  // dy2
      38: return hold_entry(field, SOURCE_FMA + 2, 28);  // t
      39: return hold_entry(field, SOURCE_HOLD + 38, 36);  // t
      40: return hold_entry(field, SOURCE_FMA + 2, 34);  // u
      41: return hold_entry(field, SOURCE_FMA + 0, 34);  // v
      default: return hold_entry(field, SOURCE_NEGATIVE_ZERO, -1);
    endcase
  endfunction

  function automatic int compare_sources_units_3(int read);
    case (read)
      0: return SOURCE_FMA + 2;  // range_t
      1: return SOURCE_HOLD + 26;  // range_tmin
      2: return SOURCE_HOLD + 29;  // range_tmax
      3: return SOURCE_HOLD + 39;  // compare_t
      4: return SOURCE_HOLD + 40;  // compare_u
      5: return SOURCE_HOLD + 41;  // compare_v
      6: return SOURCE_FMA + 1;  // compare_s
      7: return SOURCE_HOLD + 30;  // compare_tmax
      8: return SOURCE_HOLD + 19;  // compare_id
      default: return SOURCE_NEGATIVE_ZERO;
    endcase
  endfunction

  // tables of the configured unit count
  localparam int COMPARE_TIME = FMA_UNITS == 1 ? COMPARE_TIME_UNITS_1
                              : FMA_UNITS == 2 ? COMPARE_TIME_UNITS_2 : COMPARE_TIME_UNITS_3;
  localparam int RANGE_TIME = FMA_UNITS == 1 ? RANGE_TIME_UNITS_1
                            : FMA_UNITS == 2 ? RANGE_TIME_UNITS_2 : RANGE_TIME_UNITS_3;
  localparam int RCP_TIME = FMA_UNITS == 1 ? RCP_TIME_UNITS_1
                          : FMA_UNITS == 2 ? RCP_TIME_UNITS_2 : RCP_TIME_UNITS_3;
  localparam int RCP_SOURCE = FMA_UNITS == 1 ? RCP_SOURCE_UNITS_1
                            : FMA_UNITS == 2 ? RCP_SOURCE_UNITS_2 : RCP_SOURCE_UNITS_3;
  localparam int HOLD_COUNT = FMA_UNITS == 1 ? HOLD_COUNT_UNITS_1
                            : FMA_UNITS == 2 ? HOLD_COUNT_UNITS_2 : HOLD_COUNT_UNITS_3;

  function automatic int op_field(int op, int field);
    case (FMA_UNITS)
      1: return ops_units_1(op, field);
      2: return ops_units_2(op, field);
      default: return ops_units_3(op, field);
    endcase
  endfunction

  function automatic int hold_field(int hold, int field);
    case (FMA_UNITS)
      1: return holds_units_1(hold, field);
      2: return holds_units_2(hold, field);
      default: return holds_units_3(hold, field);
    endcase
  endfunction

  function automatic int compare_source(int read);
    case (FMA_UNITS)
      1: return compare_sources_units_1(read);
      2: return compare_sources_units_2(read);
      default: return compare_sources_units_3(read);
    endcase
  endfunction

  // context stages: flags from the input register, the ray ID from the
  // current ray register, the range result from the range check
  localparam int FLAG_STAGES = (COMPARE_TIME + TEST_INTERVAL - 1) / TEST_INTERVAL;
  localparam int RAY_ID_STAGES = (COMPARE_TIME - 1) / TEST_INTERVAL;
  localparam int RANGE_STAGES = (COMPARE_TIME - RANGE_TIME + TEST_INTERVAL - 1) / TEST_INTERVAL;

endpackage
