# =============================================================================
# clock_chain.def : one register 16 buffers later than the other
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ild ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56160 2160 ) ;

ROW ROW_0 asap7sc7p5t 540 540 N DO 1020 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1020 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 1020 BY 1 STEP 54 0 ;

COMPONENTS 19 ;
    - early_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - stage_1 BUFx2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - stage_2 BUFx2_ASAP7_75t_R + PLACED ( 5400 540 ) N ;
    - stage_3 BUFx2_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
    - stage_4 BUFx2_ASAP7_75t_R + PLACED ( 11880 540 ) N ;
    - stage_5 BUFx2_ASAP7_75t_R + PLACED ( 15120 540 ) N ;
    - stage_6 BUFx2_ASAP7_75t_R + PLACED ( 18360 540 ) N ;
    - stage_7 BUFx2_ASAP7_75t_R + PLACED ( 21600 540 ) N ;
    - stage_8 BUFx2_ASAP7_75t_R + PLACED ( 24840 540 ) N ;
    - stage_9 BUFx2_ASAP7_75t_R + PLACED ( 28080 540 ) N ;
    - stage_10 BUFx2_ASAP7_75t_R + PLACED ( 31320 540 ) N ;
    - stage_11 BUFx2_ASAP7_75t_R + PLACED ( 34560 540 ) N ;
    - stage_12 BUFx2_ASAP7_75t_R + PLACED ( 37800 540 ) N ;
    - stage_13 BUFx2_ASAP7_75t_R + PLACED ( 41040 540 ) N ;
    - stage_14 BUFx2_ASAP7_75t_R + PLACED ( 44280 540 ) N ;
    - stage_15 BUFx2_ASAP7_75t_R + PLACED ( 47520 540 ) N ;
    - stage_16 BUFx2_ASAP7_75t_R + PLACED ( 50760 540 ) N ;
    - late_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 540 ) N ;
    - ring_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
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

NETS 18 ;
    - clk ( PIN clk ) ( early_reg CLK ) ( stage_1 A ) + USE CLOCK ;
    - chain_1 ( stage_1 Y ) ( stage_2 A ) + USE CLOCK ;
    - chain_2 ( stage_2 Y ) ( stage_3 A ) + USE CLOCK ;
    - chain_3 ( stage_3 Y ) ( stage_4 A ) + USE CLOCK ;
    - chain_4 ( stage_4 Y ) ( stage_5 A ) + USE CLOCK ;
    - chain_5 ( stage_5 Y ) ( stage_6 A ) + USE CLOCK ;
    - chain_6 ( stage_6 Y ) ( stage_7 A ) + USE CLOCK ;
    - chain_7 ( stage_7 Y ) ( stage_8 A ) + USE CLOCK ;
    - chain_8 ( stage_8 Y ) ( stage_9 A ) + USE CLOCK ;
    - chain_9 ( stage_9 Y ) ( stage_10 A ) + USE CLOCK ;
    - chain_10 ( stage_10 Y ) ( stage_11 A ) + USE CLOCK ;
    - chain_11 ( stage_11 Y ) ( stage_12 A ) + USE CLOCK ;
    - chain_12 ( stage_12 Y ) ( stage_13 A ) + USE CLOCK ;
    - chain_13 ( stage_13 Y ) ( stage_14 A ) + USE CLOCK ;
    - chain_14 ( stage_14 Y ) ( stage_15 A ) + USE CLOCK ;
    - chain_15 ( stage_15 Y ) ( stage_16 A ) + USE CLOCK ;
    - chain_16 ( stage_16 Y ) ( late_reg CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( ring_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
