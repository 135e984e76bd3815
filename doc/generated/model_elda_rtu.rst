.. Written by scripts/model_table.py from the Liberty views of run top-28; do not edit.

.. list-table:: Port timing in the Liberty models of run top-28 (largest requirement, clock to output at 4 fF, from the clock pin)
   :header-rows: 1
   :widths: 28 8 32 32

   * - Port
     - Bits
     - SS model
     - FF model
   * - ``apb_paddr``
     - 12
     - setup 484.0, hold -5.6 ps
     - setup 240.6, hold 7.4 ps
   * - ``apb_penable``
     - 1
     - setup 284.4, hold -19.9 ps
     - setup 138.3, hold 2.1 ps
   * - ``apb_prdata``
     - 32
     - clock to output 182.5 to 202.2 ps
     - clock to output 102.0 to 111.2 ps
   * - ``apb_pready``
     - 1
     - clock to output 213.7 ps
     - clock to output 117.3 ps
   * - ``apb_psel``
     - 1
     - setup 267.5, hold -22.8 ps
     - setup 131.4, hold 2.8 ps
   * - ``apb_pslverr``
     - 1
     - clock to output 212.8 ps
     - clock to output 116.1 ps
   * - ``apb_pwdata``
     - 32
     - setup 106.6, hold 1.0 ps
     - setup 47.0, hold 8.9 ps
   * - ``apb_pwrite``
     - 1
     - setup 215.3, hold -1.5 ps
     - setup 105.1, hold 9.2 ps
   * - ``clk``
     - 1
     - clock tree path 409.4 to 583.7 ps
     - clock tree path 266.1 to 397.6 ps
   * - ``cmd_data``
     - 22
     - setup -294.1, hold 349.7 ps
     - setup -214.8, hold 246.5 ps
   * - ``cmd_ready``
     - 1
     - clock to output 684.7 ps
     - clock to output 425.2 ps
   * - ``cmd_valid``
     - 1
     - setup -295.1, hold 358.1 ps
     - setup -206.9, hold 240.0 ps
   * - ``fill_addr``
     - 11
     - setup -240.7, hold 330.0 ps
     - setup -192.5, hold 238.0 ps
   * - ``fill_data``
     - 128
     - setup -233.1, hold 365.1 ps
     - setup -175.0, hold 247.4 ps
   * - ``fill_ready``
     - 1
     - clock to output 788.3 ps
     - clock to output 496.6 ps
   * - ``fill_valid``
     - 1
     - setup -236.4, hold 309.8 ps
     - setup -139.6, hold 215.7 ps
   * - ``hit_found``
     - 1
     - clock to output 672.3 ps
     - clock to output 403.7 ps
   * - ``hit_ray_id``
     - 9
     - clock to output 615.5 to 703.2 ps
     - clock to output 377.6 to 427.4 ps
   * - ``hit_ready``
     - 1
     - setup -156.1, hold 347.7 ps
     - setup -108.1, hold 248.4 ps
   * - ``hit_t``
     - 32
     - clock to output 607.7 to 690.4 ps
     - clock to output 374.2 to 413.9 ps
   * - ``hit_tri_id``
     - 32
     - clock to output 617.4 to 741.4 ps
     - clock to output 383.2 to 439.6 ps
   * - ``hit_u``
     - 32
     - clock to output 595.7 to 718.2 ps
     - clock to output 366.4 to 426.9 ps
   * - ``hit_v``
     - 32
     - clock to output 592.1 to 679.3 ps
     - clock to output 364.3 to 406.7 ps
   * - ``hit_valid``
     - 1
     - clock to output 658.6 ps
     - clock to output 405.2 ps
   * - ``pclk``
     - 1
     - clock tree path 67.4 to 85.1 ps
     - clock tree path 42.8 to 52.1 ps
   * - ``presetn``
     - 1
     - setup -26.2 ps
     - setup -20.2 ps
   * - ``ray_data``
     - 256
     - setup -241.5, hold 386.8 ps
     - setup -165.1, hold 249.6 ps
   * - ``ray_id``
     - 9
     - setup -269.6, hold 388.6 ps
     - setup -173.8, hold 247.3 ps
   * - ``ray_ready``
     - 1
     - clock to output 777.5 ps
     - clock to output 463.0 ps
   * - ``ray_valid``
     - 1
     - setup -305.4, hold 355.3 ps
     - setup -206.3, hold 232.8 ps
   * - ``rst_n``
     - 1
     - setup -418.0 ps
     - setup -270.7 ps
   * - ``scan_en``
     - 1
     - setup 3974.2, hold 445.8 ps
     - setup 2343.6, hold 288.2 ps
   * - ``scan_in``
     - 280
     - hold 364.8 ps
     - hold 244.5 ps
   * - ``scan_out``
     - 280
     - clock to output 196.4 to 1259.0 ps
     - clock to output 110.3 to 899.1 ps
   * - ``test_mode``
     - 1
     - setup 901.4, hold 389.8 ps
     - setup 647.3, hold 256.9 ps
