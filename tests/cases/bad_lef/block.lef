VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO schedar_hje
  CLASS BLOCK ;
  SIZE 40 BY 10 ;
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20 0 20.024 0.07 ;
    END
  END s_axis_tdata[0]
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 22 0 22.024 0.07 ;
    END
  END m_axis_tdata[0]
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0 5 0.07 5.032 ;
    END
  END hclk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 4 0.2 5.6 9.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.5 4 39.5 5.6 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 40 10 ;
    LAYER M2 ;
      RECT 0 0 40 10 ;
    LAYER M3 ;
      RECT 0 0 20 10 ;
      RECT 20 0 40 6 ;
    LAYER M4 ;
      RECT 0 0 40 10 ;
    LAYER M5 ;
      RECT 0 0 40 10 ;
    LAYER M6 ;
      RECT 0 0 40 10 ;
    LAYER M7 ;
      RECT 0 0 40 10 ;
  END
END schedar_hje

END LIBRARY
