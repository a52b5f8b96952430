VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN karibib ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400000 2400000 ) ;
ROW ROW_0 CoreSite 390000 390000 N DO 3375 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 390000 2006220 FS DO 3375 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 1000320 1001160 N DO 40 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 1300320 1001160 N DO 14 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
- u_core/u_inbuf/u_mem_0/u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 400000 600000 ) E ;
- u_core/u_outbuf/u_mem_0/u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1590000 1000000 ) N ;
- u_core/u_sync_prof/u_profile_mem/u_sram RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 700000 1810000 ) N ;
- u_core/u_reloc/u_save_mem/u_sram RM_IHPSG13_1P_512x16_c2_bm_bist + FIXED ( 1000000 400000 ) FS ;
- u_core/u_equalizer/inverter sg13g2_inv_1 + PLACED ( 1580160 1000620 ) N ;
- u_core/u_equalizer/state_reg sg13g2_sdfrbpq_1 + PLACED ( 1000320 1001160 ) N ;
- DECAP_0 sg13g2_decap_8 + PLACED ( 1300320 1001160 ) N ;
- DECAP_1 sg13g2_decap_8 + PLACED ( 1303680 1001160 ) N ;
- pad_in_clk sg13g2_IOPadIn + FIXED ( 2080000 1000000 ) W ;
- pad_out_clk sg13g2_IOPadOut16mA + FIXED ( 2080000 1200000 ) W ;
- pad_vdd_w0 sg13g2_IOPadVdd + FIXED ( 1000000 2080000 ) FS ;
END COMPONENTS
PINS 2 ;
- in_clk + NET in_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2300000 1040000 ) N ;
- out_clk + NET out_clk + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 2258500 1240000 ) N ;
END PINS
NETS 2 ;
- in_clk ( PIN in_clk ) ( pad_in_clk pad ) + USE SIGNAL ;
- out_clk ( PIN out_clk ) ( pad_out_clk pad ) + USE SIGNAL ;
END NETS
END DESIGN
