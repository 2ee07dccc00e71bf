VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 22160 9000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 41 ;
- u_tag fakeram7_64x28 + FIXED ( 1080 1080 ) N ;
- logic_0 INVx1_ASAP7_75t_L + PLACED ( 16200 1080 ) N ;
- logic_1 INVx1_ASAP7_75t_L + PLACED ( 16740 1350 ) N ;
- logic_2 INVx1_ASAP7_75t_L + PLACED ( 17280 1620 ) N ;
- logic_3 INVx1_ASAP7_75t_L + PLACED ( 17820 1890 ) N ;
- logic_4 INVx1_ASAP7_75t_L + PLACED ( 18360 2160 ) N ;
- logic_5 INVx1_ASAP7_75t_L + PLACED ( 18900 2430 ) N ;
- logic_6 INVx1_ASAP7_75t_L + PLACED ( 19440 2700 ) N ;
- logic_7 INVx1_ASAP7_75t_L + PLACED ( 19980 2970 ) N ;
- logic_8 INVx1_ASAP7_75t_L + PLACED ( 20520 3240 ) N ;
- logic_9 INVx1_ASAP7_75t_L + PLACED ( 21060 3510 ) N ;
- logic_10 INVx1_ASAP7_75t_L + PLACED ( 21600 3780 ) N ;
- logic_11 INVx1_ASAP7_75t_L + PLACED ( 22140 4050 ) N ;
- logic_12 INVx1_ASAP7_75t_L + PLACED ( 22680 4320 ) N ;
- logic_13 INVx1_ASAP7_75t_L + PLACED ( 23220 4590 ) N ;
- logic_14 INVx1_ASAP7_75t_L + PLACED ( 23760 4860 ) N ;
- logic_15 INVx1_ASAP7_75t_L + PLACED ( 24300 5130 ) N ;
- logic_16 INVx1_ASAP7_75t_L + PLACED ( 24840 5400 ) N ;
- logic_17 INVx1_ASAP7_75t_L + PLACED ( 25380 5670 ) N ;
- logic_18 INVx1_ASAP7_75t_L + PLACED ( 25920 5940 ) N ;
- logic_19 INVx1_ASAP7_75t_L + PLACED ( 26460 6210 ) N ;
- logic_20 INVx1_ASAP7_75t_L + PLACED ( 27000 1080 ) N ;
- logic_21 INVx1_ASAP7_75t_L + PLACED ( 27540 1350 ) N ;
- logic_22 INVx1_ASAP7_75t_L + PLACED ( 28080 1620 ) N ;
- logic_23 INVx1_ASAP7_75t_L + PLACED ( 28620 1890 ) N ;
- logic_24 INVx1_ASAP7_75t_L + PLACED ( 29160 2160 ) N ;
- logic_25 INVx1_ASAP7_75t_L + PLACED ( 29700 2430 ) N ;
- logic_26 INVx1_ASAP7_75t_L + PLACED ( 30240 2700 ) N ;
- logic_27 INVx1_ASAP7_75t_L + PLACED ( 30780 2970 ) N ;
- logic_28 INVx1_ASAP7_75t_L + PLACED ( 31320 3240 ) N ;
- logic_29 INVx1_ASAP7_75t_L + PLACED ( 31860 3510 ) N ;
- logic_30 INVx1_ASAP7_75t_L + PLACED ( 32400 3780 ) N ;
- logic_31 INVx1_ASAP7_75t_L + PLACED ( 32940 4050 ) N ;
- logic_32 INVx1_ASAP7_75t_L + PLACED ( 33480 4320 ) N ;
- logic_33 INVx1_ASAP7_75t_L + PLACED ( 34020 4590 ) N ;
- logic_34 INVx1_ASAP7_75t_L + PLACED ( 34560 4860 ) N ;
- logic_35 INVx1_ASAP7_75t_L + PLACED ( 35100 5130 ) N ;
- logic_36 INVx1_ASAP7_75t_L + PLACED ( 35640 5400 ) N ;
- logic_37 INVx1_ASAP7_75t_L + PLACED ( 36180 5670 ) N ;
- logic_38 INVx1_ASAP7_75t_L + PLACED ( 36720 5940 ) N ;
- logic_39 INVx1_ASAP7_75t_L + PLACED ( 37260 6210 ) N ;
END COMPONENTS
END DESIGN
