.. Written by scripts/pin_table.tcl from the layout of run top-26 (global routing database; the pins are fixed from the floorplan on); do not edit.

.. list-table:: Pins of elda_rtu (run top-26 (global routing database; the pins are fixed from the floorplan on)), sorted by edge and position
   :header-rows: 1
   :widths: 26 8 14 8 14 14 16

   * - Port
     - Dir
     - Edge, layer
     - Bits
     - Bit 0 / only (um)
     - Last bit (um)
     - Pitch (um)
   * - ``hit_valid``
     - output
     - east, M4
     - 1
     - y 1.980
     - -
     - -
   * - ``hit_ready``
     - input
     - east, M4
     - 1
     - y 2.652
     - -
     - -
   * - ``hit_ray_id[0:8]``
     - output
     - east, M4
     - 9
     - y 3.276
     - y 8.316
     - 0.624 or 0.672
   * - ``hit_found``
     - output
     - east, M4
     - 1
     - y 8.940
     - -
     - -
   * - ``hit_tri_id[0:31]``
     - output
     - east, M4
     - 32
     - y 9.564
     - y 29.052
     - 0.624 or 0.672
   * - ``hit_t[0:31]``
     - output
     - east, M4
     - 32
     - y 29.724
     - y 49.212
     - 0.624 or 0.672
   * - ``hit_u[0:31]``
     - output
     - east, M4
     - 32
     - y 49.836
     - y 69.372
     - 0.624 or 0.672
   * - ``hit_v[0:31]``
     - output
     - east, M4
     - 32
     - y 69.996
     - y 89.532
     - 0.624 or 0.672
   * - ``fill_valid``
     - input
     - north, M5
     - 1
     - x 182.076
     - -
     - -
   * - ``fill_ready``
     - output
     - north, M5
     - 1
     - x 182.364
     - -
     - -
   * - ``fill_addr[0:10]``
     - input
     - north, M5
     - 11
     - x 182.652
     - x 185.580
     - 0.288 or 0.336
   * - ``fill_data[0:127]``
     - input
     - north, M5
     - 128
     - x 185.868
     - x 222.684
     - 0.288 or 0.336
   * - ``scan_en``
     - input
     - south, M5
     - 1
     - x 1.980
     - -
     - -
   * - ``test_mode``
     - input
     - south, M5
     - 1
     - x 2.412
     - -
     - -
   * - ``scan_in[0:279]``
     - input
     - south, M5
     - 280
     - x 2.796
     - x 116.028
     - 0.384 or 0.432
   * - ``scan_out[0:279]``
     - output
     - south, M5
     - 280
     - x 288.828
     - x 372.396
     - 0.288 or 0.336
   * - ``pclk``
     - input
     - south, M5
     - 1
     - x 372.684
     - -
     - -
   * - ``presetn``
     - input
     - south, M5
     - 1
     - x 372.972
     - -
     - -
   * - ``apb_psel``
     - input
     - south, M5
     - 1
     - x 373.260
     - -
     - -
   * - ``apb_penable``
     - input
     - south, M5
     - 1
     - x 373.596
     - -
     - -
   * - ``apb_pwrite``
     - input
     - south, M5
     - 1
     - x 373.884
     - -
     - -
   * - ``apb_paddr[0:11]``
     - input
     - south, M5
     - 12
     - x 374.172
     - x 377.484
     - 0.288 or 0.336
   * - ``apb_pwdata[0:31]``
     - input
     - south, M5
     - 32
     - x 377.772
     - x 387.036
     - 0.288 or 0.336
   * - ``apb_prdata[0:31]``
     - output
     - south, M5
     - 32
     - x 387.372
     - x 396.636
     - 0.288 or 0.336
   * - ``apb_pready``
     - output
     - south, M5
     - 1
     - x 396.924
     - -
     - -
   * - ``apb_pslverr``
     - output
     - south, M5
     - 1
     - x 397.260
     - -
     - -
   * - ``clk``
     - input
     - west, M4
     - 1
     - y 0.588
     - -
     - -
   * - ``rst_n``
     - input
     - west, M4
     - 1
     - y 1.980
     - -
     - -
   * - ``cmd_valid``
     - input
     - west, M4
     - 1
     - y 2.316
     - -
     - -
   * - ``cmd_ready``
     - output
     - west, M4
     - 1
     - y 2.604
     - -
     - -
   * - ``cmd_data[0:21]``
     - input
     - west, M4
     - 22
     - y 2.892
     - y 9.228
     - 0.288 or 0.336
   * - ``ray_valid``
     - input
     - west, M4
     - 1
     - y 9.516
     - -
     - -
   * - ``ray_ready``
     - output
     - west, M4
     - 1
     - y 9.804
     - -
     - -
   * - ``ray_id[0:8]``
     - input
     - west, M4
     - 9
     - y 10.140
     - y 12.540
     - 0.288 or 0.336
   * - ``ray_data[0:255]``
     - input
     - west, M4
     - 256
     - y 12.828
     - y 89.532
     - 0.288 or 0.336
