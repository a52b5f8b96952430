port,corner,check,liberty_ns,signoff_ns,margin_ns
in_sample[0],slow_1p08V_125C,setup,4.532,4.520,0.012
in_sample[0],slow_1p08V_125C,hold,-3.096,-3.097,0.001
in_sample[0],typ_1p20V_25C,setup,2.616,2.610,0.006
in_sample[0],typ_1p20V_25C,hold,-1.766,-1.767,0.001
in_sample[0],fast_1p32V_m40C,setup,1.628,1.624,0.004
in_sample[0],fast_1p32V_m40C,hold,-1.052,-1.052,0.000
in_sample[1],slow_1p08V_125C,setup,5.058,5.046,0.012
in_sample[1],slow_1p08V_125C,hold,-3.546,-3.547,0.001
in_sample[1],typ_1p20V_25C,setup,2.961,2.955,0.006
in_sample[1],typ_1p20V_25C,hold,-2.052,-2.053,0.001
in_sample[1],fast_1p32V_m40C,setup,1.860,1.856,0.004
in_sample[1],fast_1p32V_m40C,hold,-1.265,-1.265,0.000
in_sample[2],slow_1p08V_125C,setup,4.723,4.711,0.012
in_sample[2],slow_1p08V_125C,hold,-3.185,-3.186,0.001
in_sample[2],typ_1p20V_25C,setup,2.769,2.763,0.006
in_sample[2],typ_1p20V_25C,hold,-1.849,-1.850,0.001
in_sample[2],fast_1p32V_m40C,setup,1.742,1.737,0.005
in_sample[2],fast_1p32V_m40C,hold,-1.138,-1.139,0.001
in_sample[3],slow_1p08V_125C,setup,4.870,4.858,0.012
in_sample[3],slow_1p08V_125C,hold,-3.330,-3.331,0.001
in_sample[3],typ_1p20V_25C,setup,2.864,2.858,0.006
in_sample[3],typ_1p20V_25C,hold,-1.927,-1.927,0.000
in_sample[3],fast_1p32V_m40C,setup,1.802,1.798,0.004
in_sample[3],fast_1p32V_m40C,hold,-1.191,-1.192,0.001
in_sample[4],slow_1p08V_125C,setup,4.421,4.409,0.012
in_sample[4],slow_1p08V_125C,hold,-2.880,-2.881,0.001
in_sample[4],typ_1p20V_25C,setup,2.603,2.597,0.006
in_sample[4],typ_1p20V_25C,hold,-1.673,-1.674,0.001
in_sample[4],fast_1p32V_m40C,setup,1.642,1.638,0.004
in_sample[4],fast_1p32V_m40C,hold,-1.032,-1.032,0.000
in_sample[5],slow_1p08V_125C,setup,4.957,4.946,0.011
in_sample[5],slow_1p08V_125C,hold,-3.283,-3.284,0.001
in_sample[5],typ_1p20V_25C,setup,2.931,2.925,0.006
in_sample[5],typ_1p20V_25C,hold,-1.914,-1.915,0.001
in_sample[5],fast_1p32V_m40C,setup,1.868,1.864,0.004
in_sample[5],fast_1p32V_m40C,hold,-1.205,-1.206,0.001
in_sample[6],slow_1p08V_125C,setup,5.305,5.293,0.012
in_sample[6],slow_1p08V_125C,hold,-3.555,-3.555,0.000
in_sample[6],typ_1p20V_25C,setup,3.168,3.162,0.006
in_sample[6],typ_1p20V_25C,hold,-2.102,-2.103,0.001
in_sample[6],fast_1p32V_m40C,setup,2.037,2.033,0.004
in_sample[6],fast_1p32V_m40C,hold,-1.354,-1.355,0.001
in_sample[7],slow_1p08V_125C,setup,5.159,5.147,0.012
in_sample[7],slow_1p08V_125C,hold,-3.428,-3.429,0.001
in_sample[7],typ_1p20V_25C,setup,3.087,3.080,0.007
in_sample[7],typ_1p20V_25C,hold,-2.025,-2.025,0.000
in_sample[7],fast_1p32V_m40C,setup,1.987,1.983,0.004
in_sample[7],fast_1p32V_m40C,hold,-1.307,-1.308,0.001
in_sample[8],slow_1p08V_125C,setup,4.485,4.473,0.012
in_sample[8],slow_1p08V_125C,hold,-2.770,-2.770,0.000
in_sample[8],typ_1p20V_25C,setup,2.718,2.712,0.006
in_sample[8],typ_1p20V_25C,hold,-1.654,-1.654,0.000
in_sample[8],fast_1p32V_m40C,setup,1.766,1.762,0.004
in_sample[8],fast_1p32V_m40C,hold,-1.099,-1.100,0.001
in_sample[9],slow_1p08V_125C,setup,4.259,4.247,0.012
in_sample[9],slow_1p08V_125C,hold,-2.556,-2.557,0.001
in_sample[9],typ_1p20V_25C,setup,2.594,2.588,0.006
in_sample[9],typ_1p20V_25C,hold,-1.537,-1.538,0.001
in_sample[9],fast_1p32V_m40C,setup,1.693,1.689,0.004
in_sample[9],fast_1p32V_m40C,hold,-1.037,-1.038,0.001
in_valid,slow_1p08V_125C,setup,4.290,4.279,0.011
in_valid,slow_1p08V_125C,hold,-2.589,-2.590,0.001
in_valid,typ_1p20V_25C,setup,2.612,2.606,0.006
in_valid,typ_1p20V_25C,hold,-1.557,-1.558,0.001
in_valid,fast_1p32V_m40C,setup,1.705,1.701,0.004
in_valid,fast_1p32V_m40C,hold,-1.049,-1.050,0.001
lock,slow_1p08V_125C,setup,8.611,8.611,0.000
lock,typ_1p20V_25C,setup,5.324,5.323,0.001
lock,fast_1p32V_m40C,setup,3.624,3.623,0.001
out_clk,slow_1p08V_125C,early arrival,5.990,5.990,0.000
out_clk,typ_1p20V_25C,early arrival,3.716,3.716,0.000
out_clk,fast_1p32V_m40C,early arrival,2.582,2.582,0.000
out_field_sync,slow_1p08V_125C,output setup,9.896,9.764,0.132
out_field_sync,typ_1p20V_25C,output setup,6.117,6.031,0.086
out_field_sync,fast_1p32V_m40C,output setup,4.159,4.101,0.058
out_seg_sync,slow_1p08V_125C,output setup,10.152,10.020,0.132
out_seg_sync,typ_1p20V_25C,output setup,6.267,6.180,0.087
out_seg_sync,fast_1p32V_m40C,output setup,4.244,4.185,0.059
out_symbol[0],slow_1p08V_125C,output setup,9.157,9.025,0.132
out_symbol[0],typ_1p20V_25C,output setup,5.683,5.596,0.087
out_symbol[0],fast_1p32V_m40C,output setup,3.899,3.840,0.059
out_symbol[1],slow_1p08V_125C,output setup,9.041,8.909,0.132
out_symbol[1],typ_1p20V_25C,output setup,5.618,5.531,0.087
out_symbol[1],fast_1p32V_m40C,output setup,3.862,3.803,0.059
out_symbol[2],slow_1p08V_125C,output setup,8.997,8.865,0.132
out_symbol[2],typ_1p20V_25C,output setup,5.593,5.506,0.087
out_symbol[2],fast_1p32V_m40C,output setup,3.848,3.789,0.059
out_symbol[3],slow_1p08V_125C,output setup,9.037,8.905,0.132
out_symbol[3],typ_1p20V_25C,output setup,5.616,5.529,0.087
out_symbol[3],fast_1p32V_m40C,output setup,3.861,3.802,0.059
out_symbol[4],slow_1p08V_125C,output setup,9.164,8.982,0.182
out_symbol[4],typ_1p20V_25C,output setup,5.690,5.571,0.119
out_symbol[4],fast_1p32V_m40C,output setup,3.905,3.824,0.081
out_symbol[5],slow_1p08V_125C,output setup,10.093,9.911,0.182
out_symbol[5],typ_1p20V_25C,output setup,6.220,6.101,0.119
out_symbol[5],fast_1p32V_m40C,output setup,4.203,4.122,0.081
out_symbol[6],slow_1p08V_125C,output setup,9.786,9.604,0.182
out_symbol[6],typ_1p20V_25C,output setup,6.051,5.932,0.119
out_symbol[6],fast_1p32V_m40C,output setup,4.118,4.037,0.081
out_symbol[7],slow_1p08V_125C,output setup,9.860,9.678,0.182
out_symbol[7],typ_1p20V_25C,output setup,6.092,5.973,0.119
out_symbol[7],fast_1p32V_m40C,output setup,4.142,4.061,0.081
out_valid,slow_1p08V_125C,output setup,9.933,9.801,0.132
out_valid,typ_1p20V_25C,output setup,6.135,6.048,0.087
out_valid,fast_1p32V_m40C,output setup,4.170,4.111,0.059
rst_n,slow_1p08V_125C,setup,1.938,1.937,0.001
rst_n,typ_1p20V_25C,setup,1.120,1.119,0.001
rst_n,fast_1p32V_m40C,setup,0.689,0.685,0.004
spi_cs_n,slow_1p08V_125C,recovery,0.675,0.661,0.014
spi_cs_n,slow_1p08V_125C,hold,-0.559,-0.560,0.001
spi_cs_n,typ_1p20V_25C,recovery,0.386,0.378,0.008
spi_cs_n,typ_1p20V_25C,hold,-0.280,-0.280,0.000
spi_cs_n,fast_1p32V_m40C,recovery,0.196,0.191,0.005
spi_cs_n,fast_1p32V_m40C,hold,-0.159,-0.160,0.001
spi_miso,slow_1p08V_125C,output setup,7.349,7.337,0.012
spi_miso,typ_1p20V_25C,output setup,4.527,4.521,0.006
spi_miso,fast_1p32V_m40C,output setup,3.072,3.068,0.004
spi_mosi,slow_1p08V_125C,setup,4.342,4.331,0.011
spi_mosi,slow_1p08V_125C,hold,-2.819,-2.820,0.001
spi_mosi,typ_1p20V_25C,setup,2.686,2.680,0.006
spi_mosi,typ_1p20V_25C,hold,-1.742,-1.743,0.001
spi_mosi,fast_1p32V_m40C,setup,1.762,1.758,0.004
spi_mosi,fast_1p32V_m40C,hold,-1.174,-1.175,0.001
