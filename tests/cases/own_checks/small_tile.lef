VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tq_shard
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 30 ;
  SYMMETRY X Y ;
  OBS
    LAYER M1 ;
      RECT 10 0 20 15 ;
      RECT 0 15 20 30 ;
  END
END tq_shard

END LIBRARY
