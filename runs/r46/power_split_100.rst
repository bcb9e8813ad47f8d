.. Written by scripts/power_split.py from the instance table and activity of sign-off's power check

.. table:: Release 1.4 at 100 MHz by unit and kind (run r46): power in mW at sign-off's workload, 28.75 mW in all, 4.922e+07 SRAM reads a second

   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
   Unit                            Cells      Registers  clock tree  clock gates  register clock  register data  SRAM read  SRAM write  SRAM idle clock  SRAM pins  logic      leakage    Total    
   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
   clock tree                      1269       0          7.756       0.000        0.000           0.000          0.000      0.000       0.000            0.000      0.000      0.001      7.757    
   u_row_time_solver               9418       1011       0.000       0.004        3.279           0.653          0.000      0.000       0.000            0.000      1.089      0.002      5.027    
   u_line_buffer                   1357       288        0.000       0.015        0.916           0.122          2.310      0.002       0.273            0.734      0.049      0.005      4.426    
   u_column_mapper                 8652       848        0.000       0.000        2.969           0.212          0.000      0.000       0.000            0.000      0.275      0.002      3.457    
   u_bilinear_resampler            4260       605        0.000       0.000        2.083           0.635          0.000      0.000       0.000            0.000      0.633      0.001      3.352    
   top-level buffers and ports     9879       0          0.000       0.000        0.000           0.000          0.000      0.000       0.000            0.000      1.242      0.001      1.243    
   u_pose_file                     3742       1216       0.000       0.018        0.879           0.041          0.000      0.000       0.000            0.000      0.021      0.001      0.960    
   u_pixel_input                   735        168        0.000       0.000        0.593           0.136          0.000      0.000       0.000            0.000      0.020      0.000      0.749    
   u_frame_control                 1277       283        0.000       0.005        0.637           0.017          0.000      0.000       0.000            0.000      0.002      0.000      0.662    
   u_pixel_output                  421        102        0.000       0.000        0.348           0.094          0.000      0.000       0.000            0.000      0.047      0.000      0.489    
   u_gyro_integrator               4487       623        0.000       0.005        0.412           0.018          0.000      0.000       0.000            0.000      0.020      0.001      0.455    
   u_gyro_fifo                     291        287        0.000       0.003        0.077           0.003          0.000      0.000       0.000            0.000      0.000      0.000      0.083    
   u_config_decoder                1411       606        0.000       0.006        0.030           0.019          0.000      0.000       0.000            0.000      0.001      0.001      0.056    
   spares                          745        83         0.000       0.017        0.000           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.017    
   u_core_reset                    2          2          0.000       0.000        0.008           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.009    
   u_gyro_reset                    2          2          0.000       0.000        0.004           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.004    
   physical cells                  186495     0          0.000       0.000        0.000           0.000          0.000      0.000       0.000            0.000      -0.000     0.000      0.000    
   total                           234443     6124       7.756       0.072        12.235          1.950          2.310      0.002       0.273            0.734      3.399      0.015      28.746   
   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
