.. Written by scripts/power_split.py from the instance table and activity of sign-off's power check

.. table:: Release 1.4 at 120 MHz by unit and kind (run r46): power in mW at sign-off's workload, 34.47 mW in all, 5.906e+07 SRAM reads a second

   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
   Unit                            Cells      Registers  clock tree  clock gates  register clock  register data  SRAM read  SRAM write  SRAM idle clock  SRAM pins  logic      leakage    Total    
   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
   clock tree                      1269       0          9.292       0.000        0.000           0.000          0.000      0.000       0.000            0.000      0.000      0.001      9.293    
   u_row_time_solver               9418       1011       0.000       0.005        3.935           0.783          0.000      0.000       0.000            0.000      1.307      0.002      6.031    
   u_line_buffer                   1357       288        0.000       0.017        1.099           0.147          2.772      0.003       0.328            0.880      0.059      0.005      5.310    
   u_column_mapper                 8652       848        0.000       0.000        3.562           0.254          0.000      0.000       0.000            0.000      0.330      0.002      4.148    
   u_bilinear_resampler            4260       605        0.000       0.000        2.499           0.762          0.000      0.000       0.000            0.000      0.759      0.001      4.022    
   top-level buffers and ports     9879       0          0.000       0.000        0.000           0.000          0.000      0.000       0.000            0.000      1.490      0.001      1.492    
   u_pose_file                     3742       1216       0.000       0.021        1.054           0.049          0.000      0.000       0.000            0.000      0.026      0.001      1.152    
   u_pixel_input                   735        168        0.000       0.000        0.711           0.163          0.000      0.000       0.000            0.000      0.024      0.000      0.898    
   u_frame_control                 1277       283        0.000       0.006        0.764           0.021          0.000      0.000       0.000            0.000      0.003      0.000      0.794    
   u_pixel_output                  421        102        0.000       0.000        0.417           0.113          0.000      0.000       0.000            0.000      0.056      0.000      0.587    
   u_gyro_integrator               4487       623        0.000       0.006        0.494           0.021          0.000      0.000       0.000            0.000      0.024      0.001      0.545    
   u_gyro_fifo                     291        287        0.000       0.003        0.086           0.003          0.000      0.000       0.000            0.000      0.000      0.000      0.093    
   u_config_decoder                1411       606        0.000       0.007        0.037           0.022          0.000      0.000       0.000            0.000      0.001      0.001      0.067    
   spares                          745        83         0.000       0.020        0.000           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.021    
   u_core_reset                    2          2          0.000       0.000        0.010           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.011    
   u_gyro_reset                    2          2          0.000       0.000        0.004           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.004    
   physical cells                  186495     0          0.000       0.000        0.000           0.000          0.000      0.000       0.000            0.000      -0.000     0.000      0.000    
   total                           234443     6124       9.292       0.086        14.674          2.339          2.772      0.003       0.328            0.880      4.078      0.015      34.467   
   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
