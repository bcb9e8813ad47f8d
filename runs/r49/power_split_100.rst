.. Written by scripts/power_split.py from the instance table and activity of sign-off's power check

.. table:: Release 1.4.1 at 100 MHz by unit and kind (run r49): power in mW at sign-off's workload, 28.96 mW in all, 4.922e+07 SRAM reads a second

   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
   Unit                            Cells      Registers  clock tree  clock gates  register clock  register data  SRAM read  SRAM write  SRAM idle clock  SRAM pins  logic      leakage    Total    
   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
   clock tree                      1281       0          7.947       0.000        0.000           0.000          0.000      0.000       0.000            0.000      0.000      0.001      7.948    
   u_row_time_solver               9468       1011       0.000       0.004        3.279           0.654          0.000      0.000       0.000            0.000      1.111      0.002      5.050    
   u_line_buffer                   1378       288        0.000       0.014        0.916           0.119          2.310      0.002       0.273            0.734      0.051      0.005      4.424    
   u_column_mapper                 8783       848        0.000       0.000        2.969           0.211          0.000      0.000       0.000            0.000      0.281      0.002      3.463    
   u_bilinear_resampler            4258       605        0.000       0.000        2.083           0.636          0.000      0.000       0.000            0.000      0.636      0.001      3.355    
   top-level buffers and ports     9410       0          0.000       0.000        0.000           0.000          0.000      0.000       0.000            0.000      1.241      0.001      1.242    
   u_pose_file                     3744       1216       0.000       0.018        0.879           0.041          0.000      0.000       0.000            0.000      0.021      0.001      0.959    
   u_pixel_input                   738        168        0.000       0.000        0.593           0.133          0.000      0.000       0.000            0.000      0.020      0.000      0.746    
   u_frame_control                 1277       283        0.000       0.005        0.637           0.017          0.000      0.000       0.000            0.000      0.002      0.000      0.662    
   u_pixel_output                  422        102        0.000       0.000        0.348           0.094          0.000      0.000       0.000            0.000      0.047      0.000      0.489    
   u_gyro_integrator               4526       623        0.000       0.005        0.412           0.018          0.000      0.000       0.000            0.000      0.020      0.001      0.455    
   u_gyro_fifo                     291        287        0.000       0.003        0.077           0.003          0.000      0.000       0.000            0.000      0.000      0.000      0.083    
   u_config_decoder                1410       606        0.000       0.006        0.030           0.019          0.000      0.000       0.000            0.000      0.001      0.001      0.056    
   spares                          745        83         0.000       0.017        0.000           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.017    
   u_core_reset                    2          2          0.000       0.000        0.008           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.009    
   u_gyro_reset                    2          2          0.000       0.000        0.004           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.004    
   physical cells                  186963     0          0.000       0.000        0.000           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.000    
   total                           234698     6124       7.947       0.073        12.235          1.945          2.310      0.002       0.273            0.734      3.430      0.015      28.963   
   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
