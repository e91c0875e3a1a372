# The small top's abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO trowel_dmc
  CLASS BLOCK ;
  FOREIGN trowel_dmc 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40 BY 40 ;
  PIN ctl_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 9.9 19.3 10.1 20 ;
    END
  END ctl_clk
  PIN ctl_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 5.9 19.3 6.1 20 ;
    END
  END ctl_rst_n
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 13.9 19.3 14.1 20 ;
    END
  END req_valid
  PIN rret_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 9.9 0 10.1 0.7 ;
    END
  END rret_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 2 1 4 19 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 6 1 8 19 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 20 20 ;
    LAYER Metal2 ;
      RECT 0.5 0.8 19.5 19.2 ;
  END
END trowel_dmc

END LIBRARY
