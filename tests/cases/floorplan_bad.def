# Partition floorplan with a turned macro, a pin on the wrong edge and a broken chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eu_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 150000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 147570 FS DO 3660 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_bank0_low fakeram_256x128 + FIXED ( 10000 2160 ) W ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 100008 100170 ) N ;
END COMPONENTS
PINS 2 ;
    - alu_src0[0] + NET alu_src0[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 50004 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 60012 0 ) N ;
END PINS
NETS 2 ;
    - alu_src0[0] ( PIN alu_src0[0] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SI ) + USE SIGNAL ;
END NETS
END DESIGN
