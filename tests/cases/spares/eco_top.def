# ----------------------------------------------------------------------------
# eco_top.def : three spares of lanes 0 and 1 taken off their ties into the lane logic
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3660 BY 140 STEP 54 270 ;
COMPONENTS 28 ;
    - u_packer.gen_lane\[0\].beat_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 19980 10260 ) N ;
    - u_packer.gen_lane\[0\].beat_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 22032 30240 ) N ;
    - u_packer.gen_lane\[1\].beat_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 119988 10260 ) N ;
    - u_packer.gen_lane\[1\].beat_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 122040 30240 ) N ;
    - u_grant.desc_reg SDFHx1_ASAP7_75t_R + PLACED ( 70038 20250 ) N ;
    - u_ring.node_reg SDFHx1_ASAP7_75t_R + PLACED ( 150012 20250 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 99954 38070 ) N ;
    - clkbuf_0_ring_clk BUFx4_ASAP7_75t_R + PLACED ( 159948 38070 ) N ;
    - spare_lane0_0_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 20034 20250 ) N ;
    - spare_lane0_0_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 20358 20250 ) N ;
    - spare_lane0_0_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 20196 20250 ) N ;
    - spare_lane0_0_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 20034 20520 ) FS ;
    - spare_lane0_0_BUFx8_0 BUFx8_ASAP7_75t_R + PLACED ( 20358 20520 ) FS ;
    - spare_lane1_0_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 120042 20250 ) N ;
    - spare_lane1_0_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 120366 20250 ) N ;
    - spare_lane1_0_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 120204 20250 ) N ;
    - spare_lane1_0_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 120042 20520 ) FS ;
    - spare_lane1_0_BUFx8_0 BUFx8_ASAP7_75t_R + PLACED ( 120366 20520 ) FS ;
    - spare_desc_0_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 69984 21060 ) N ;
    - spare_desc_0_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 70308 21060 ) N ;
    - spare_desc_0_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 70146 21060 ) N ;
    - spare_desc_0_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 69984 21330 ) FS ;
    - spare_desc_0_BUFx8_0 BUFx8_ASAP7_75t_R + PLACED ( 70308 21330 ) FS ;
    - spare_ring_0_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 149958 21060 ) N ;
    - spare_ring_0_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 150282 21060 ) N ;
    - spare_ring_0_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 150120 21060 ) N ;
    - spare_ring_0_NOR2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 149958 21330 ) FS ;
    - spare_ring_0_BUFx8_0 BUFx8_ASAP7_75t_R + PLACED ( 150282 21330 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 100008 40000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 160002 40000 ) N ;
END PINS
NETS 19 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_packer.gen_lane\[0\].beat_reg\[0\] CLK ) ( u_packer.gen_lane\[0\].beat_reg\[1\] CLK )
      ( u_packer.gen_lane\[1\].beat_reg\[0\] CLK ) ( u_packer.gen_lane\[1\].beat_reg\[1\] CLK ) ( u_grant.desc_reg CLK )
      ( spare_lane0_0_DFFHQNx1_0 CLK ) ( spare_lane1_0_DFFHQNx1_0 CLK ) ( spare_desc_0_DFFHQNx1_0 CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( clkbuf_0_ring_clk A ) + USE CLOCK ;
    - clknet_0_ring_clk ( clkbuf_0_ring_clk Y ) ( u_ring.node_reg CLK ) ( spare_ring_0_DFFHQNx1_0 CLK ) + USE CLOCK ;
    - spare_lane0_0_low_0 ( spare_lane0_0_tie_0 L ) ( spare_lane0_0_DFFHQNx1_0 D ) + USE SIGNAL ;
    - spare_lane0_0_low_1 ( spare_lane0_0_tie_1 L ) + USE SIGNAL ;
    - spare_lane1_0_low_0 ( spare_lane1_0_tie_0 L ) ( spare_lane1_0_DFFHQNx1_0 D ) + USE SIGNAL ;
    - spare_lane1_0_low_1 ( spare_lane1_0_tie_1 L ) ( spare_lane1_0_BUFx8_0 A ) + USE SIGNAL ;
    - spare_desc_0_low_0 ( spare_desc_0_tie_0 L ) ( spare_desc_0_DFFHQNx1_0 D ) ( spare_desc_0_NOR2x1_0 A )
      ( spare_desc_0_NOR2x1_0 B ) + USE SIGNAL ;
    - spare_desc_0_low_1 ( spare_desc_0_tie_1 L ) ( spare_desc_0_BUFx8_0 A ) + USE SIGNAL ;
    - spare_ring_0_low_0 ( spare_ring_0_tie_0 L ) ( spare_ring_0_DFFHQNx1_0 D ) ( spare_ring_0_NOR2x1_0 A )
      ( spare_ring_0_NOR2x1_0 B ) + USE SIGNAL ;
    - spare_ring_0_low_1 ( spare_ring_0_tie_1 L ) ( spare_ring_0_BUFx8_0 A ) + USE SIGNAL ;
    - u_packer.gen_lane\[0\].beat_q\[0\] ( u_packer.gen_lane\[0\].beat_reg\[0\] QN ) ( spare_lane0_0_NOR2x1_0 A ) + USE SIGNAL ;
    - u_packer.gen_lane\[0\].beat_q\[1\] ( u_packer.gen_lane\[0\].beat_reg\[1\] QN ) ( spare_lane0_0_NOR2x1_0 B ) + USE SIGNAL ;
    - eco1_lane0_idle ( spare_lane0_0_NOR2x1_0 Y ) ( spare_lane0_0_BUFx8_0 A ) + USE SIGNAL ;
    - eco1_lane0_idle_buf ( spare_lane0_0_BUFx8_0 Y ) ( u_packer.gen_lane\[0\].beat_reg\[0\] D ) + USE SIGNAL ;
    - u_packer.gen_lane\[1\].beat_q\[0\] ( u_packer.gen_lane\[1\].beat_reg\[0\] QN ) ( spare_lane1_0_NOR2x1_0 A ) + USE SIGNAL ;
    - u_packer.gen_lane\[1\].beat_q\[1\] ( u_packer.gen_lane\[1\].beat_reg\[1\] QN ) ( spare_lane1_0_NOR2x1_0 B ) + USE SIGNAL ;
    - eco1_lane1_idle ( spare_lane1_0_NOR2x1_0 Y ) ( u_packer.gen_lane\[1\].beat_reg\[1\] D ) + USE SIGNAL ;
END NETS
END DESIGN
