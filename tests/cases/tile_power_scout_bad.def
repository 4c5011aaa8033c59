VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile_power_scout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5184 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 96 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- clkbuf_0_clk BUFx12f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_forward/u_gate/u_icg ICGx1_ASAP7_75t_R + PLACED ( 648 0 ) N ;
- clkbuf_1_0_forward BUFx4_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
- u_forward/state_reg SDFHx1_ASAP7_75t_L + PLACED ( 1944 0 ) N ;
- u_metric_file/g_row\[1\].u_forward_gate/u_icg ICGx1_ASAP7_75t_R + PLACED ( 2592 0 ) N ;
- clkbuf_1_1_metric BUFx4_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
- u_metric_file/row_reg SDFHx1_ASAP7_75t_L + PLACED ( 3888 0 ) N ;
- output1 BUFx2_ASAP7_75t_L + PLACED ( 4536 0 ) N ;
END COMPONENTS
PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL ;
- forward_enable + NET forward_enable + DIRECTION INPUT + USE SIGNAL ;
- metric_enable + NET metric_enable + DIRECTION INPUT + USE SIGNAL ;
- out_row + NET out_row + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 14 ;
- clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
- clknet_0_clk ( clkbuf_0_clk Y ) ( u_forward/u_gate/u_icg CLK ) ( u_metric_file/g_row\[1\].u_forward_gate/u_icg CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( u_forward/u_gate/u_icg SE ) ( u_metric_file/g_row\[1\].u_forward_gate/u_icg SE )
  ( u_forward/state_reg SE ) ( u_metric_file/row_reg SE ) ( u_forward/state_reg SI ) ( u_metric_file/row_reg SI ) + USE SIGNAL ;
- forward_enable ( PIN forward_enable ) ( u_forward/u_gate/u_icg ENA ) + USE SIGNAL ;
- metric_enable ( PIN metric_enable ) ( u_metric_file/g_row\[1\].u_forward_gate/u_icg ENA ) + USE SIGNAL ;
- forward_gclk ( u_forward/u_gate/u_icg GCLK ) ( clkbuf_1_0_forward A ) + USE CLOCK ;
- forward_clock ( clkbuf_1_0_forward Y ) ( u_forward/state_reg CLK ) + USE CLOCK ;
- metric_gclk ( u_metric_file/g_row\[1\].u_forward_gate/u_icg GCLK ) ( clkbuf_1_1_metric A ) + USE CLOCK ;
- metric_clock ( clkbuf_1_1_metric Y ) ( u_metric_file/row_reg CLK ) + USE CLOCK ;
- in_valid ( PIN in_valid ) ( u_forward/state_reg D ) + USE SIGNAL ;
- forward_state ( u_forward/state_reg QN ) ( u_metric_file/row_reg D ) + USE SIGNAL ;
- metric_row ( u_metric_file/row_reg QN ) ( output1 A ) + USE SIGNAL ;
- out_row ( PIN out_row ) ( output1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
