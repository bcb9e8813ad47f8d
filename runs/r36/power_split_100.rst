.. Written by scripts/power_split.py from the instance table and activity of sign-off's power check of run r36 at 100 MHz

.. table:: Release 1.3 at 100 MHz by unit and kind: power in mW at sign-off's workload, 31.31 mW in all, 4.922e+07 SRAM reads a second

   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
   Unit                            Cells      Registers  clock tree  clock gates  register clock  register data  SRAM read  SRAM write  SRAM idle clock  SRAM pins  logic      leakage    Total    
   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
   clock tree                      2812       0          9.375       0.000        0.000           0.000          0.000      0.000       0.000            0.000      0.000      0.001      9.377    
   u_row_time_solver               9458       1011       0.000       0.005        3.279           0.682          0.000      0.000       0.000            0.000      1.052      0.002      5.020    
   u_line_buffer                   1085       288        0.000       0.014        0.916           0.133          2.310      0.002       0.273            0.734      0.045      0.005      4.432    
   u_column_mapper                 8787       848        0.000       0.000        2.969           0.219          0.000      0.000       0.000            0.000      0.281      0.002      3.471    
   u_bilinear_resampler            4241       605        0.000       0.000        2.083           0.645          0.000      0.000       0.000            0.000      0.643      0.001      3.371    
   top-level buffers and ports     10474      0          0.000       0.000        0.000           0.000          0.000      0.000       0.000            0.000      1.849      0.001      1.850    
   u_pose_file                     4865       1856       0.000       0.018        1.148           0.048          0.000      0.000       0.000            0.000      0.016      0.002      1.231    
   u_pixel_input                   734        168        0.000       0.000        0.593           0.142          0.000      0.000       0.000            0.000      0.036      0.000      0.771    
   u_frame_control                 1298       283        0.000       0.005        0.637           0.022          0.000      0.000       0.000            0.000      0.003      0.000      0.667    
   u_pixel_output                  431        102        0.000       0.000        0.348           0.087          0.000      0.000       0.000            0.000      0.051      0.000      0.485    
   u_gyro_integrator               4497       623        0.000       0.005        0.412           0.023          0.000      0.000       0.000            0.000      0.019      0.001      0.460    
   u_gyro_fifo                     291        287        0.000       0.003        0.077           0.003          0.000      0.000       0.000            0.000      0.000      0.000      0.083    
   u_config_decoder                1419       606        0.000       0.006        0.030           0.028          0.000      0.000       0.000            0.000      0.000      0.001      0.065    
   spares                          773        86         0.000       0.017        0.000           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.018    
   u_core_reset                    2          2          0.000       0.000        0.008           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.009    
   u_gyro_reset                    2          2          0.000       0.000        0.004           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.004    
   physical cells                  201100     0          0.000       0.000        0.000           0.000          0.000      0.000       0.000            0.000      -0.000     0.000      0.000    
   total                           252269     6767       9.375       0.074        12.504          2.030          2.310      0.002       0.273            0.734      3.996      0.016      31.314   
   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
