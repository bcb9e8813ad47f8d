.. Written by scripts/power_split.py from the instance table and activity of sign-off's power check

.. table:: Release 1.4.1 at 120 MHz by unit and kind (run r49): power in mW at sign-off's workload, 34.73 mW in all, 5.906e+07 SRAM reads a second

   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
   Unit                            Cells      Registers  clock tree  clock gates  register clock  register data  SRAM read  SRAM write  SRAM idle clock  SRAM pins  logic      leakage    Total    
   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
   clock tree                      1281       0          9.521       0.000        0.000           0.000          0.000      0.000       0.000            0.000      0.000      0.001      9.521    
   u_row_time_solver               9468       1011       0.000       0.005        3.935           0.785          0.000      0.000       0.000            0.000      1.333      0.002      6.059    
   u_line_buffer                   1378       288        0.000       0.017        1.099           0.142          2.772      0.003       0.328            0.880      0.061      0.005      5.307    
   u_column_mapper                 8783       848        0.000       0.000        3.562           0.254          0.000      0.000       0.000            0.000      0.338      0.002      4.155    
   u_bilinear_resampler            4258       605        0.000       0.000        2.499           0.763          0.000      0.000       0.000            0.000      0.763      0.001      4.026    
   top-level buffers and ports     9410       0          0.000       0.000        0.000           0.000          0.000      0.000       0.000            0.000      1.489      0.001      1.490    
   u_pose_file                     3744       1216       0.000       0.022        1.054           0.049          0.000      0.000       0.000            0.000      0.025      0.001      1.151    
   u_pixel_input                   738        168        0.000       0.000        0.711           0.160          0.000      0.000       0.000            0.000      0.023      0.000      0.895    
   u_frame_control                 1277       283        0.000       0.006        0.764           0.021          0.000      0.000       0.000            0.000      0.003      0.000      0.794    
   u_pixel_output                  422        102        0.000       0.000        0.417           0.113          0.000      0.000       0.000            0.000      0.056      0.000      0.587    
   u_gyro_integrator               4526       623        0.000       0.006        0.494           0.022          0.000      0.000       0.000            0.000      0.024      0.001      0.546    
   u_gyro_fifo                     291        287        0.000       0.003        0.086           0.003          0.000      0.000       0.000            0.000      0.000      0.000      0.093    
   u_config_decoder                1410       606        0.000       0.007        0.037           0.022          0.000      0.000       0.000            0.000      0.001      0.001      0.068    
   spares                          745        83         0.000       0.021        0.000           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.021    
   u_core_reset                    2          2          0.000       0.000        0.010           0.001          0.000      0.000       0.000            0.000      0.000      0.000      0.011    
   u_gyro_reset                    2          2          0.000       0.000        0.004           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.004    
   physical cells                  186963     0          0.000       0.000        0.000           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.000    
   total                           234698     6124       9.521       0.086        14.674          2.334          2.772      0.003       0.328            0.880      4.115      0.015      34.727   
   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
