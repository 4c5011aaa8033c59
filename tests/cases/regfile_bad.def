VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN check_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_message_file/row_message_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_message_file/row_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
- u_metric_file/row_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
- u_metric_file/row_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
- u_output INVx1_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( u_message_file/row_message_0 CLK ) ( u_message_file/row_1 CLK ) ( u_metric_file/row_0 CLK ) ( u_metric_file/row_1 CLK ) ;
- scan_en ( PIN scan_en ) ( u_message_file/row_message_0 D ) ;
- out_valid ( PIN out_valid ) ( u_output Y ) ;
END NETS
END DESIGN
