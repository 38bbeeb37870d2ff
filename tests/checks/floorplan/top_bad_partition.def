VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ats_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 150000 ) ;
ROW ROW_0 core 2000 2000 N DO 5481 BY 540 STEP 54 270 ;
COMPONENTS 9 ;
- u_lane0 ats_lane + FIXED ( 40000 80000 ) N ;
- u_lane2 ats_lane + FIXED ( 40000 18000 ) FS ;
- u_template ats_template + FIXED ( 112000 30000 ) N ;
- u_lane1 ats_lane + FIXED ( 184000 80000 ) N ;
- u_lane3 ats_lane + FIXED ( 184000 18000 ) S ;
- u_res0 fakeregfile_small + FIXED ( 4000 60000 ) FN ;
- u_res1 fakeregfile_small + FIXED ( 4000 72000 ) FN ;
- u_packer BLOCKOFCELLS + PLACED ( 260000 60000 ) N ;
- u_decision BLOCKOFCELLS + PLACED ( 130000 10000 ) N ;
END COMPONENTS
PINS 8 ;
- ip_res_valid + NET ip_res_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 70000 ) N ;
- ec_valid + NET ec_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 299988 70000 ) N ;
- reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 150000 149988 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 160000 149988 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 161000 149988 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 140000 149988 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 141000 149988 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M9 ( -8000 -8000 ) ( 8000 8000 ) + FIXED ( 100000 100000 ) N ;
END PINS
BLOCKAGES 2 ;
- PLACEMENT RECT ( 275000 125000 ) ( 300000 150000 ) ;
- LAYER M9 RECT ( 275000 125000 ) ( 300000 150000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 2000 100000 ) ( 298000 100000 )
  NEW M9 1600 + SHAPE STRIPE ( 2000 140000 ) ( 274000 140000 ) ;
END SPECIALNETS
NETS 1 ;
- ec_valid ( PIN ec_valid ) ( u_packer A )
  + ROUTED M7 ( 299988 70000 ) ( 260100 * ) ;
END NETS
END DESIGN
