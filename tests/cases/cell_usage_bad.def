VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN afu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 1080 ) ;
ROW ROW_1 asap7sc7p5t 540 270 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 540 N DO 30 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- u_logic0 INVx1_ASAP7_75t_SL + PLACED ( 540 270 ) FS ;
- u_logic1 INVx1_ASAP7_75t_SL + PLACED ( 702 270 ) FS ;
- u_logic2 NAND2xp5_ASAP7_75t_SL + PLACED ( 864 270 ) FS ;
- u_logic3 INVx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
- u_logic4 NAND2xp5_ASAP7_75t_R + PLACED ( 1242 270 ) FS ;
- u_logic5 INVx2_ASAP7_75t_R + PLACED ( 1458 270 ) FS ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 864 540 ) N ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
- u_logic6 INVx2_ASAP7_75t_L + PLACED ( 1512 540 ) N ;
END COMPONENTS
END DESIGN
