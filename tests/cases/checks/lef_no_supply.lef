VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO edenton_mds
  FOREIGN edenton_mds 0 0 ;
  CLASS BLOCK ;
  SIZE 2.048 BY 2.048 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  0.000 1.000 0.300 1.024 ;
    END
  END core_clk
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  0.500 0.100 0.660 1.948 ;
    END
  END VSS
  OBS
    LAYER M5 ;
     RECT  0.000 0.000 2.048 0.928 ;
     RECT  0.372 0.928 2.048 1.096 ;
     RECT  0.000 1.096 2.048 2.048 ;
    LAYER M6 ;
     RECT  0.000 0.000 2.048 0.160 ;
     RECT  0.000 0.256 2.048 0.416 ;
     RECT  0.000 0.512 2.048 0.672 ;
     RECT  0.000 0.768 2.048 0.928 ;
     RECT  0.000 1.024 2.048 1.184 ;
     RECT  0.000 1.280 2.048 1.440 ;
     RECT  0.000 1.536 2.048 1.696 ;
     RECT  0.000 1.792 2.048 1.952 ;
    LAYER M7 ;
     RECT  0.000 0.000 0.160 2.048 ;
     RECT  0.256 0.000 0.416 2.048 ;
     RECT  0.512 0.000 0.672 2.048 ;
     RECT  0.768 0.000 0.928 2.048 ;
     RECT  1.024 0.000 1.184 2.048 ;
     RECT  1.280 0.000 1.440 2.048 ;
     RECT  1.536 0.000 1.696 2.048 ;
     RECT  1.792 0.000 1.952 2.048 ;
    LAYER M9 ;
     RECT  1.660 0.000 2.048 2.048 ;
  END
END edenton_mds
END LIBRARY
