VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pag ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 140000 ) ;
COMPONENTS 4 ;
    - g_bank\[0\].u_bank.u_payload_0.u_macro fakeregfile_64x64 + FIXED ( 20000 10000 ) N ;
    - g_bank\[0\].u_bank.u_payload_1.u_macro fakeregfile_64x64 + FIXED ( 60000 100000 ) E ;
    - g_bank\[0\].u_bank.u_payload_2.u_macro fakeregfile_64x64 + FIXED ( 69000 100000 ) N ;
    - u_egress.u_peer_table.u_macro fakeram7_128x64 + FIXED ( 150000 80000 ) FN ;
END COMPONENTS
PINS 3 ;
    - sa_valid + NET sa_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 400 )
        + PLACED ( 50000 200 ) N ;
    - sa_ready + NET sa_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 400 )
        + PLACED ( 40000 200 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 100000 200 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) + USE CLOCK
      + ROUTED M8 ( 100000 200 ) ( 100000 5000 ) ;
END NETS
END DESIGN
