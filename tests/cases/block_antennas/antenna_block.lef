VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO antenna_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN antenna_block 0 0 ;
  SIZE 20 BY 20 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 15 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0 9.9 0.4 10.1 ;
    END
  END data_in
END antenna_block

END LIBRARY
