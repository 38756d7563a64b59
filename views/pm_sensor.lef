VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pm_sensor
  CLASS BLOCK ;
  FOREIGN pm_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 19.440 BY 19.440 ;
  SYMMETRY X Y ;
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.928 0.000 8.952 0.240 ;
    END
  END rst_n
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
      RECT 9.696 0.000 9.720 0.240 ;
    END
  END ref_clk
  PIN cfg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.464 0.000 10.488 0.240 ;
    END
  END cfg[0]
  PIN cfg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.848 0.000 10.872 0.240 ;
    END
  END cfg[1]
  PIN cfg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 11.232 0.000 11.256 0.240 ;
    END
  END cfg[2]
  PIN cfg[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 11.616 0.000 11.640 0.240 ;
    END
  END cfg[3]
  PIN temp_code[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 4.704 19.200 4.728 19.440 ;
    END
  END temp_code[11]
  PIN temp_code[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.088 19.200 5.112 19.440 ;
    END
  END temp_code[10]
  PIN temp_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.472 19.200 5.496 19.440 ;
    END
  END temp_code[9]
  PIN temp_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 5.856 19.200 5.880 19.440 ;
    END
  END temp_code[8]
  PIN temp_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 6.240 19.200 6.264 19.440 ;
    END
  END temp_code[7]
  PIN temp_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 6.624 19.200 6.648 19.440 ;
    END
  END temp_code[6]
  PIN temp_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.008 19.200 7.032 19.440 ;
    END
  END temp_code[5]
  PIN temp_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.392 19.200 7.416 19.440 ;
    END
  END temp_code[4]
  PIN temp_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.776 19.200 7.800 19.440 ;
    END
  END temp_code[3]
  PIN temp_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.160 19.200 8.184 19.440 ;
    END
  END temp_code[2]
  PIN temp_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.544 19.200 8.568 19.440 ;
    END
  END temp_code[1]
  PIN temp_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.928 19.200 8.952 19.440 ;
    END
  END temp_code[0]
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 9.696 19.200 9.720 19.440 ;
    END
  END alarm
  PIN droop_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.464 19.200 10.488 19.440 ;
    END
  END droop_code[0]
  PIN droop_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.848 19.200 10.872 19.440 ;
    END
  END droop_code[1]
  PIN droop_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 11.232 19.200 11.256 19.440 ;
    END
  END droop_code[2]
  PIN droop_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 11.616 19.200 11.640 19.440 ;
    END
  END droop_code[3]
  PIN droop_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 12.000 19.200 12.024 19.440 ;
    END
  END droop_code[4]
  PIN droop_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 12.384 19.200 12.408 19.440 ;
    END
  END droop_code[5]
  PIN droop_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 12.768 19.200 12.792 19.440 ;
    END
  END droop_code[6]
  PIN droop_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 13.152 19.200 13.176 19.440 ;
    END
  END droop_code[7]
  PIN code_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 13.536 19.200 13.560 19.440 ;
    END
  END code_valid
  PIN VDD_SENS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
      RECT 2.160 1.000 2.664 18.440 ;
      RECT 11.760 1.000 12.264 18.440 ;
    END
  END VDD_SENS
  PIN VSS_SENS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
      RECT 6.960 1.000 7.464 18.440 ;
      RECT 16.560 1.000 17.064 18.440 ;
    END
  END VSS_SENS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 19.440 19.440 ;
    LAYER M2 ;
      RECT 0.000 0.000 19.440 19.440 ;
    LAYER M3 ;
      RECT 0.000 0.000 19.440 19.440 ;
    LAYER M4 ;
      RECT 0.000 0.000 19.440 19.440 ;
  END
END pm_sensor

END LIBRARY
