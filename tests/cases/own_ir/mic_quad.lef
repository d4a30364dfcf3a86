VERSION 5.8 ;
MACRO mic_quad
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 179.874 BY 73.44 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 72.033 178.794 72.321 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 69.333 178.794 69.621 ;
    END
  END VSS
END mic_quad
END LIBRARY
