VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN afu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 2000 ) ;
ROW ROW_1 asap7sc7p5t 540 270 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 540 N DO 120 BY 1 STEP 54 0 ;
PINS 1 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -36 0 ) ( 36 144 ) + PLACED ( 2000 0 ) N ;
END PINS
COMPONENTS 8 ;
- u_logic0 INVx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- u_logic1 NAND2x1_ASAP7_75t_R + PLACED ( 702 540 ) N ;
- spare_0_tie_low TIELOx1_ASAP7_75t_R + FIXED ( 540 270 ) FS ;
- spare_0_tie_high TIEHIx1_ASAP7_75t_R + FIXED ( 702 270 ) FS ;
- spare_0_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 864 270 ) FS ;
- spare_0_inv_0 INVx1_ASAP7_75t_R + FIXED ( 1188 270 ) FS ;
- spare_0_dffhqn_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1350 270 ) FS ;
- spare_0_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 2430 270 ) FS ;
END COMPONENTS
NETS 5 ;
- spare_0_low ( spare_0_tie_low L ) ( spare_0_nand2_0 A ) ( spare_0_inv_0 A ) ( spare_0_dffhqn_0 D ) ( spare_0_buf_0 A ) ;
- logic_net ( u_logic0 Y ) ( spare_0_nand2_0 B ) ;
- spare_0_used ( spare_0_inv_0 Y ) ( u_logic1 A ) ;
- clk_core ( PIN clk_core ) ( spare_0_dffhqn_0 CLK ) ( u_logic0 A ) ;
- spare_0_high ( spare_0_tie_high H ) ( u_logic1 B ) ;
END NETS
END DESIGN
