# Thermal and droop sensor, black-box abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  FOREIGN thermal_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 30.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.248 0.096 13.272 ;
    END
  END en
  PIN sel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.440 0.096 13.464 ;
    END
  END sel[0]
  PIN sel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.632 0.096 13.656 ;
    END
  END sel[1]
  PIN sel[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.824 0.096 13.848 ;
    END
  END sel[2]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.016 0.096 14.040 ;
    END
  END clk
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.208 0.096 14.232 ;
    END
  END valid
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.400 0.096 14.424 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.592 0.096 14.616 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.784 0.096 14.808 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.976 0.096 15.000 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.168 0.096 15.192 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.360 0.096 15.384 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.552 0.096 15.576 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.744 0.096 15.768 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.936 0.096 15.960 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.128 0.096 16.152 ;
    END
  END code[9]
  PIN code[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.320 0.096 16.344 ;
    END
  END code[10]
  PIN code[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.512 0.096 16.536 ;
    END
  END code[11]
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.500 1.156 29.500 2.756 ;
        RECT 0.500 8.356 29.500 9.956 ;
        RECT 0.500 15.556 29.500 17.156 ;
        RECT 0.500 22.756 29.500 24.356 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.500 4.756 29.500 6.356 ;
        RECT 0.500 11.956 29.500 13.556 ;
        RECT 0.500 19.156 29.500 20.756 ;
        RECT 0.500 26.356 29.500 27.956 ;
    END
  END VSSA
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 30.000 30.000 ;
  END
END thermal_sensor

END LIBRARY
