VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN afu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 12000 ) ;
ROW ROW_0 asap7sc7p5t 540 1080 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1350 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1620 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1890 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 2160 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 2430 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2700 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2970 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 3240 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 3510 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3780 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 4050 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 4320 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4590 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4860 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 5130 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 5400 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5670 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5940 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 6210 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 6480 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6750 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 7020 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 7290 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7560 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7830 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 8100 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 8370 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8640 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8910 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 9180 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 9450 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9720 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9990 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 10260 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 10530 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 540 10800 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 540 11070 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 540 11340 FS DO 1400 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 540 11610 N DO 1400 BY 1 STEP 54 0 ;
PINS 4 ;
- clk_test0 + NET clk_test0 + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -36 0 ) ( 36 144 ) + PLACED ( 2000 0 ) N ;
- clk_test1 + NET clk_test1 + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -36 0 ) ( 36 144 ) + PLACED ( 4000 0 ) N ;
- clk_test2 + NET clk_test2 + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -36 0 ) ( 36 144 ) + PLACED ( 6000 0 ) N ;
- clk_test3 + NET clk_test3 + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -36 0 ) ( 36 144 ) + PLACED ( 8000 0 ) N ;
END PINS
COMPONENTS 148 ;
- clock_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- lane0_data_0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
- lane0_data_1 SDFHx1_ASAP7_75t_R + PLACED ( 2944 2160 ) N ;
- lane0_data_2 SDFHx1_ASAP7_75t_R + PLACED ( 4888 2160 ) N ;
- lane0_data_3 SDFHx1_ASAP7_75t_R + PLACED ( 6832 2160 ) N ;
- lane0_data_4 SDFHx1_ASAP7_75t_R + PLACED ( 8776 2160 ) N ;
- lane0_data_5 SDFHx1_ASAP7_75t_R + PLACED ( 10720 2160 ) N ;
- lane0_data_6 SDFHx1_ASAP7_75t_R + PLACED ( 12664 2160 ) N ;
- lane0_data_7 SDFHx1_ASAP7_75t_R + PLACED ( 14608 2160 ) N ;
- clock_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
- lane1_data_0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
- lane1_data_1 SDFHx1_ASAP7_75t_R + PLACED ( 2944 2160 ) N ;
- lane1_data_2 SDFHx1_ASAP7_75t_R + PLACED ( 4888 2160 ) N ;
- lane1_data_3 SDFHx1_ASAP7_75t_R + PLACED ( 6832 2160 ) N ;
- lane1_data_4 SDFHx1_ASAP7_75t_R + PLACED ( 8776 2160 ) N ;
- lane1_data_5 SDFHx1_ASAP7_75t_R + PLACED ( 10720 2160 ) N ;
- lane1_data_6 SDFHx1_ASAP7_75t_R + PLACED ( 12664 2160 ) N ;
- lane1_data_7 SDFHx1_ASAP7_75t_R + PLACED ( 14608 2160 ) N ;
- clock_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
- lane2_data_0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
- lane2_data_1 SDFHx1_ASAP7_75t_R + PLACED ( 2944 2160 ) N ;
- lane2_data_2 SDFHx1_ASAP7_75t_R + PLACED ( 4888 2160 ) N ;
- lane2_data_3 SDFHx1_ASAP7_75t_R + PLACED ( 6832 2160 ) N ;
- lane2_data_4 SDFHx1_ASAP7_75t_R + PLACED ( 8776 2160 ) N ;
- lane2_data_5 SDFHx1_ASAP7_75t_R + PLACED ( 10720 2160 ) N ;
- lane2_data_6 SDFHx1_ASAP7_75t_R + PLACED ( 12664 2160 ) N ;
- lane2_data_7 SDFHx1_ASAP7_75t_R + PLACED ( 14608 2160 ) N ;
- lane2_data_8 SDFHx1_ASAP7_75t_R + PLACED ( 16552 2160 ) N ;
- lane2_data_9 SDFHx1_ASAP7_75t_R + PLACED ( 18496 2160 ) N ;
- lane2_data_10 SDFHx1_ASAP7_75t_R + PLACED ( 20440 2160 ) N ;
- lane2_data_11 SDFHx1_ASAP7_75t_R + PLACED ( 22384 2160 ) N ;
- lane2_data_12 SDFHx1_ASAP7_75t_R + PLACED ( 24328 2160 ) N ;
- lane2_data_13 SDFHx1_ASAP7_75t_R + PLACED ( 26272 2160 ) N ;
- lane2_data_14 SDFHx1_ASAP7_75t_R + PLACED ( 28216 2160 ) N ;
- lane2_data_15 SDFHx1_ASAP7_75t_R + PLACED ( 30160 2160 ) N ;
- lane2_data_16 SDFHx1_ASAP7_75t_R + PLACED ( 32104 2160 ) N ;
- lane2_data_17 SDFHx1_ASAP7_75t_R + PLACED ( 34048 2160 ) N ;
- lane2_data_18 SDFHx1_ASAP7_75t_R + PLACED ( 35992 2160 ) N ;
- lane2_data_19 SDFHx1_ASAP7_75t_R + PLACED ( 37936 2160 ) N ;
- lane2_data_20 SDFHx1_ASAP7_75t_R + PLACED ( 39880 2160 ) N ;
- lane2_data_21 SDFHx1_ASAP7_75t_R + PLACED ( 41824 2160 ) N ;
- lane2_data_22 SDFHx1_ASAP7_75t_R + PLACED ( 43768 2160 ) N ;
- lane2_data_23 SDFHx1_ASAP7_75t_R + PLACED ( 45712 2160 ) N ;
- lane2_data_24 SDFHx1_ASAP7_75t_R + PLACED ( 47656 2160 ) N ;
- lane2_data_25 SDFHx1_ASAP7_75t_R + PLACED ( 49600 2160 ) N ;
- lane2_data_26 SDFHx1_ASAP7_75t_R + PLACED ( 51544 2160 ) N ;
- lane2_data_27 SDFHx1_ASAP7_75t_R + PLACED ( 53488 2160 ) N ;
- lane2_data_28 SDFHx1_ASAP7_75t_R + PLACED ( 55432 2160 ) N ;
- lane2_data_29 SDFHx1_ASAP7_75t_R + PLACED ( 57376 2160 ) N ;
- lane2_data_30 SDFHx1_ASAP7_75t_R + PLACED ( 59320 2160 ) N ;
- lane2_data_31 SDFHx1_ASAP7_75t_R + PLACED ( 61264 2160 ) N ;
- lane2_data_32 SDFHx1_ASAP7_75t_R + PLACED ( 63208 2160 ) N ;
- lane2_data_33 SDFHx1_ASAP7_75t_R + PLACED ( 65152 2160 ) N ;
- lane2_data_34 SDFHx1_ASAP7_75t_R + PLACED ( 67096 2160 ) N ;
- lane2_data_35 SDFHx1_ASAP7_75t_R + PLACED ( 69040 2160 ) N ;
- lane2_data_36 SDFHx1_ASAP7_75t_R + PLACED ( 70984 2160 ) N ;
- lane2_data_37 SDFHx1_ASAP7_75t_R + PLACED ( 72928 2160 ) N ;
- lane2_data_38 SDFHx1_ASAP7_75t_R + PLACED ( 74872 2160 ) N ;
- lane2_data_39 SDFHx1_ASAP7_75t_R + PLACED ( 76816 2160 ) N ;
- lane2_data_40 SDFHx1_ASAP7_75t_R + PLACED ( 1000 4860 ) N ;
- lane2_data_41 SDFHx1_ASAP7_75t_R + PLACED ( 2944 4860 ) N ;
- lane2_data_42 SDFHx1_ASAP7_75t_R + PLACED ( 4888 4860 ) N ;
- lane2_data_43 SDFHx1_ASAP7_75t_R + PLACED ( 6832 4860 ) N ;
- lane2_data_44 SDFHx1_ASAP7_75t_R + PLACED ( 8776 4860 ) N ;
- lane2_data_45 SDFHx1_ASAP7_75t_R + PLACED ( 10720 4860 ) N ;
- lane2_data_46 SDFHx1_ASAP7_75t_R + PLACED ( 12664 4860 ) N ;
- lane2_data_47 SDFHx1_ASAP7_75t_R + PLACED ( 14608 4860 ) N ;
- lane2_data_48 SDFHx1_ASAP7_75t_R + PLACED ( 16552 4860 ) N ;
- lane2_data_49 SDFHx1_ASAP7_75t_R + PLACED ( 18496 4860 ) N ;
- lane2_data_50 SDFHx1_ASAP7_75t_R + PLACED ( 20440 4860 ) N ;
- lane2_data_51 SDFHx1_ASAP7_75t_R + PLACED ( 22384 4860 ) N ;
- lane2_data_52 SDFHx1_ASAP7_75t_R + PLACED ( 24328 4860 ) N ;
- lane2_data_53 SDFHx1_ASAP7_75t_R + PLACED ( 26272 4860 ) N ;
- lane2_data_54 SDFHx1_ASAP7_75t_R + PLACED ( 28216 4860 ) N ;
- lane2_data_55 SDFHx1_ASAP7_75t_R + PLACED ( 30160 4860 ) N ;
- lane2_data_56 SDFHx1_ASAP7_75t_R + PLACED ( 32104 4860 ) N ;
- lane2_data_57 SDFHx1_ASAP7_75t_R + PLACED ( 34048 4860 ) N ;
- lane2_data_58 SDFHx1_ASAP7_75t_R + PLACED ( 35992 4860 ) N ;
- lane2_data_59 SDFHx1_ASAP7_75t_R + PLACED ( 37936 4860 ) N ;
- lane2_data_60 SDFHx1_ASAP7_75t_R + PLACED ( 39880 4860 ) N ;
- lane2_data_61 SDFHx1_ASAP7_75t_R + PLACED ( 41824 4860 ) N ;
- lane2_data_62 SDFHx1_ASAP7_75t_R + PLACED ( 43768 4860 ) N ;
- lane2_data_63 SDFHx1_ASAP7_75t_R + PLACED ( 45712 4860 ) N ;
- lane2_data_64 SDFHx1_ASAP7_75t_R + PLACED ( 47656 4860 ) N ;
- lane2_data_65 SDFHx1_ASAP7_75t_R + PLACED ( 49600 4860 ) N ;
- lane2_data_66 SDFHx1_ASAP7_75t_R + PLACED ( 51544 4860 ) N ;
- lane2_data_67 SDFHx1_ASAP7_75t_R + PLACED ( 53488 4860 ) N ;
- lane2_data_68 SDFHx1_ASAP7_75t_R + PLACED ( 55432 4860 ) N ;
- lane2_data_69 SDFHx1_ASAP7_75t_R + PLACED ( 57376 4860 ) N ;
- lane2_data_70 SDFHx1_ASAP7_75t_R + PLACED ( 59320 4860 ) N ;
- lane2_data_71 SDFHx1_ASAP7_75t_R + PLACED ( 61264 4860 ) N ;
- lane2_data_72 SDFHx1_ASAP7_75t_R + PLACED ( 63208 4860 ) N ;
- lane2_data_73 SDFHx1_ASAP7_75t_R + PLACED ( 65152 4860 ) N ;
- lane2_data_74 SDFHx1_ASAP7_75t_R + PLACED ( 67096 4860 ) N ;
- lane2_data_75 SDFHx1_ASAP7_75t_R + PLACED ( 69040 4860 ) N ;
- lane2_data_76 SDFHx1_ASAP7_75t_R + PLACED ( 70984 4860 ) N ;
- lane2_data_77 SDFHx1_ASAP7_75t_R + PLACED ( 72928 4860 ) N ;
- lane2_data_78 SDFHx1_ASAP7_75t_R + PLACED ( 74872 4860 ) N ;
- lane2_data_79 SDFHx1_ASAP7_75t_R + PLACED ( 76816 4860 ) N ;
- lane2_data_80 SDFHx1_ASAP7_75t_R + PLACED ( 1000 7560 ) N ;
- lane2_data_81 SDFHx1_ASAP7_75t_R + PLACED ( 2944 7560 ) N ;
- lane2_data_82 SDFHx1_ASAP7_75t_R + PLACED ( 4888 7560 ) N ;
- lane2_data_83 SDFHx1_ASAP7_75t_R + PLACED ( 6832 7560 ) N ;
- lane2_data_84 SDFHx1_ASAP7_75t_R + PLACED ( 8776 7560 ) N ;
- lane2_data_85 SDFHx1_ASAP7_75t_R + PLACED ( 10720 7560 ) N ;
- lane2_data_86 SDFHx1_ASAP7_75t_R + PLACED ( 12664 7560 ) N ;
- lane2_data_87 SDFHx1_ASAP7_75t_R + PLACED ( 14608 7560 ) N ;
- lane2_data_88 SDFHx1_ASAP7_75t_R + PLACED ( 16552 7560 ) N ;
- lane2_data_89 SDFHx1_ASAP7_75t_R + PLACED ( 18496 7560 ) N ;
- lane2_data_90 SDFHx1_ASAP7_75t_R + PLACED ( 20440 7560 ) N ;
- lane2_data_91 SDFHx1_ASAP7_75t_R + PLACED ( 22384 7560 ) N ;
- lane2_data_92 SDFHx1_ASAP7_75t_R + PLACED ( 24328 7560 ) N ;
- lane2_data_93 SDFHx1_ASAP7_75t_R + PLACED ( 26272 7560 ) N ;
- lane2_data_94 SDFHx1_ASAP7_75t_R + PLACED ( 28216 7560 ) N ;
- lane2_data_95 SDFHx1_ASAP7_75t_R + PLACED ( 30160 7560 ) N ;
- lane2_data_96 SDFHx1_ASAP7_75t_R + PLACED ( 32104 7560 ) N ;
- lane2_data_97 SDFHx1_ASAP7_75t_R + PLACED ( 34048 7560 ) N ;
- lane2_data_98 SDFHx1_ASAP7_75t_R + PLACED ( 35992 7560 ) N ;
- lane2_data_99 SDFHx1_ASAP7_75t_R + PLACED ( 37936 7560 ) N ;
- lane2_data_100 SDFHx1_ASAP7_75t_R + PLACED ( 39880 7560 ) N ;
- lane2_data_101 SDFHx1_ASAP7_75t_R + PLACED ( 41824 7560 ) N ;
- lane2_data_102 SDFHx1_ASAP7_75t_R + PLACED ( 43768 7560 ) N ;
- lane2_data_103 SDFHx1_ASAP7_75t_R + PLACED ( 45712 7560 ) N ;
- lane2_data_104 SDFHx1_ASAP7_75t_R + PLACED ( 47656 7560 ) N ;
- lane2_data_105 SDFHx1_ASAP7_75t_R + PLACED ( 49600 7560 ) N ;
- lane2_data_106 SDFHx1_ASAP7_75t_R + PLACED ( 51544 7560 ) N ;
- lane2_data_107 SDFHx1_ASAP7_75t_R + PLACED ( 53488 7560 ) N ;
- lane2_data_108 SDFHx1_ASAP7_75t_R + PLACED ( 55432 7560 ) N ;
- lane2_data_109 SDFHx1_ASAP7_75t_R + PLACED ( 57376 7560 ) N ;
- lane2_data_110 SDFHx1_ASAP7_75t_R + PLACED ( 59320 7560 ) N ;
- lane2_data_111 SDFHx1_ASAP7_75t_R + PLACED ( 61264 7560 ) N ;
- lane2_data_112 SDFHx1_ASAP7_75t_R + PLACED ( 63208 7560 ) N ;
- lane2_data_113 SDFHx1_ASAP7_75t_R + PLACED ( 65152 7560 ) N ;
- lane2_data_114 SDFHx1_ASAP7_75t_R + PLACED ( 67096 7560 ) N ;
- lane2_data_115 SDFHx1_ASAP7_75t_R + PLACED ( 69040 7560 ) N ;
- lane2_data_116 SDFHx1_ASAP7_75t_R + PLACED ( 70984 7560 ) N ;
- lane2_data_117 SDFHx1_ASAP7_75t_R + PLACED ( 72928 7560 ) N ;
- lane2_data_118 SDFHx1_ASAP7_75t_R + PLACED ( 74872 7560 ) N ;
- lane2_data_119 SDFHx1_ASAP7_75t_R + PLACED ( 76816 7560 ) N ;
- clock_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
- lane3_data_0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
- lane3_data_1 SDFHx1_ASAP7_75t_R + PLACED ( 2944 2160 ) N ;
- lane3_data_2 SDFHx1_ASAP7_75t_R + PLACED ( 4888 2160 ) N ;
- lane3_data_3 SDFHx1_ASAP7_75t_R + PLACED ( 6832 2160 ) N ;
- lane3_data_4 SDFHx1_ASAP7_75t_R + PLACED ( 8776 2160 ) N ;
- lane3_data_5 SDFHx1_ASAP7_75t_R + PLACED ( 10720 2160 ) N ;
- lane3_data_6 SDFHx1_ASAP7_75t_R + PLACED ( 12664 2160 ) N ;
- lane3_data_7 SDFHx1_ASAP7_75t_R + PLACED ( 14608 2160 ) N ;
END COMPONENTS
NETS 8 ;
- clk_test0 ( PIN clk_test0 ) ( clock_buffer_0 A ) ;
- clock_0 ( clock_buffer_0 Y ) ( lane0_data_0 CLK ) ( lane0_data_1 CLK ) ( lane0_data_2 CLK ) ( lane0_data_3 CLK ) ( lane0_data_4 CLK ) ( lane0_data_5 CLK ) ( lane0_data_6 CLK ) ( lane0_data_7 CLK ) ;
- clk_test1 ( PIN clk_test1 ) ( clock_buffer_1 A ) ;
- clock_1 ( clock_buffer_1 Y ) ( lane1_data_0 CLK ) ( lane1_data_1 CLK ) ( lane1_data_2 CLK ) ( lane1_data_3 CLK ) ( lane1_data_4 CLK ) ( lane1_data_5 CLK ) ( lane1_data_6 CLK ) ( lane1_data_7 CLK ) ;
- clk_test2 ( PIN clk_test2 ) ( clock_buffer_2 A ) ;
- clock_2 ( clock_buffer_2 Y ) ( lane2_data_0 CLK ) ( lane2_data_1 CLK ) ( lane2_data_2 CLK ) ( lane2_data_3 CLK ) ( lane2_data_4 CLK ) ( lane2_data_5 CLK ) ( lane2_data_6 CLK ) ( lane2_data_7 CLK ) ( lane2_data_8 CLK ) ( lane2_data_9 CLK ) ( lane2_data_10 CLK ) ( lane2_data_11 CLK ) ( lane2_data_12 CLK ) ( lane2_data_13 CLK ) ( lane2_data_14 CLK ) ( lane2_data_15 CLK ) ( lane2_data_16 CLK ) ( lane2_data_17 CLK ) ( lane2_data_18 CLK ) ( lane2_data_19 CLK ) ( lane2_data_20 CLK ) ( lane2_data_21 CLK ) ( lane2_data_22 CLK ) ( lane2_data_23 CLK ) ( lane2_data_24 CLK ) ( lane2_data_25 CLK ) ( lane2_data_26 CLK ) ( lane2_data_27 CLK ) ( lane2_data_28 CLK ) ( lane2_data_29 CLK ) ( lane2_data_30 CLK ) ( lane2_data_31 CLK ) ( lane2_data_32 CLK ) ( lane2_data_33 CLK ) ( lane2_data_34 CLK ) ( lane2_data_35 CLK ) ( lane2_data_36 CLK ) ( lane2_data_37 CLK ) ( lane2_data_38 CLK ) ( lane2_data_39 CLK ) ( lane2_data_40 CLK ) ( lane2_data_41 CLK ) ( lane2_data_42 CLK ) ( lane2_data_43 CLK ) ( lane2_data_44 CLK ) ( lane2_data_45 CLK ) ( lane2_data_46 CLK ) ( lane2_data_47 CLK ) ( lane2_data_48 CLK ) ( lane2_data_49 CLK ) ( lane2_data_50 CLK ) ( lane2_data_51 CLK ) ( lane2_data_52 CLK ) ( lane2_data_53 CLK ) ( lane2_data_54 CLK ) ( lane2_data_55 CLK ) ( lane2_data_56 CLK ) ( lane2_data_57 CLK ) ( lane2_data_58 CLK ) ( lane2_data_59 CLK ) ( lane2_data_60 CLK ) ( lane2_data_61 CLK ) ( lane2_data_62 CLK ) ( lane2_data_63 CLK ) ( lane2_data_64 CLK ) ( lane2_data_65 CLK ) ( lane2_data_66 CLK ) ( lane2_data_67 CLK ) ( lane2_data_68 CLK ) ( lane2_data_69 CLK ) ( lane2_data_70 CLK ) ( lane2_data_71 CLK ) ( lane2_data_72 CLK ) ( lane2_data_73 CLK ) ( lane2_data_74 CLK ) ( lane2_data_75 CLK ) ( lane2_data_76 CLK ) ( lane2_data_77 CLK ) ( lane2_data_78 CLK ) ( lane2_data_79 CLK ) ( lane2_data_80 CLK ) ( lane2_data_81 CLK ) ( lane2_data_82 CLK ) ( lane2_data_83 CLK ) ( lane2_data_84 CLK ) ( lane2_data_85 CLK ) ( lane2_data_86 CLK ) ( lane2_data_87 CLK ) ( lane2_data_88 CLK ) ( lane2_data_89 CLK ) ( lane2_data_90 CLK ) ( lane2_data_91 CLK ) ( lane2_data_92 CLK ) ( lane2_data_93 CLK ) ( lane2_data_94 CLK ) ( lane2_data_95 CLK ) ( lane2_data_96 CLK ) ( lane2_data_97 CLK ) ( lane2_data_98 CLK ) ( lane2_data_99 CLK ) ( lane2_data_100 CLK ) ( lane2_data_101 CLK ) ( lane2_data_102 CLK ) ( lane2_data_103 CLK ) ( lane2_data_104 CLK ) ( lane2_data_105 CLK ) ( lane2_data_106 CLK ) ( lane2_data_107 CLK ) ( lane2_data_108 CLK ) ( lane2_data_109 CLK ) ( lane2_data_110 CLK ) ( lane2_data_111 CLK ) ( lane2_data_112 CLK ) ( lane2_data_113 CLK ) ( lane2_data_114 CLK ) ( lane2_data_115 CLK ) ( lane2_data_116 CLK ) ( lane2_data_117 CLK ) ( lane2_data_118 CLK ) ( lane2_data_119 CLK ) ;
- clk_test3 ( PIN clk_test3 ) ( clock_buffer_3 A ) ;
- clock_3 ( clock_buffer_3 Y ) ( lane3_data_0 CLK ) ( lane3_data_1 CLK ) ( lane3_data_2 CLK ) ( lane3_data_3 CLK ) ( lane3_data_4 CLK ) ( lane3_data_5 CLK ) ( lane3_data_6 CLK ) ( lane3_data_7 CLK ) ;
END NETS
END DESIGN
