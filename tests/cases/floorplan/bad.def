VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1811 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 58590 FS DO 1811 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_bank fakeregfile_128x64 + FIXED ( 20000 10000 ) S ;
    - u_near BUFx2_ASAP7_75t_R + PLACED ( 29000 12000 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 50000 30000 ) N ;
    - u_loose SDFHx1_ASAP7_75t_L + PLACED ( 60000 30000 ) N ;
END COMPONENTS
PINS 5 ;
    - cand_data[0] + NET cand_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 30000 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 20000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41000 42 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_flop CLK ) ( u_loose CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop QN ) + USE SIGNAL ;
    - cand_data[0] ( PIN cand_data[0] ) ( u_near A ) + USE SIGNAL ;
END NETS
END DESIGN
