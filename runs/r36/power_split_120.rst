.. Written by scripts/power_split.py from the instance table and activity of sign-off's power check of run r36 at 120 MHz

.. table:: Release 1.3 at 120 MHz by unit and kind: power in mW at sign-off's workload, 37.55 mW in all, 5.906e+07 SRAM reads a second

   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
   Unit                            Cells      Registers  clock tree  clock gates  register clock  register data  SRAM read  SRAM write  SRAM idle clock  SRAM pins  logic      leakage    Total    
   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
   clock tree                      2812       0          11.237      0.000        0.000           0.000          0.000      0.000       0.000            0.000      0.000      0.001      11.238   
   u_row_time_solver               9458       1011       0.000       0.006        3.935           0.818          0.000      0.000       0.000            0.000      1.262      0.002      6.023    
   u_line_buffer                   1085       288        0.000       0.017        1.099           0.159          2.772      0.003       0.328            0.880      0.054      0.005      5.317    
   u_column_mapper                 8787       848        0.000       0.000        3.562           0.263          0.000      0.000       0.000            0.000      0.337      0.002      4.164    
   u_bilinear_resampler            4241       605        0.000       0.000        2.499           0.773          0.000      0.000       0.000            0.000      0.771      0.001      4.045    
   top-level buffers and ports     10474      0          0.000       0.000        0.000           0.000          0.000      0.000       0.000            0.000      2.219      0.001      2.220    
   u_pose_file                     4865       1856       0.000       0.022        1.377           0.057          0.000      0.000       0.000            0.000      0.019      0.002      1.477    
   u_pixel_input                   734        168        0.000       0.000        0.711           0.170          0.000      0.000       0.000            0.000      0.044      0.000      0.925    
   u_frame_control                 1298       283        0.000       0.006        0.764           0.026          0.000      0.000       0.000            0.000      0.003      0.000      0.800    
   u_pixel_output                  431        102        0.000       0.000        0.417           0.104          0.000      0.000       0.000            0.000      0.061      0.000      0.582    
   u_gyro_integrator               4497       623        0.000       0.006        0.494           0.028          0.000      0.000       0.000            0.000      0.023      0.001      0.552    
   u_gyro_fifo                     291        287        0.000       0.003        0.086           0.004          0.000      0.000       0.000            0.000      0.000      0.000      0.093    
   u_config_decoder                1419       606        0.000       0.007        0.037           0.033          0.000      0.000       0.000            0.000      0.000      0.001      0.078    
   spares                          773        86         0.000       0.021        0.000           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.021    
   u_core_reset                    2          2          0.000       0.000        0.010           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.010    
   u_gyro_reset                    2          2          0.000       0.000        0.004           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.004    
   physical cells                  201100     0          0.000       0.000        0.000           0.000          0.000      0.000       0.000            0.000      -0.000     0.000      0.000    
   total                           252269     6767       11.237      0.088        14.997          2.436          2.772      0.003       0.328            0.880      4.794      0.016      37.550   
   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
