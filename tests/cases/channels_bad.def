VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channels_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 430000 210000 ) ;
COMPONENTS 8 ;
- u_tile_0 check_tile + FIXED ( 0 130000 ) N ;
- u_tile_1 check_tile + FIXED ( 105960 130000 ) N ;
- u_tile_2 check_tile + FIXED ( 211920 130000 ) N ;
- u_tile_3 check_tile + FIXED ( 325880 130000 ) N ;
- u_tile_4 check_tile + FIXED ( 0 0 ) FS ;
- u_tile_5 check_tile + FIXED ( 101960 0 ) FS ;
- u_tile_6 check_tile + FIXED ( 207920 0 ) FS ;
- u_tile_7 check_tile + FIXED ( 313880 0 ) FS ;
END COMPONENTS
END DESIGN
