VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 400000 ) ;
COMPONENTS 2 ;
    - way_north fakeram7_2048x39 + FIXED ( 0 200000 ) FS ;
    - way_south fakeram7_2048x39 + FIXED ( 10000 0 ) N ;
END COMPONENTS
PINS 2 ;
    - cl0_req_valid + NET cl0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 100000 5000 ) N ;
    - fl_rx_valid + NET fl_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 50000 400000 ) N ;
END PINS
NETS 2 ;
    - cl0_req_valid ( PIN cl0_req_valid ) + USE SIGNAL ;
    - fl_rx_valid ( PIN fl_rx_valid ) + USE SIGNAL ;
END NETS
END DESIGN
