VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u_slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 162 0 ) N ;
- u_slvt_2 INVx1_ASAP7_75t_SL + PLACED ( 324 0 ) N ;
- u_lvt_0 INVx1_ASAP7_75t_L + PLACED ( 486 0 ) N ;
- u_rvt_0 INVx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- u_tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 162 270 ) FS ;
END COMPONENTS
END DESIGN
