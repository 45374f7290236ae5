VERSION 5.8 ;
MACRO ram_a
  FOREIGN ram_a 0 0 ;
  SYMMETRY X Y R90 ;
  SIZE 8.360 BY 42.000 ;
  CLASS BLOCK ;
END ram_a
MACRO inv_a
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
END inv_a
END LIBRARY
