VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zomba_srf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3658290 2926630 ) ;
END DESIGN
