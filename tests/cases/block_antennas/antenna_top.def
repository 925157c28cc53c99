VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 1 ;
  - u_block antenna_block + PLACED ( 70000 10000 ) N ;
END COMPONENTS
NETS 1 ;
  - data_in ( u_block data_in )
    + ROUTED Metal3 ( 20500 20000 ) ( 70200 20000 ) ;
END NETS
END DESIGN
