VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sgc_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 191.808 BY 154.98 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.168 0.084 33.192 ;
    END
  END clk
  PIN rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.648 0.084 45.672 ;
    END
  END rsp_valid
  OBS
    LAYER M1 ;
      RECT  0 0 191.808 154.98 ;
  END
END sgc_partition

END LIBRARY
