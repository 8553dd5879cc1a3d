VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eru_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 141080 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 1831 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 540 100170 N DO 1831 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - bank0 fakeregfile_128x64 + FIXED ( 540 540 ) FN ;
    - bank1 fakeregfile_128x64 + FIXED ( 540 34140 ) FN ;
    - bank2 fakeregfile_128x64 + FIXED ( 28900 540 ) N ;
    - bank3 fakeregfile_128x64 + FIXED ( 28900 34140 ) N ;
    - logic0 LOGIC_BLOCK + PLACED ( 40000 540 ) N ;
    - logic1 LOGIC_BLOCK + PLACED ( 40000 25040 ) N ;
    - logic2 LOGIC_BLOCK + PLACED ( 40000 49540 ) N ;
    - logic3 LOGIC_BLOCK + PLACED ( 40000 74040 ) N ;
    - logic4 LOGIC_BLOCK + PLACED ( 60000 540 ) N ;
    - logic5 LOGIC_BLOCK + PLACED ( 60000 25040 ) N ;
    - logic6 LOGIC_BLOCK + PLACED ( 60000 49540 ) N ;
    - logic7 LOGIC_BLOCK + PLACED ( 60000 74040 ) N ;
    - logic8 LOGIC_BLOCK + PLACED ( 79000 540 ) N ;
    - logic9 LOGIC_BLOCK + PLACED ( 8900 67776 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -49000 -144 ) ( 49000 144 )
        + FIXED ( 50000 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 85000 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 90000 ) N ;
    - ret_data[0] + NET ret_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 95000 ) N ;
    - nreq_valid + NET nreq_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 141038 ) N ;
    - nrsp_data[0] + NET nrsp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + PLACED ( 30000 141038 ) N ;
END PINS
BLOCKAGES 3 ;
    - LAYER M4 RECT ( 0 101080 ) ( 100000 141080 ) ;
    - LAYER M6 RECT ( 0 101080 ) ( 100000 141080 ) ;
    - PLACEMENT RECT ( 0 101080 ) ( 100000 141080 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 3000 540 ) ( 3000 100440 )
      NEW M6 288 + SHAPE STRIPE ( 540 50000 ) ( 99414 50000 ) ;
END SPECIALNETS
END DESIGN
