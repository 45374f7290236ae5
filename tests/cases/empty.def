VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN violet_host ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
