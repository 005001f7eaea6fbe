# =============================================================================
# rule_faults.def : small routed layout breaking each manufacturability rule
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ild ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 4320 ) ;

ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 180 BY 1 STEP 54 0 ;

# Tree and registers
COMPONENTS 10 ;
    - clock_root BUFx4_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - data_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 540 ) N ;
    - clock_gate ICGx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - ring_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 2052 1620 ) N ;
    - dense_padded AO222x2_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - fill FILLERxp5_ASAP7_75t_R + PLACED ( 2808 1620 ) N ;
    - spaced_inverter INVx1_ASAP7_75t_R + PLACED ( 2862 1620 ) N ;
    - dense_crowded AO222x2_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
    - crowding_inverter INVx1_ASAP7_75t_R + PLACED ( 4968 1620 ) N ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 200 )
        + PLACED ( 1296 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 200 )
        + PLACED ( 1104 0 ) N ;
END PINS

# Trunk from the pin on M7 and M6, with the via stack at the buffer allowed
# Trunk from the buffer to the clock gate on M4 and M5, which is the fault
# Leaf nets on M2 and M3, allowed
# Signal on the reserved M7 track at x = 2.256 um (track 35)
NETS 5 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK
      + ROUTED M7 ( 1296 200 ) ( * 675 ) VIA67
        NEW M6 ( 1296 675 ) ( 1116 * ) VIA56
        NEW M5 ( 1116 675 ) VIA45
        NEW M4 ( 1116 675 ) VIA34
        NEW M3 ( 1116 675 ) VIA23
        NEW M2 ( 1116 675 ) VIA12 ;
    - clock_trunk ( clock_root Y ) ( clock_gate CLK ) + USE CLOCK
      + ROUTED M1 ( 1400 675 ) VIA12
        NEW M2 ( 1400 675 ) VIA23
        NEW M3 ( 1400 675 ) VIA34
        NEW M4 ( 1400 675 ) ( 5800 * ) VIA45
        NEW M5 ( 5800 675 ) ( * 1233 ) VIA45
        NEW M4 ( 5800 1233 ) VIA34
        NEW M3 ( 5800 1233 ) VIA23 ;
    - gated_clock ( clock_gate GCLK ) ( data_reg CLK ) + USE CLOCK
      + ROUTED M1 ( 6336 1152 ) VIA12
        NEW M2 ( 6336 1152 ) ( 6570 * ) VIA23
        NEW M3 ( 6570 1152 ) ( * 700 ) VIA23
        NEW M2 ( 6570 700 ) VIA12 ;
    - ring_clk ( PIN ring_clk ) ( ring_reg CLK ) + USE CLOCK
      + ROUTED M7 ( 1104 200 ) ( * 1215 ) VIA67
        NEW M6 ( 1104 1215 ) ( 1170 * ) VIA56
        NEW M5 ( 1170 1215 ) VIA45
        NEW M4 ( 1170 1215 ) VIA34
        NEW M3 ( 1170 1215 ) VIA23
        NEW M2 ( 1170 1215 ) VIA12 ;
    - crossbar_select ( dense_padded Y ) ( spaced_inverter A )
      + ROUTED M7 ( 2256 1700 ) ( * 3000 ) ;
END NETS
END DESIGN
