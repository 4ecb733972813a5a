# ----------------------------------------------------------------------------
# brx_port_bad_floorplan.def : partition layout that breaks the floorplan rules
# ----------------------------------------------------------------------------
# The outline is short, the record SRAMs face west on the east edge, the
# preamble buffer sits in the north, pins leave on the wrong edges and one flop
# was never swapped for its scan twin. scripts/check_floorplan.py must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brx_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 140000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 139200 FS DO 1600 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_rec_taps fakeram_256x128 + FIXED ( 72000 40000 ) N ;
    - u_rec_misc fakeram_256x64 + FIXED ( 72000 0 ) N ;
    - u_prebuf fakeregfile_128x64 + FIXED ( 40000 100000 ) FN ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 71500 40500 ) N ;
    - u_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 20000 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70000 ) N ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60000 139958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + FIXED ( 89958 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 89958 21000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 22000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -40000 -144 ) ( 40000 144 )
        + FIXED ( 45000 70000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) + USE SIGNAL ;
    - adc_data[0] ( PIN adc_data[0] ) ( u_flop_1 D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_flop_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_buf_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
