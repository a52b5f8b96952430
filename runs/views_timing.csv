port,corner,check,liberty_ns,signoff_ns,margin_ns
in_sample[0],slow_1p08V_125C,setup,5.080,5.068,0.012
in_sample[0],slow_1p08V_125C,hold,-3.225,-3.226,0.001
in_sample[0],typ_1p20V_25C,setup,2.955,2.949,0.006
in_sample[0],typ_1p20V_25C,hold,-1.863,-1.864,0.001
in_sample[0],fast_1p32V_m40C,setup,1.847,1.843,0.004
in_sample[0],fast_1p32V_m40C,hold,-1.128,-1.128,0.000
in_sample[1],slow_1p08V_125C,setup,4.944,4.932,0.012
in_sample[1],slow_1p08V_125C,hold,-3.072,-3.073,0.001
in_sample[1],typ_1p20V_25C,setup,2.880,2.874,0.006
in_sample[1],typ_1p20V_25C,hold,-1.779,-1.779,0.000
in_sample[1],fast_1p32V_m40C,setup,1.796,1.792,0.004
in_sample[1],fast_1p32V_m40C,hold,-1.074,-1.074,0.000
in_sample[2],slow_1p08V_125C,setup,5.887,5.875,0.012
in_sample[2],slow_1p08V_125C,hold,-3.142,-3.143,0.001
in_sample[2],typ_1p20V_25C,setup,3.444,3.438,0.006
in_sample[2],typ_1p20V_25C,hold,-1.810,-1.810,0.000
in_sample[2],fast_1p32V_m40C,setup,2.168,2.164,0.004
in_sample[2],fast_1p32V_m40C,hold,-1.104,-1.105,0.001
in_sample[3],slow_1p08V_125C,setup,6.395,6.383,0.012
in_sample[3],slow_1p08V_125C,hold,-3.542,-3.542,0.000
in_sample[3],typ_1p20V_25C,setup,3.768,3.762,0.006
in_sample[3],typ_1p20V_25C,hold,-2.054,-2.055,0.001
in_sample[3],fast_1p32V_m40C,setup,2.392,2.388,0.004
in_sample[3],fast_1p32V_m40C,hold,-1.260,-1.260,0.000
in_sample[4],slow_1p08V_125C,setup,5.262,5.250,0.012
in_sample[4],slow_1p08V_125C,hold,-3.320,-3.321,0.001
in_sample[4],typ_1p20V_25C,setup,3.100,3.094,0.006
in_sample[4],typ_1p20V_25C,hold,-1.940,-1.941,0.001
in_sample[4],fast_1p32V_m40C,setup,1.947,1.943,0.004
in_sample[4],fast_1p32V_m40C,hold,-1.206,-1.206,0.000
in_sample[5],slow_1p08V_125C,setup,5.229,5.218,0.011
in_sample[5],slow_1p08V_125C,hold,-3.168,-3.169,0.001
in_sample[5],typ_1p20V_25C,setup,3.118,3.111,0.007
in_sample[5],typ_1p20V_25C,hold,-1.872,-1.873,0.001
in_sample[5],fast_1p32V_m40C,setup,1.993,1.989,0.004
in_sample[5],fast_1p32V_m40C,hold,-1.207,-1.207,0.000
in_sample[6],slow_1p08V_125C,setup,5.287,5.276,0.011
in_sample[6],slow_1p08V_125C,hold,-3.232,-3.233,0.001
in_sample[6],typ_1p20V_25C,setup,3.149,3.143,0.006
in_sample[6],typ_1p20V_25C,hold,-1.908,-1.909,0.001
in_sample[6],fast_1p32V_m40C,setup,2.011,2.007,0.004
in_sample[6],fast_1p32V_m40C,hold,-1.226,-1.226,0.000
in_sample[7],slow_1p08V_125C,setup,5.040,5.028,0.012
in_sample[7],slow_1p08V_125C,hold,-2.989,-2.989,0.000
in_sample[7],typ_1p20V_25C,setup,3.014,3.008,0.006
in_sample[7],typ_1p20V_25C,hold,-1.770,-1.770,0.000
in_sample[7],fast_1p32V_m40C,setup,1.932,1.928,0.004
in_sample[7],fast_1p32V_m40C,hold,-1.147,-1.148,0.001
in_sample[8],slow_1p08V_125C,setup,5.213,5.201,0.012
in_sample[8],slow_1p08V_125C,hold,-3.087,-3.087,0.000
in_sample[8],typ_1p20V_25C,setup,3.156,3.150,0.006
in_sample[8],typ_1p20V_25C,hold,-1.863,-1.863,0.000
in_sample[8],fast_1p32V_m40C,setup,2.043,2.039,0.004
in_sample[8],fast_1p32V_m40C,hold,-1.242,-1.242,0.000
in_sample[9],slow_1p08V_125C,setup,4.957,4.946,0.011
in_sample[9],slow_1p08V_125C,hold,-2.847,-2.847,0.000
in_sample[9],typ_1p20V_25C,setup,3.013,3.007,0.006
in_sample[9],typ_1p20V_25C,hold,-1.727,-1.728,0.001
in_sample[9],fast_1p32V_m40C,setup,1.959,1.955,0.004
in_sample[9],fast_1p32V_m40C,hold,-1.168,-1.168,0.000
in_valid,slow_1p08V_125C,setup,4.387,4.375,0.012
in_valid,slow_1p08V_125C,hold,-2.373,-2.373,0.000
in_valid,typ_1p20V_25C,setup,2.653,2.647,0.006
in_valid,typ_1p20V_25C,hold,-1.424,-1.425,0.001
in_valid,fast_1p32V_m40C,setup,1.715,1.711,0.004
in_valid,fast_1p32V_m40C,hold,-0.955,-0.956,0.001
lock,slow_1p08V_125C,setup,8.609,8.609,0.000
lock,typ_1p20V_25C,setup,5.331,5.331,0.000
lock,fast_1p32V_m40C,setup,3.641,3.641,0.000
out_clk,slow_1p08V_125C,early arrival,6.224,6.223,0.001
out_clk,typ_1p20V_25C,early arrival,3.920,3.919,0.001
out_clk,fast_1p32V_m40C,early arrival,2.750,2.750,0.000
out_field_sync,slow_1p08V_125C,output setup,10.052,9.845,0.207
out_field_sync,typ_1p20V_25C,output setup,6.282,6.142,0.140
out_field_sync,fast_1p32V_m40C,output setup,4.311,4.212,0.099
out_seg_sync,slow_1p08V_125C,output setup,10.345,10.138,0.207
out_seg_sync,typ_1p20V_25C,output setup,6.449,6.309,0.140
out_seg_sync,fast_1p32V_m40C,output setup,4.407,4.308,0.099
out_symbol[0],slow_1p08V_125C,output setup,9.455,9.264,0.191
out_symbol[0],typ_1p20V_25C,output setup,5.932,5.802,0.130
out_symbol[0],fast_1p32V_m40C,output setup,4.101,4.009,0.092
out_symbol[1],slow_1p08V_125C,output setup,9.335,9.144,0.191
out_symbol[1],typ_1p20V_25C,output setup,5.866,5.736,0.130
out_symbol[1],fast_1p32V_m40C,output setup,4.064,3.972,0.092
out_symbol[2],slow_1p08V_125C,output setup,9.220,9.029,0.191
out_symbol[2],typ_1p20V_25C,output setup,5.799,5.668,0.131
out_symbol[2],fast_1p32V_m40C,output setup,4.024,3.932,0.092
out_symbol[3],slow_1p08V_125C,output setup,9.230,9.039,0.191
out_symbol[3],typ_1p20V_25C,output setup,5.806,5.675,0.131
out_symbol[3],fast_1p32V_m40C,output setup,4.029,3.936,0.093
out_symbol[4],slow_1p08V_125C,output setup,9.297,9.106,0.191
out_symbol[4],typ_1p20V_25C,output setup,5.843,5.712,0.131
out_symbol[4],fast_1p32V_m40C,output setup,4.048,3.956,0.092
out_symbol[5],slow_1p08V_125C,output setup,10.194,9.987,0.207
out_symbol[5],typ_1p20V_25C,output setup,6.355,6.215,0.140
out_symbol[5],fast_1p32V_m40C,output setup,4.342,4.243,0.099
out_symbol[6],slow_1p08V_125C,output setup,10.050,9.843,0.207
out_symbol[6],typ_1p20V_25C,output setup,6.273,6.133,0.140
out_symbol[6],fast_1p32V_m40C,output setup,4.298,4.199,0.099
out_symbol[7],slow_1p08V_125C,output setup,9.905,9.714,0.191
out_symbol[7],typ_1p20V_25C,output setup,6.195,6.065,0.130
out_symbol[7],fast_1p32V_m40C,output setup,4.258,4.166,0.092
out_valid,slow_1p08V_125C,output setup,10.127,9.920,0.207
out_valid,typ_1p20V_25C,output setup,6.326,6.186,0.140
out_valid,fast_1p32V_m40C,output setup,4.338,4.240,0.098
rst_n,slow_1p08V_125C,setup,1.342,1.330,0.012
rst_n,typ_1p20V_25C,setup,0.803,0.797,0.006
rst_n,fast_1p32V_m40C,setup,0.508,0.504,0.004
spi_cs_n,slow_1p08V_125C,recovery,0.877,0.863,0.014
spi_cs_n,slow_1p08V_125C,hold,-0.783,-0.783,0.000
spi_cs_n,typ_1p20V_25C,recovery,0.499,0.491,0.008
spi_cs_n,typ_1p20V_25C,hold,-0.443,-0.444,0.001
spi_cs_n,fast_1p32V_m40C,recovery,0.306,0.302,0.004
spi_cs_n,fast_1p32V_m40C,hold,-0.275,-0.275,0.000
spi_miso,slow_1p08V_125C,output setup,8.415,8.403,0.012
spi_miso,typ_1p20V_25C,output setup,5.126,5.120,0.006
spi_miso,fast_1p32V_m40C,output setup,3.382,3.379,0.003
spi_mosi,slow_1p08V_125C,setup,4.907,4.895,0.012
spi_mosi,slow_1p08V_125C,hold,-3.273,-3.274,0.001
spi_mosi,typ_1p20V_25C,setup,3.042,3.035,0.007
spi_mosi,typ_1p20V_25C,hold,-2.033,-2.034,0.001
spi_mosi,fast_1p32V_m40C,setup,2.004,2.000,0.004
spi_mosi,fast_1p32V_m40C,hold,-1.381,-1.381,0.000
