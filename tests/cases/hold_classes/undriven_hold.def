VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 5 ;
    - launch SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - capture SDFHx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5400 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6480 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6108 42 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( launch CLK ) ( capture CLK ) + USE SIGNAL ;
    - launch_q ( launch QN ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - net2 ( hold2 Y ) ( capture SI ) + USE SIGNAL ;
    - net3 ( hold3 A ) + USE SIGNAL ;
    - net4 ( hold3 Y ) ( capture D ) + USE SIGNAL ;
END NETS
END DESIGN
