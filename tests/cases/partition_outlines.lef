# Partition outlines for the channel cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO iecc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 95.472 BY 133.11 ;
END iecc_slice

MACRO iecc_check_cache
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 394.848 BY 92.34 ;
END iecc_check_cache

END LIBRARY
