.. Written by scripts/model_table.py from the Liberty views of run top-26d; do not edit.

.. list-table:: Port timing in the Liberty models of run top-26d (largest requirement, clock to output at 4 fF, from the clock pin)
   :header-rows: 1
   :widths: 28 8 32 32

   * - Port
     - Bits
     - SS model
     - FF model
   * - ``apb_paddr``
     - 12
     - setup 485.7, hold -5.1 ps
     - setup 241.2, hold 7.7 ps
   * - ``apb_penable``
     - 1
     - setup 284.2, hold -19.4 ps
     - setup 137.4, hold 2.7 ps
   * - ``apb_prdata``
     - 32
     - clock to output 182.6 to 202.3 ps
     - clock to output 102.1 to 111.3 ps
   * - ``apb_pready``
     - 1
     - clock to output 213.8 ps
     - clock to output 117.6 ps
   * - ``apb_psel``
     - 1
     - setup 266.1, hold -21.6 ps
     - setup 130.1, hold 3.8 ps
   * - ``apb_pslverr``
     - 1
     - clock to output 213.5 ps
     - clock to output 116.8 ps
   * - ``apb_pwdata``
     - 32
     - setup 106.9, hold 1.6 ps
     - setup 47.3, hold 9.5 ps
   * - ``apb_pwrite``
     - 1
     - setup 214.3, hold -1.2 ps
     - setup 103.9, hold 9.5 ps
   * - ``clk``
     - 1
     - clock tree path 359.1 to 547.7 ps
     - clock tree path 249.4 to 258.9 ps
   * - ``cmd_data``
     - 22
     - setup -236.7, hold 312.9 ps
     - setup -189.3, hold 228.5 ps
   * - ``cmd_ready``
     - 1
     - clock to output 652.0 ps
     - clock to output 410.6 ps
   * - ``cmd_valid``
     - 1
     - setup -257.9, hold 323.7 ps
     - setup -188.6, hold 223.3 ps
   * - ``fill_addr``
     - 11
     - setup -191.0, hold 310.2 ps
     - setup -174.3, hold 228.7 ps
   * - ``fill_data``
     - 128
     - setup -194.6, hold 327.7 ps
     - setup -155.5, hold 232.9 ps
   * - ``fill_ready``
     - 1
     - clock to output 761.7 ps
     - clock to output 502.0 ps
   * - ``fill_valid``
     - 1
     - setup -175.2, hold 320.6 ps
     - setup -87.2, hold 226.6 ps
   * - ``hit_found``
     - 1
     - clock to output 611.5 ps
     - clock to output 376.9 ps
   * - ``hit_ray_id``
     - 9
     - clock to output 589.1 to 682.1 ps
     - clock to output 364.4 to 415.1 ps
   * - ``hit_ready``
     - 1
     - setup -117.5, hold 318.6 ps
     - setup -97.1, hold 234.5 ps
   * - ``hit_t``
     - 32
     - clock to output 582.5 to 694.1 ps
     - clock to output 363.0 to 417.5 ps
   * - ``hit_tri_id``
     - 32
     - clock to output 590.4 to 713.6 ps
     - clock to output 368.3 to 424.7 ps
   * - ``hit_u``
     - 32
     - clock to output 570.5 to 700.7 ps
     - clock to output 355.2 to 416.7 ps
   * - ``hit_v``
     - 32
     - clock to output 567.1 to 666.2 ps
     - clock to output 353.2 to 401.9 ps
   * - ``hit_valid``
     - 1
     - clock to output 635.3 ps
     - clock to output 393.9 ps
   * - ``pclk``
     - 1
     - clock tree path 67.4 to 85.0 ps
     - clock tree path 42.8 to 52.1 ps
   * - ``presetn``
     - 1
     - setup -26.6 ps
     - setup -20.7 ps
   * - ``ray_data``
     - 256
     - setup -201.6, hold 355.1 ps
     - setup -147.8, hold 235.8 ps
   * - ``ray_id``
     - 9
     - setup -248.6, hold 352.1 ps
     - setup -172.1, hold 237.7 ps
   * - ``ray_ready``
     - 1
     - clock to output 709.3 ps
     - clock to output 435.9 ps
   * - ``ray_valid``
     - 1
     - setup -241.0, hold 288.8 ps
     - setup -165.3, hold 191.2 ps
   * - ``rst_n``
     - 1
     - setup -384.6 ps
     - setup -254.5 ps
   * - ``scan_en``
     - 1
     - setup 3960.9, hold 411.9 ps
     - setup 2343.8, hold 271.9 ps
   * - ``scan_in``
     - 280
     - hold 338.3 ps
     - hold 228.1 ps
   * - ``scan_out``
     - 280
     - clock to output 196.6 to 1286.7 ps
     - clock to output 110.5 to 945.8 ps
   * - ``test_mode``
     - 1
     - setup 981.0, hold 354.1 ps
     - setup 680.4, hold 239.0 ps
