VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rcc_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 10.000 ;
END rcc_bank

MACRO rcc_reqtab
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 32.000 ;
END rcc_reqtab

END LIBRARY
