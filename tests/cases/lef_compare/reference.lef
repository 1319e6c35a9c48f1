# Hand-written abstract for the LEF comparison's own test: reference.lef
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 10.5 BY 8 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.000 0 1.024 0.084 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.000 0 2.024 0.084 ;
    END
  END y
  OBS
    LAYER M1 ;
      RECT 0 0 10.5 8 ;
  END
END block
END LIBRARY
