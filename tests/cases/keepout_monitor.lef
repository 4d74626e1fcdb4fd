VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO keepout_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN keepout_monitor 0 0 ;
  SIZE 40 BY 40 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 19.188 0.24 19.212 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 20.148 0.24 20.172 ;
    END
  END rst_n
  PIN sample
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 21.108 0.24 21.132 ;
    END
  END sample
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.76 18.228 40 18.252 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.76 19.188 40 19.212 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.76 20.148 40 20.172 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.76 21.108 40 21.132 ;
    END
  END code[3]
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.76 22.068 40 22.092 ;
    END
  END valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.48 38.4 39.52 38.88 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.48 1.12 39.52 1.6 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 40 40 ;
    LAYER M2 ;
      RECT 0 0 40 40 ;
    LAYER M3 ;
      RECT 0 0 40 40 ;
    LAYER M4 ;
      RECT 0 0 40 40 ;
  END
END keepout_monitor

END LIBRARY
