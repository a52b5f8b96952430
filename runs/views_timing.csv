port,corner,check,liberty_ns,signoff_ns,margin_ns
in_sample[0],slow_1p08V_125C,setup,4.627,4.615,0.012
in_sample[0],slow_1p08V_125C,hold,-3.148,-3.149,0.001
in_sample[0],typ_1p20V_25C,setup,2.666,2.660,0.006
in_sample[0],typ_1p20V_25C,hold,-1.786,-1.786,0.000
in_sample[0],fast_1p32V_m40C,setup,1.642,1.638,0.004
in_sample[0],fast_1p32V_m40C,hold,-1.046,-1.047,0.001
in_sample[1],slow_1p08V_125C,setup,4.992,4.980,0.012
in_sample[1],slow_1p08V_125C,hold,-3.414,-3.415,0.001
in_sample[1],typ_1p20V_25C,setup,2.909,2.902,0.007
in_sample[1],typ_1p20V_25C,hold,-1.965,-1.966,0.001
in_sample[1],fast_1p32V_m40C,setup,1.817,1.812,0.005
in_sample[1],fast_1p32V_m40C,hold,-1.191,-1.192,0.001
in_sample[2],slow_1p08V_125C,setup,4.288,4.276,0.012
in_sample[2],slow_1p08V_125C,hold,-2.728,-2.729,0.001
in_sample[2],typ_1p20V_25C,setup,2.515,2.509,0.006
in_sample[2],typ_1p20V_25C,hold,-1.582,-1.583,0.001
in_sample[2],fast_1p32V_m40C,setup,1.581,1.577,0.004
in_sample[2],fast_1p32V_m40C,hold,-0.965,-0.966,0.001
in_sample[3],slow_1p08V_125C,setup,6.185,6.173,0.012
in_sample[3],slow_1p08V_125C,hold,-3.604,-3.604,0.000
in_sample[3],typ_1p20V_25C,setup,3.648,3.642,0.006
in_sample[3],typ_1p20V_25C,hold,-2.094,-2.094,0.000
in_sample[3],fast_1p32V_m40C,setup,2.319,2.315,0.004
in_sample[3],fast_1p32V_m40C,hold,-1.277,-1.278,0.001
in_sample[4],slow_1p08V_125C,setup,4.572,4.560,0.012
in_sample[4],slow_1p08V_125C,hold,-2.986,-2.987,0.001
in_sample[4],typ_1p20V_25C,setup,2.671,2.665,0.006
in_sample[4],typ_1p20V_25C,hold,-1.722,-1.723,0.001
in_sample[4],fast_1p32V_m40C,setup,1.667,1.663,0.004
in_sample[4],fast_1p32V_m40C,hold,-1.041,-1.042,0.001
in_sample[5],slow_1p08V_125C,setup,4.438,4.426,0.012
in_sample[5],slow_1p08V_125C,hold,-2.730,-2.731,0.001
in_sample[5],typ_1p20V_25C,setup,2.634,2.628,0.006
in_sample[5],typ_1p20V_25C,hold,-1.595,-1.595,0.000
in_sample[5],fast_1p32V_m40C,setup,1.680,1.675,0.005
in_sample[5],fast_1p32V_m40C,hold,-1.008,-1.009,0.001
in_sample[6],slow_1p08V_125C,setup,4.542,4.530,0.012
in_sample[6],slow_1p08V_125C,hold,-2.873,-2.874,0.001
in_sample[6],typ_1p20V_25C,setup,2.689,2.683,0.006
in_sample[6],typ_1p20V_25C,hold,-1.673,-1.674,0.001
in_sample[6],fast_1p32V_m40C,setup,1.709,1.705,0.004
in_sample[6],fast_1p32V_m40C,hold,-1.050,-1.051,0.001
in_sample[7],slow_1p08V_125C,setup,4.886,4.875,0.011
in_sample[7],slow_1p08V_125C,hold,-3.096,-3.097,0.001
in_sample[7],typ_1p20V_25C,setup,2.926,2.920,0.006
in_sample[7],typ_1p20V_25C,hold,-1.829,-1.830,0.001
in_sample[7],fast_1p32V_m40C,setup,1.880,1.875,0.005
in_sample[7],fast_1p32V_m40C,hold,-1.176,-1.177,0.001
in_sample[8],slow_1p08V_125C,setup,4.372,4.361,0.011
in_sample[8],slow_1p08V_125C,hold,-2.640,-2.641,0.001
in_sample[8],typ_1p20V_25C,setup,2.646,2.639,0.007
in_sample[8],typ_1p20V_25C,hold,-1.576,-1.576,0.000
in_sample[8],fast_1p32V_m40C,setup,1.711,1.707,0.004
in_sample[8],fast_1p32V_m40C,hold,-1.037,-1.037,0.000
in_sample[9],slow_1p08V_125C,setup,4.143,4.131,0.012
in_sample[9],slow_1p08V_125C,hold,-2.432,-2.433,0.001
in_sample[9],typ_1p20V_25C,setup,2.518,2.511,0.007
in_sample[9],typ_1p20V_25C,hold,-1.459,-1.460,0.001
in_sample[9],fast_1p32V_m40C,setup,1.636,1.632,0.004
in_sample[9],fast_1p32V_m40C,hold,-0.974,-0.975,0.001
in_valid,slow_1p08V_125C,setup,4.070,4.058,0.012
in_valid,slow_1p08V_125C,hold,-2.361,-2.362,0.001
in_valid,typ_1p20V_25C,setup,2.479,2.473,0.006
in_valid,typ_1p20V_25C,hold,-1.421,-1.422,0.001
in_valid,fast_1p32V_m40C,setup,1.614,1.610,0.004
in_valid,fast_1p32V_m40C,hold,-0.954,-0.955,0.001
lock,slow_1p08V_125C,setup,8.521,8.520,0.001
lock,typ_1p20V_25C,setup,5.272,5.271,0.001
lock,fast_1p32V_m40C,setup,3.583,3.582,0.001
out_clk,slow_1p08V_125C,early arrival,6.129,6.129,0.000
out_clk,typ_1p20V_25C,early arrival,3.823,3.823,0.000
out_clk,fast_1p32V_m40C,early arrival,2.666,2.666,0.000
out_field_sync,slow_1p08V_125C,output setup,10.521,10.384,0.137
out_field_sync,typ_1p20V_25C,output setup,6.504,6.415,0.089
out_field_sync,fast_1p32V_m40C,output setup,4.395,4.335,0.060
out_seg_sync,slow_1p08V_125C,output setup,10.224,10.086,0.138
out_seg_sync,typ_1p20V_25C,output setup,6.343,6.254,0.089
out_seg_sync,fast_1p32V_m40C,output setup,4.311,4.251,0.060
out_symbol[0],slow_1p08V_125C,output setup,9.019,8.882,0.137
out_symbol[0],typ_1p20V_25C,output setup,5.638,5.548,0.090
out_symbol[0],fast_1p32V_m40C,output setup,3.894,3.834,0.060
out_symbol[1],slow_1p08V_125C,output setup,8.952,8.815,0.137
out_symbol[1],typ_1p20V_25C,output setup,5.597,5.508,0.089
out_symbol[1],fast_1p32V_m40C,output setup,3.873,3.812,0.061
out_symbol[2],slow_1p08V_125C,output setup,9.013,8.876,0.137
out_symbol[2],typ_1p20V_25C,output setup,5.636,5.547,0.089
out_symbol[2],fast_1p32V_m40C,output setup,3.897,3.836,0.061
out_symbol[3],slow_1p08V_125C,output setup,9.001,8.864,0.137
out_symbol[3],typ_1p20V_25C,output setup,5.630,5.540,0.090
out_symbol[3],fast_1p32V_m40C,output setup,3.894,3.833,0.061
out_symbol[4],slow_1p08V_125C,output setup,9.190,9.053,0.137
out_symbol[4],typ_1p20V_25C,output setup,5.731,5.642,0.089
out_symbol[4],fast_1p32V_m40C,output setup,3.947,3.886,0.061
out_symbol[5],slow_1p08V_125C,output setup,10.205,10.068,0.137
out_symbol[5],typ_1p20V_25C,output setup,6.316,6.227,0.089
out_symbol[5],fast_1p32V_m40C,output setup,4.280,4.220,0.060
out_symbol[6],slow_1p08V_125C,output setup,9.971,9.780,0.191
out_symbol[6],typ_1p20V_25C,output setup,6.180,6.057,0.123
out_symbol[6],fast_1p32V_m40C,output setup,4.214,4.131,0.083
out_symbol[7],slow_1p08V_125C,output setup,10.114,9.923,0.191
out_symbol[7],typ_1p20V_25C,output setup,6.270,6.147,0.123
out_symbol[7],fast_1p32V_m40C,output setup,4.275,4.191,0.084
out_valid,slow_1p08V_125C,output setup,10.297,10.106,0.191
out_valid,typ_1p20V_25C,output setup,6.373,6.250,0.123
out_valid,fast_1p32V_m40C,output setup,4.334,4.250,0.084
rst_n,slow_1p08V_125C,setup,1.965,1.964,0.001
rst_n,typ_1p20V_25C,setup,1.133,1.132,0.001
rst_n,fast_1p32V_m40C,setup,0.684,0.680,0.004
spi_cs_n,slow_1p08V_125C,recovery,0.738,0.725,0.013
spi_cs_n,slow_1p08V_125C,hold,-0.596,-0.597,0.001
spi_cs_n,typ_1p20V_25C,recovery,0.419,0.412,0.007
spi_cs_n,typ_1p20V_25C,hold,-0.299,-0.300,0.001
spi_cs_n,fast_1p32V_m40C,recovery,0.211,0.206,0.005
spi_cs_n,fast_1p32V_m40C,hold,-0.169,-0.170,0.001
spi_miso,slow_1p08V_125C,output setup,8.425,8.413,0.012
spi_miso,typ_1p20V_25C,output setup,5.132,5.126,0.006
spi_miso,fast_1p32V_m40C,output setup,3.387,3.383,0.004
spi_mosi,slow_1p08V_125C,setup,5.082,5.070,0.012
spi_mosi,slow_1p08V_125C,hold,-3.490,-3.490,0.000
spi_mosi,typ_1p20V_25C,setup,3.141,3.135,0.006
spi_mosi,typ_1p20V_25C,hold,-2.152,-2.152,0.000
spi_mosi,fast_1p32V_m40C,setup,2.061,2.056,0.005
spi_mosi,fast_1p32V_m40C,hold,-1.445,-1.445,0.000
