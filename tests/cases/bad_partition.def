VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lhe_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_bank fakeregfile_128x64 + FIXED ( 1000 5000 ) E ;
    - u_flop SDFHx1_ASAP7_75t_SL + PLACED ( 2000 540 ) N ;
    - u_gate AND2x2_ASAP7_75t_SL + PLACED ( 9000 540 ) N ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 12000 810 ) FS ;
END COMPONENTS
PINS 3 ;
    - ev_cmd_valid + NET ev_cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31000 40000 ) N ;
END PINS
NETS 3 ;
    - ev_cmd_valid ( PIN ev_cmd_valid ) ( u_gate A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
