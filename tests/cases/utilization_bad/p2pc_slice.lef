VERSION 5.8 ;
MACRO p2pc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
END p2pc_slice
END LIBRARY
