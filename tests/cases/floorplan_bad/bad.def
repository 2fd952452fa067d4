VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bawku_tg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 40500 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 10800 N DO 1200 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - g_bank\[0\].u_bank.u_timer.u_ram.u_macro fakeregfile_64x64 + FIXED ( 20000 6000 ) FS ;
    - g_bank\[0\].u_bank.u_pick.cand_first\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 2160 270 ) FS ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
END COMPONENTS
PINS 4 ;
    - east0_valid + NET east0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32000 40458 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34000 42 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_bank\[0\].u_bank.u_pick.cand_first\[0\] D ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( g_bank\[0\].u_bank.u_pick.cand_first\[0\] CLK ) + USE SIGNAL ;
    - east0_valid ( PIN east0_valid ) ( g_bank\[0\].u_bank.u_pick.cand_first\[0\] QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL
      + ROUTED M8 ( 32000 40458 ) ( 32000 30000 ) ;
END NETS
END DESIGN
