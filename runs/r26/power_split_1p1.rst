.. Written by scripts/power_split.py from the instance table and activity of sign-off's power check on release 1.1's layout (run r26)

.. table:: Release 1.1 by unit and kind: power in mW at sign-off's workload, 63.38 mW in all, 3.747e+08 SRAM reads a second

   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
   Unit                            Cells      Registers  clock tree  clock gates  register clock  register data  SRAM read  SRAM write  SRAM idle clock  SRAM pins  logic      leakage    Total    
   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
   u_line_buffer                   1923       288        0.000       0.014        0.916           0.138          18.055     0.001       0.155            0.376      0.010      0.005      19.669   
   clock tree                      1797       0          15.161      0.000        0.000           0.000          0.000      0.000       0.000            0.000      0.000      0.001      15.162   
   u_pose_file                     7770       1856       0.000       0.000        6.757           0.193          0.000      0.000       0.000            0.000      0.019      0.002      6.970    
   u_row_time_solver               9360       1011       0.000       0.005        3.279           0.675          0.000      0.000       0.000            0.000      1.156      0.002      5.117    
   u_column_mapper                 8549       848        0.000       0.000        2.969           0.229          0.000      0.000       0.000            0.000      0.284      0.002      3.483    
   u_bilinear_resampler            3930       597        0.000       0.000        2.041           0.699          0.000      0.000       0.000            0.000      0.601      0.001      3.343    
   u_config_decoder                2223       606        0.000       0.000        2.498           0.072          0.000      0.000       0.000            0.000      0.000      0.001      2.571    
   u_gyro_integrator               4518       623        0.000       0.000        2.256           0.068          0.000      0.000       0.000            0.000      0.019      0.001      2.344    
   top-level buffers and ports     11239      0          0.000       0.000        0.000           0.000          0.000      0.000       0.000            0.000      1.498      0.001      1.500    
   u_frame_control                 1387       282        0.000       0.000        1.061           0.031          0.000      0.000       0.000            0.000      0.005      0.000      1.097    
   u_pixel_input                   719        168        0.000       0.000        0.593           0.114          0.000      0.000       0.000            0.000      0.033      0.000      0.739    
   u_gyro_fifo                     287        287        0.000       0.000        0.525           0.016          0.000      0.000       0.000            0.000      0.000      0.000      0.541    
   u_pixel_output                  426        102        0.000       0.000        0.348           0.094          0.000      0.000       0.000            0.000      0.053      0.000      0.494    
   spares                          756        81         0.000       0.000        0.326           0.009          0.000      0.000       0.000            0.000      0.000      0.000      0.335    
   u_core_reset                    2          2          0.000       0.000        0.008           0.001          0.000      0.000       0.000            0.000      0.000      0.000      0.009    
   u_gyro_reset                    2          2          0.000       0.000        0.004           0.000          0.000      0.000       0.000            0.000      0.000      0.000      0.004    
   physical cells                  208641     0          0.000       0.000        0.000           0.000          0.000      0.000       0.000            0.000      -0.000     0.000      0.000    
   total                           263529     6753       15.161      0.020        23.580          2.338          18.055     0.001       0.155            0.376      3.677      0.016      63.379   
   ==============================  =========  =========  ==========  ===========  ==============  =============  =========  ==========  ===============  =========  =========  =========  =========
