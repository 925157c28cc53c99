VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 30240 ) ;
ROW ROW_0 CoreSite 4800 5670 N DO 64 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 9450 FS DO 64 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 13230 N DO 64 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - clock_root sg13g2_buf_4 + PLACED ( 4800 5670 ) N ;
    - clock_leaf sg13g2_buf_1 + PLACED ( 24000 5670 ) N ;
    - fill_west sg13g2_fill_1 + PLACED ( 4800 9450 ) FS ;
    - flop_padded sg13g2_sdfrbpq_1 + PLACED ( 5280 9450 ) FS ;
    - flop_abutted sg13g2_sdfrbpq_1 + PLACED ( 5280 13230 ) N ;
    - gate_abutting sg13g2_nand2_1 + PLACED ( 22080 13230 ) N ;
    - tie sg13g2_tiehi + PLACED ( 30000 13230 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal4 ( -100 0 ) ( 100 400 ) + PLACED ( 2000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 1000 + SHAPE STRIPE ( 2000 9240 ) ( 38000 9240 ) ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK
      + ROUTED Metal4 ( 2000 200 ) ( * 7350 ) Via3_XX
      NEW Metal4 ( 2000 7350 ) ( 5200 * ) Via3_XX ;
    - clock_trunk ( clock_root X ) ( clock_leaf A ) + USE CLOCK
      + ROUTED Metal2 ( 8000 7000 ) ( 24300 * ) ;
    - clock_leaf_net ( clock_leaf X ) ( flop_padded CLK ) ( flop_abutted CLK ) + USE CLOCK
      + ROUTED Metal2 ( 25400 7000 ) ( * 14500 )
      NEW Metal2 ( 25400 11000 ) ( 6000 * ) ;
    - data ( flop_abutted Q ) ( gate_abutting A ) + USE SIGNAL
      + ROUTED Metal5 ( 10000 16800 ) ( 20000 * ) ;
    - data_free ( flop_padded Q ) ( gate_abutting B ) + USE SIGNAL
      + ROUTED Metal5 ( 10000 17640 ) ( 20000 * ) ;
    - high ( tie L_HI ) ( flop_padded RESET_B ) ( flop_abutted RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
