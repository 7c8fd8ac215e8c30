# Abstract that obstructs the PLL keep-out
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO euraquilo_olt
  FOREIGN euraquilo_olt 0 0 ;
  CLASS BLOCK ;
  SIZE 2048.38 BY 1640.16 ;
  OBS
    LAYER nwell ;
     RECT  0 0 2048.38 1640.16 ;
    LAYER pwell ;
     RECT  0 0 2048.38 1640.16 ;
    LAYER li1 ;
     RECT  0 0 2048.38 1640.16 ;
    LAYER met1 ;
     RECT  0 0 2048.38 1640.16 ;
    LAYER met2 ;
     RECT  0 0 2048.38 1640.16 ;
    LAYER met3 ;
     RECT  0 0 2048.38 1640.16 ;
    LAYER met4 ;
     RECT  0 0 2048.38 1640.16 ;
    LAYER met5 ;
     RECT  0 0 2048.38 1640.16 ;
  END
END euraquilo_olt
END LIBRARY
