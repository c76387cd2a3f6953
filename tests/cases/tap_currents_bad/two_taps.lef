VERSION 5.8 ;
MACRO tap_case
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  20 0 26 20 ;
      LAYER TopMetal2 ;
        RECT  70 30 74 50 ;
    END
  END VDD
END tap_case
END LIBRARY
