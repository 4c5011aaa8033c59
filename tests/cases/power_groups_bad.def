VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_groups_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- input1 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_framer_pipeline.first_valid SDFHx1_ASAP7_75t_L + PLACED ( 432 0 ) N ;
- lost BUFx2_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
- u_tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2052 0 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- fbus_in_valid + NET fbus_in_valid + DIRECTION INPUT + USE SIGNAL ;
- bad_in + NET bad_in + DIRECTION INPUT + USE SIGNAL ;
- bad_out + NET bad_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( u_framer_pipeline.first_valid CLK ) + USE CLOCK ;
- fbus_in_valid ( PIN fbus_in_valid ) ( input1 A ) + USE SIGNAL ;
- first_valid_next ( input1 Y ) ( u_framer_pipeline.first_valid D ) + USE SIGNAL ;
- bad_in ( PIN bad_in ) ( lost A ) + USE SIGNAL ;
- bad_out ( PIN bad_out ) ( lost Y ) + USE SIGNAL ;
END NETS
END DESIGN
