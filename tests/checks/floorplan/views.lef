VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END core

LAYER M1
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M2
LAYER V2
  TYPE CUT ;
END V2
LAYER M3
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M3
LAYER V3
  TYPE CUT ;
END V3
LAYER M4
  TYPE ROUTING ;
  WIDTH 0.024 ;
END M4
LAYER V4
  TYPE CUT ;
END V4
LAYER M5
  TYPE ROUTING ;
  WIDTH 0.024 ;
END M5
LAYER V5
  TYPE CUT ;
END V5
LAYER M6
  TYPE ROUTING ;
  WIDTH 0.032 ;
END M6
LAYER V6
  TYPE CUT ;
END V6
LAYER M7
  TYPE ROUTING ;
  WIDTH 0.032 ;
END M7
LAYER V7
  TYPE CUT ;
END V7
LAYER M8
  TYPE ROUTING ;
  WIDTH 0.04 ;
END M8
LAYER V8
  TYPE CUT ;
END V8
LAYER M9
  TYPE ROUTING ;
  WIDTH 0.04 ;
END M9

VIA VIA34 DEFAULT
  LAYER M3 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER V3 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
END VIA34

VIA VIA45 DEFAULT
  LAYER M4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER V4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M5 ;
    RECT -0.012 -0.012 0.012 0.012 ;
END VIA45

VIA VIA56 DEFAULT
  LAYER M5 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER V5 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M6 ;
    RECT -0.016 -0.016 0.016 0.016 ;
END VIA56

MACRO TAPCELL
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
  SITE core ;
END TAPCELL

MACRO FILLER
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
  SITE core ;
END FILLER

MACRO BLOCKOFCELLS
  CLASS CORE ;
  SIZE 10 BY 10 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.1 0.2 0.2 ;
    END
  END A
END BLOCKOFCELLS

MACRO fakeregfile_small
  CLASS BLOCK ;
  SIZE 8 BY 10 ;
  PIN rdata_out[0]
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 0 1 0.024 1.024 ;
    END
  END rdata_out[0]
  PIN raddr_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 5 0.024 5.024 ;
    END
  END raddr_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.1 0.8 7.9 0.9 ;
    END
  END VDD
END fakeregfile_small

MACRO ats_lane
  CLASS BLOCK ;
  SIZE 60 BY 50 ;
  PIN cand_valid
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 59.976 20 60 20.024 ;
    END
  END cand_valid
  PIN cost_valid
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT 59.976 30 60 30.024 ;
    END
  END cost_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1 0 1.3 50 ;
    END
  END VDD
END ats_lane

MACRO ats_template
  CLASS BLOCK ;
  SIZE 60 BY 90 ;
  PIN tpl_start
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 30 89.976 30.024 90 ;
    END
  END tpl_start
  PIN cand_valid
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT 30 0 30.024 0.024 ;
    END
  END cand_valid
END ats_template

END LIBRARY
