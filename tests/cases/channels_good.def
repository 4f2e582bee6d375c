VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channels_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 65000 50000 ) ;
COMPONENTS 9 ;
- bank_0 case_block + FIXED ( 0 0 ) FS ;
- bank_1 case_block + FIXED ( 14304 0 ) FS ;
- bank_2 case_block + FIXED ( 24608 0 ) FS ;
- bank_3 case_block + FIXED ( 0 8160 ) FS ;
- bank_4 case_block + FIXED ( 14304 8160 ) FS ;
- bank_5 case_block + FIXED ( 0 40320 ) N ;
- bank_6 case_block + FIXED ( 14304 40320 ) N ;
- bank_7 case_block + FIXED ( 24608 40320 ) N ;
- ram_0 fakeram_256x64 + FIXED ( 45000 0 ) N ;
END COMPONENTS
END DESIGN
