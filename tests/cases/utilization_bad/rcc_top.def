VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 36000 ) ;
COMPONENTS 5 ;
- u_reqtab rcc_reqtab + FIXED ( 1000 1000 ) N ;
- u_bank0 rcc_bank + FIXED ( 23000 1000 ) N ;
- u_bank1 rcc_bank + FIXED ( 57000 1000 ) N ;
- u_bank2 rcc_bank + FIXED ( 23000 23000 ) N ;
- u_bank3 rcc_bank + FIXED ( 57000 23000 ) N ;
END COMPONENTS
END DESIGN
