VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_empty ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
- u_tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
