    LAYER M5 ;
      RECT 200 150 210 160 ;
