VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_cell_0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_cell_1 INVx1_ASAP7_75t_L + PLACED ( 162 0 ) N ;
- u_cell_2 INVx1_ASAP7_75t_L + PLACED ( 324 0 ) N ;
- u_cell_3 INVx1_ASAP7_75t_L + PLACED ( 486 0 ) N ;
- u_fill_0 FILLER_ASAP7_75t_L + PLACED ( 324 270 ) FS ;
END COMPONENTS
END DESIGN
