# ----------------------------------------------------------------------------
# port_reach.def : a register 30 um from the nearest group
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 103 STEP 54 270 ;
COMPONENTS 17 ;
    - u_ctrl.state_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 5022 5130 ) N ;
    - u_ctrl.state_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 19980 5130 ) N ;
    - u_ctrl.g_stage\[1\].count_reg SDFHx1_ASAP7_75t_R + PLACED ( 55026 28080 ) N ;
    - u_ctrl.gated_reg SDFHx1_ASAP7_75t_R + PLACED ( 13986 10530 ) FS ;
    - u_ctrl.next_state NAND2x1_ASAP7_75t_R + PLACED ( 6048 5400 ) FS ;
    - u_ctrl.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 11988 10260 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 15012 15120 ) N ;
    - spare_ctrl_0_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 9990 5130 ) N ;
    - spare_ctrl_0_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 10476 5400 ) FS ;
    - spare_ctrl_0_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10152 5130 ) N ;
    - spare_ctrl_0_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 9990 5400 ) FS ;
    - spare_ctrl_0_INVx1_0 INVx1_ASAP7_75t_R + PLACED ( 10314 5400 ) FS ;
    - spare_ctrl_1_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 27972 14040 ) N ;
    - spare_ctrl_1_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 28458 14310 ) FS ;
    - spare_ctrl_1_DFFHQNx1_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 28134 14040 ) N ;
    - spare_ctrl_1_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 27972 14310 ) FS ;
    - spare_ctrl_1_INVx1_0 INVx1_ASAP7_75t_R + PLACED ( 28296 14310 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 30000 30000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + PLACED ( 60000 20000 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_ctrl.state_reg\[0\] CLK ) ( u_ctrl.state_reg\[1\] CLK )
      ( u_ctrl.g_stage\[1\].count_reg CLK ) ( u_ctrl.u_gate.u_icg CLK ) ( spare_ctrl_0_DFFHQNx1_0 CLK )
      ( spare_ctrl_1_DFFHQNx1_0 CLK ) + USE CLOCK ;
    - u_ctrl.gclk ( u_ctrl.u_gate.u_icg GCLK ) ( u_ctrl.gated_reg CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_ctrl.state_reg\[0\] SE ) ( u_ctrl.state_reg\[1\] SE )
      ( u_ctrl.g_stage\[1\].count_reg SE ) ( u_ctrl.gated_reg SE ) ( u_ctrl.u_gate.u_icg SE ) + USE SIGNAL ;
    - u_ctrl.enable ( u_ctrl.state_reg\[0\] QN ) ( u_ctrl.u_gate.u_icg ENA ) ( u_ctrl.next_state A ) + USE SIGNAL ;
    - spare_ctrl_0_low_0 ( spare_ctrl_0_tie_0 L ) ( spare_ctrl_0_DFFHQNx1_0 D ) ( spare_ctrl_0_NAND2x1_0 A )
      ( spare_ctrl_0_NAND2x1_0 B ) + USE SIGNAL ;
    - spare_ctrl_0_low_1 ( spare_ctrl_0_tie_1 L ) ( spare_ctrl_0_INVx1_0 A ) + USE SIGNAL ;
    - spare_ctrl_1_low_0 ( spare_ctrl_1_tie_0 L ) ( spare_ctrl_1_DFFHQNx1_0 D ) ( spare_ctrl_1_NAND2x1_0 A )
      ( spare_ctrl_1_NAND2x1_0 B ) + USE SIGNAL ;
    - spare_ctrl_1_low_1 ( spare_ctrl_1_tie_1 L ) ( spare_ctrl_1_INVx1_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
