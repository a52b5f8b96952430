port,corner,check,liberty_ns,signoff_ns,margin_ns
in_sample[0],slow_1p08V_125C,setup,5.627,5.616,0.011
in_sample[0],slow_1p08V_125C,hold,-3.773,-3.773,0.000
in_sample[0],typ_1p20V_25C,setup,3.277,3.271,0.006
in_sample[0],typ_1p20V_25C,hold,-2.179,-2.180,0.001
in_sample[0],fast_1p32V_m40C,setup,2.046,2.043,0.003
in_sample[0],fast_1p32V_m40C,hold,-1.314,-1.314,0.000
in_sample[1],slow_1p08V_125C,setup,5.061,5.050,0.011
in_sample[1],slow_1p08V_125C,hold,-3.202,-3.202,0.000
in_sample[1],typ_1p20V_25C,setup,2.966,2.960,0.006
in_sample[1],typ_1p20V_25C,hold,-1.858,-1.859,0.001
in_sample[1],fast_1p32V_m40C,setup,1.858,1.854,0.004
in_sample[1],fast_1p32V_m40C,hold,-1.125,-1.126,0.001
in_sample[2],slow_1p08V_125C,setup,5.834,5.822,0.012
in_sample[2],slow_1p08V_125C,hold,-3.115,-3.116,0.001
in_sample[2],typ_1p20V_25C,setup,3.439,3.433,0.006
in_sample[2],typ_1p20V_25C,hold,-1.802,-1.802,0.000
in_sample[2],fast_1p32V_m40C,setup,2.178,2.174,0.004
in_sample[2],fast_1p32V_m40C,hold,-1.106,-1.107,0.001
in_sample[3],slow_1p08V_125C,setup,6.600,6.589,0.011
in_sample[3],slow_1p08V_125C,hold,-3.731,-3.731,0.000
in_sample[3],typ_1p20V_25C,setup,3.897,3.891,0.006
in_sample[3],typ_1p20V_25C,hold,-2.173,-2.174,0.001
in_sample[3],fast_1p32V_m40C,setup,2.479,2.475,0.004
in_sample[3],fast_1p32V_m40C,hold,-1.330,-1.331,0.001
in_sample[4],slow_1p08V_125C,setup,5.294,5.283,0.011
in_sample[4],slow_1p08V_125C,hold,-3.358,-3.359,0.001
in_sample[4],typ_1p20V_25C,setup,3.136,3.130,0.006
in_sample[4],typ_1p20V_25C,hold,-1.971,-1.972,0.001
in_sample[4],fast_1p32V_m40C,setup,1.982,1.978,0.004
in_sample[4],fast_1p32V_m40C,hold,-1.228,-1.228,0.000
in_sample[5],slow_1p08V_125C,setup,5.288,5.276,0.012
in_sample[5],slow_1p08V_125C,hold,-3.241,-3.242,0.001
in_sample[5],typ_1p20V_25C,setup,3.169,3.163,0.006
in_sample[5],typ_1p20V_25C,hold,-1.921,-1.921,0.000
in_sample[5],fast_1p32V_m40C,setup,2.037,2.033,0.004
in_sample[5],fast_1p32V_m40C,hold,-1.242,-1.242,0.000
in_sample[6],slow_1p08V_125C,setup,5.342,5.331,0.011
in_sample[6],slow_1p08V_125C,hold,-3.300,-3.301,0.001
in_sample[6],typ_1p20V_25C,setup,3.199,3.193,0.006
in_sample[6],typ_1p20V_25C,hold,-1.954,-1.955,0.001
in_sample[6],fast_1p32V_m40C,setup,2.053,2.049,0.004
in_sample[6],fast_1p32V_m40C,hold,-1.260,-1.260,0.000
in_sample[7],slow_1p08V_125C,setup,5.088,5.077,0.011
in_sample[7],slow_1p08V_125C,hold,-3.052,-3.052,0.000
in_sample[7],typ_1p20V_25C,setup,3.062,3.056,0.006
in_sample[7],typ_1p20V_25C,hold,-1.812,-1.812,0.000
in_sample[7],fast_1p32V_m40C,setup,1.973,1.969,0.004
in_sample[7],fast_1p32V_m40C,hold,-1.177,-1.177,0.000
in_sample[8],slow_1p08V_125C,setup,5.173,5.162,0.011
in_sample[8],slow_1p08V_125C,hold,-3.068,-3.069,0.001
in_sample[8],typ_1p20V_25C,setup,3.155,3.149,0.006
in_sample[8],typ_1p20V_25C,hold,-1.858,-1.859,0.001
in_sample[8],fast_1p32V_m40C,setup,2.056,2.052,0.004
in_sample[8],fast_1p32V_m40C,hold,-1.247,-1.247,0.000
in_sample[9],slow_1p08V_125C,setup,4.943,4.932,0.011
in_sample[9],slow_1p08V_125C,hold,-2.851,-2.851,0.000
in_sample[9],typ_1p20V_25C,setup,3.027,3.021,0.006
in_sample[9],typ_1p20V_25C,hold,-1.739,-1.740,0.001
in_sample[9],fast_1p32V_m40C,setup,1.981,1.977,0.004
in_sample[9],fast_1p32V_m40C,hold,-1.184,-1.184,0.000
in_valid,slow_1p08V_125C,setup,4.387,4.376,0.011
in_valid,slow_1p08V_125C,hold,-2.387,-2.388,0.001
in_valid,typ_1p20V_25C,setup,2.675,2.669,0.006
in_valid,typ_1p20V_25C,hold,-1.440,-1.441,0.001
in_valid,fast_1p32V_m40C,setup,1.741,1.737,0.004
in_valid,fast_1p32V_m40C,hold,-0.973,-0.973,0.000
lock,slow_1p08V_125C,setup,8.557,8.557,0.000
lock,typ_1p20V_25C,setup,5.280,5.279,0.001
lock,fast_1p32V_m40C,setup,3.593,3.593,0.000
out_clk,slow_1p08V_125C,early arrival,6.237,6.237,0.000
out_clk,typ_1p20V_25C,early arrival,3.923,3.922,0.001
out_clk,fast_1p32V_m40C,early arrival,2.750,2.750,0.000
out_field_sync,slow_1p08V_125C,output setup,10.021,9.812,0.209
out_field_sync,typ_1p20V_25C,output setup,6.257,6.117,0.140
out_field_sync,fast_1p32V_m40C,output setup,4.294,4.196,0.098
out_seg_sync,slow_1p08V_125C,output setup,10.285,10.076,0.209
out_seg_sync,typ_1p20V_25C,output setup,6.411,6.271,0.140
out_seg_sync,fast_1p32V_m40C,output setup,4.385,4.286,0.099
out_symbol[0],slow_1p08V_125C,output setup,9.401,9.209,0.192
out_symbol[0],typ_1p20V_25C,output setup,5.898,5.768,0.130
out_symbol[0],fast_1p32V_m40C,output setup,4.081,3.989,0.092
out_symbol[1],slow_1p08V_125C,output setup,9.334,9.142,0.192
out_symbol[1],typ_1p20V_25C,output setup,5.861,5.731,0.130
out_symbol[1],fast_1p32V_m40C,output setup,4.060,3.967,0.093
out_symbol[2],slow_1p08V_125C,output setup,9.262,9.069,0.193
out_symbol[2],typ_1p20V_25C,output setup,5.818,5.688,0.130
out_symbol[2],fast_1p32V_m40C,output setup,4.033,3.941,0.092
out_symbol[3],slow_1p08V_125C,output setup,9.244,9.051,0.193
out_symbol[3],typ_1p20V_25C,output setup,5.807,5.677,0.130
out_symbol[3],fast_1p32V_m40C,output setup,4.027,3.935,0.092
out_symbol[4],slow_1p08V_125C,output setup,9.320,9.127,0.193
out_symbol[4],typ_1p20V_25C,output setup,5.851,5.721,0.130
out_symbol[4],fast_1p32V_m40C,output setup,4.051,3.958,0.093
out_symbol[5],slow_1p08V_125C,output setup,10.522,10.313,0.209
out_symbol[5],typ_1p20V_25C,output setup,6.539,6.398,0.141
out_symbol[5],fast_1p32V_m40C,output setup,4.440,4.341,0.099
out_symbol[6],slow_1p08V_125C,output setup,9.893,9.685,0.208
out_symbol[6],typ_1p20V_25C,output setup,6.177,6.037,0.140
out_symbol[6],fast_1p32V_m40C,output setup,4.241,4.142,0.099
out_symbol[7],slow_1p08V_125C,output setup,10.060,9.868,0.192
out_symbol[7],typ_1p20V_25C,output setup,6.279,6.148,0.131
out_symbol[7],fast_1p32V_m40C,output setup,4.304,4.212,0.092
out_valid,slow_1p08V_125C,output setup,10.306,10.097,0.209
out_valid,typ_1p20V_25C,output setup,6.426,6.285,0.141
out_valid,fast_1p32V_m40C,output setup,4.394,4.295,0.099
rst_n,slow_1p08V_125C,setup,1.364,1.352,0.012
rst_n,typ_1p20V_25C,setup,0.816,0.810,0.006
rst_n,fast_1p32V_m40C,setup,0.515,0.512,0.003
spi_cs_n,slow_1p08V_125C,recovery,0.864,0.851,0.013
spi_cs_n,slow_1p08V_125C,hold,-0.771,-0.771,0.000
spi_cs_n,typ_1p20V_25C,recovery,0.493,0.486,0.007
spi_cs_n,typ_1p20V_25C,hold,-0.436,-0.437,0.001
spi_cs_n,fast_1p32V_m40C,recovery,0.303,0.298,0.005
spi_cs_n,fast_1p32V_m40C,hold,-0.271,-0.271,0.000
spi_miso,slow_1p08V_125C,output setup,8.301,8.289,0.012
spi_miso,typ_1p20V_25C,output setup,5.063,5.057,0.006
spi_miso,fast_1p32V_m40C,output setup,3.351,3.347,0.004
spi_mosi,slow_1p08V_125C,setup,4.897,4.886,0.011
spi_mosi,slow_1p08V_125C,hold,-3.259,-3.260,0.001
spi_mosi,typ_1p20V_25C,setup,3.037,3.031,0.006
spi_mosi,typ_1p20V_25C,hold,-2.025,-2.026,0.001
spi_mosi,fast_1p32V_m40C,setup,2.001,1.997,0.004
spi_mosi,fast_1p32V_m40C,hold,-1.376,-1.377,0.001
