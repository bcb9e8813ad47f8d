.. Written by scripts/power_split.py from the instance table and activity of sign-off's power check of run r28

.. table:: Release 1.2 by unit and kind: power in mW at sign-off's workload, 30.53 mW in all, 4.854e+07 SRAM reads a second

   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
   Unit                            Cells      Registers  clock tree  clock gates  register clock  register data  SRAM read  SRAM write  SRAM idle clock  SRAM pins  logic      leakage    Total    
   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
   clock tree                      2791       0          9.610       0.000        0.000           0.000          0.000      0.000       0.000            0.000      0.000      0.001      9.611    
   u_row_time_solver               9385       1011       0.000       0.004        3.279           0.674          0.000      0.000       0.000            0.000      1.106      0.002      5.065    
   u_line_buffer                   1937       288        0.000       0.014        0.916           0.140          2.310      0.001       0.273            0.376      0.017      0.005      4.053    
   u_column_mapper                 8645       848        0.000       0.000        2.969           0.233          0.000      0.000       0.000            0.000      0.274      0.002      3.477    
   u_bilinear_resampler            4207       605        0.000       0.000        2.083           0.649          0.000      0.000       0.000            0.000      0.580      0.001      3.313    
   top-level buffers and ports     11413      0          0.000       0.000        0.000           0.000          0.000      0.000       0.000            0.000      1.239      0.001      1.241    
   u_pose_file                     5040       1856       0.000       0.018        1.148           0.050          0.000      0.000       0.000            0.000      0.018      0.002      1.235    
   u_pixel_input                   745        168        0.000       0.000        0.593           0.115          0.000      0.000       0.000            0.000      0.035      0.000      0.742    
   u_frame_control                 1293       283        0.000       0.005        0.637           0.023          0.000      0.000       0.000            0.000      0.003      0.000      0.668    
   u_pixel_output                  431        102        0.000       0.000        0.348           0.093          0.000      0.000       0.000            0.000      0.055      0.000      0.495    
   u_gyro_integrator               4376       623        0.000       0.005        0.412           0.020          0.000      0.000       0.000            0.000      0.020      0.001      0.457    
   u_gyro_fifo                     291        287        0.000       0.003        0.077           0.003          0.000      0.000       0.000            0.000      0.000      0.000      0.083    
   u_config_decoder                1416       606        0.000       0.006        0.030           0.025          0.000      0.000       0.000            0.000      0.000      0.001      0.062    
   spares                          712        76         0.000       0.016        0.000           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.016    
   u_core_reset                    2          2          0.000       0.000        0.008           0.001          0.000      0.000       0.000            0.000      0.000      0.000      0.009    
   u_gyro_reset                    2          2          0.000       0.000        0.004           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.004    
   physical cells                  207277     0          0.000       0.000        0.000           0.000          0.000      0.000       0.000            0.000      -0.000     0.000      0.000    
   total                           259963     6757       9.610       0.071        12.504          2.026          2.310      0.001       0.273            0.376      3.346      0.016      30.533   
   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
