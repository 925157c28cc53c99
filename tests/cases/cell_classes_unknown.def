VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN classes_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 30240 ) ;
ROW ROW_0 CoreSite 4800 5670 N DO 64 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - launch sg13g2_sdfrbpq_1 + PLACED ( 4800 5670 ) N ;
    - capture sg13g2_sdfrbpq_1 + PLACED ( 16320 5670 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 27840 5670 ) N ;
    - spare_buffer sg13g2_buf_1 + PLACED ( 32640 5670 ) N ;
    - fill_east sg13g2_fill_1 + PLACED ( 35520 5670 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( launch CLK ) ( capture CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( launch RESET_B ) ( capture RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( launch SCE ) ( capture SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( launch D ) ( launch SCD ) + USE SIGNAL ;
    - launch_q ( launch Q ) ( capture D ) ( hold1 A ) + USE SIGNAL ;
    - launch_held ( hold1 X ) ( capture SCD ) + USE SIGNAL ;
    - capture_q ( capture Q ) ( spare_buffer A ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( spare_buffer X ) + USE SIGNAL ;
END NETS
END DESIGN
