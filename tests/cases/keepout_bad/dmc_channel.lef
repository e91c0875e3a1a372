VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dmc_channel
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 120 BY 180 ;
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 59.5 179.5 60.5 180 ;
    END
  END ring_out_valid
  OBS
    LAYER Metal1 ;
      RECT 0 0 120 180 ;
  END
END dmc_channel

END LIBRARY
