# ----------------------------------------------------------------------------
# floorplan_bad.def: placed sdm that breaks the floorplan rules
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sdm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209520 141210 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3800 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_bank fakeregfile_32x46 + FIXED ( 142992 37008 ) FN ;
    - u_store fakeram_256x128 + FIXED ( 26082 54816 ) S ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 100008 20250 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 110008 20250 ) N ;
END COMPONENTS
PINS 4 ;
    - eq_valid + NET eq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 209508 70000 ) W ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 90000 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 95000 12 ) N ;
END PINS
NETS 4 ;
    - eq_valid ( PIN eq_valid ) ( u_flop D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
