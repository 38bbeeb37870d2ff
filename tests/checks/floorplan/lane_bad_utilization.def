VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ats_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 40000 ) ;
ROW ROW_0 core 1000 1000 N DO 888 BY 144 STEP 54 270 ;
COMPONENTS 12 ;
- u_inter0 fakeregfile_small + FIXED ( 1000 2000 ) FN ;
- u_level0 fakeregfile_small + FIXED ( 40952 2000 ) N ;
- u_logic0 BLOCKOFCELLS + PLACED ( 12000 2000 ) N ;
- u_logic1 BLOCKOFCELLS + PLACED ( 22000 2000 ) N ;
- u_logic2 BLOCKOFCELLS + PLACED ( 12000 13000 ) N ;
- u_logic3 BLOCKOFCELLS + PLACED ( 22000 13000 ) N ;
- u_logic4 BLOCKOFCELLS + PLACED ( 12000 24000 ) N ;
- u_logic5 BLOCKOFCELLS + PLACED ( 22000 24000 ) N ;
- u_logic6 BLOCKOFCELLS + PLACED ( 32000 13000 ) N ;
- u_logic7 BLOCKOFCELLS + PLACED ( 32000 24000 ) N ;
- u_tap0 TAPCELL + FIXED ( 1000 1000 ) N ;
- u_fill0 FILLER + PLACED ( 1108 1000 ) N ;
END COMPONENTS
PINS 3 ;
- cand_valid + NET cand_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 49988 20000 ) N ;
- cost_valid + NET cost_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 49988 21000 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M6 ( -150 -19000 ) ( 150 19000 ) + FIXED ( 25000 20000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M5 120 + SHAPE STRIPE ( 10000 1000 ) ( 10000 39000 )
  NEW M6 288 + SHAPE STRIPE ( 25000 1000 ) ( 25000 39000 ) ;
END SPECIALNETS
NETS 1 ;
- cand_valid ( PIN cand_valid ) ( u_logic7 A )
  + ROUTED M4 ( 49988 20000 ) ( 40000 * ) VIA45 ( * 30000 )
  NEW M4 ( 40000 30000 ) ( 32100 * ) ;
END NETS
END DESIGN
