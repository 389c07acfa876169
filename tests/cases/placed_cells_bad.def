VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN afu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_1 asap7sc7p5t 540 270 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 540 N DO 60 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
- PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
- TAP_TAPCELL_ROW_1_1 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- u_logic0 INVx1_ASAP7_75t_R + PLACED ( 756 270 ) FS ;
- u_logic1 NAND2xp5_ASAP7_75t_R + PLACED ( 918 270 ) FS ;
- u_logic2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1134 270 ) FS ;
- rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 756 540 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 1026 540 ) N ;
- clkbuf_leaf_0 BUFx4f_ASAP7_75t_R + PLACED ( 1296 540 ) N ;
- input1 BUFx3_ASAP7_75t_L + PLACED ( 1620 540 ) N ;
- output1 BUFx3_ASAP7_75t_L + PLACED ( 1944 540 ) N ;
- FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2376 270 ) FS ;
- FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2430 270 ) FS ;
- FILLER_1_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2376 540 ) N ;
- FILLER_1_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 2430 540 ) N ;
- u_desc_queue.u_sram.u_macro fakeram7_128x64 + FIXED ( 10000 5000 ) N ;
END COMPONENTS
END DESIGN
