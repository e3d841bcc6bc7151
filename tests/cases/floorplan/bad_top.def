VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chiffon_vtf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 240000 ) ;
ROW ROW_0 asap7sc7p5t 100000 1080 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 12000 30240 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- u_lane0 vtf_lane + FIXED ( 10000 20000 ) N ;
- u_lane1 vtf_lane + FIXED ( 240000 20000 ) N ;
- u_lane2 vtf_lane + FIXED ( 10000 140000 ) N ;
- u_lane3 vtf_lane + FIXED ( 240000 140000 ) FN ;
- u_dedupe vtf_dedupe + FIXED ( 164000 20000 ) N ;
- r0 SDFHx1_ASAP7_75t_L + PLACED ( 100000 1080 ) N ;
- r1 SDFHx1_ASAP7_75t_SL + PLACED ( 120000 1080 ) N ;
- r2 DFFHQNx1_ASAP7_75t_L + PLACED ( 140000 1080 ) N ;
- b0 BUFx2_ASAP7_75t_SL + PLACED ( 160000 1080 ) N ;
- b1 BUFx2_ASAP7_75t_SL + PLACED ( 50000 30240 ) FS ;
END COMPONENTS
PINS 9 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -24 -24 ) ( 24 24 )
    + PLACED ( 0 100000 ) N ;
- reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -24 -24 ) ( 24 24 )
    + PLACED ( 0 110000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -24 -24 ) ( 24 24 )
    + PLACED ( 0 120000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -24 -24 ) ( 24 24 )
    + PLACED ( 0 130000 ) N ;
- smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -24 -24 ) ( 24 24 )
    + PLACED ( 90000 0 ) N ;
- smp_data[1] + NET smp_data[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -24 -24 ) ( 24 24 )
    + PLACED ( 80000 0 ) N ;
- rec_data[0] + NET rec_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -24 -24 ) ( 24 24 )
    + PLACED ( 50000 0 ) N ;
- m_axi_wdata[0] + NET m_axi_wdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M8 ( -24 -24 ) ( 24 24 )
    + PLACED ( 300000 0 ) N ;
- s_axil_rdata[0] + NET s_axil_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -24 -24 ) ( 24 24 )
    + PLACED ( 350000 0 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 25000 0 ) ( 25000 240000 ) ;
END SPECIALNETS
NETS 8 ;
- core_clk ( PIN core_clk ) ( r0 CLK ) ( r2 CLK ) ( u_lane0 core_clk ) + USE SIGNAL ;
- reg_clk ( PIN reg_clk ) ( r1 CLK ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( r0 SI ) + USE SIGNAL ;
- chain_0 ( r0 QN ) ( r1 SI ) + USE SIGNAL ;
- chain_1 ( r1 QN ) ( b0 A ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( b0 Y ) + USE SIGNAL
  + ROUTED M8 ( 160000 1080 ) ( 300000 * ) ;
- smp_data[0] ( PIN smp_data[0] ) ( r2 D ) + USE SIGNAL ;
- smp_data[1] ( PIN smp_data[1] ) ( b1 A ) + USE SIGNAL ;
END NETS
END DESIGN
