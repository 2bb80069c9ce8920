VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 60000 N DO 3500 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - bank_0 fakeram7_256x256 + FIXED ( 160000 12000 ) N ;
    - bank_1 fakeram7_256x256 + FIXED ( 110000 12000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - flop_c DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - hint_valid + NET hint_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 20000 42 ) N ;
    - flash_cpl_valid + NET flash_cpl_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 40000 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 60000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M9 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 30000 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - link_0 ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL ;
END NETS
END DESIGN
