VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rlog_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 226.8 BY 103.68 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 226.752 51.816 226.8 51.864 ;
    END
  END clk
END rlog_slice

END LIBRARY
