# Partition pins with sum_valid deliberately on the south edge.
# check_floorplan.py must fail its pins check on this file.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uora_ant ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 95040 163080 ) ;
PINS 3 ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + PLACED ( 2016 163056 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + PLACED ( 47520 163056 ) N ;
    - sum_valid + NET sum_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -24 ) ( 24 24 )
        + PLACED ( 48480 24 ) N ;
END PINS
NETS 3 ;
    - smp_valid ( PIN smp_valid ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - sum_valid ( PIN sum_valid ) + USE SIGNAL ;
END NETS
END DESIGN
