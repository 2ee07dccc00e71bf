VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcc_reqtab ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14000 4000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 220 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- logic_0 NAND2x1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- logic_1 NAND2x1_ASAP7_75t_SL + PLACED ( 2080 1080 ) N ;
- logic_2 NAND2x1_ASAP7_75t_SL + PLACED ( 3080 1080 ) N ;
- logic_3 NAND2x1_ASAP7_75t_SL + PLACED ( 4080 1080 ) N ;
- logic_4 NAND2x1_ASAP7_75t_L + PLACED ( 5080 1080 ) N ;
- logic_5 NAND2x1_ASAP7_75t_L + PLACED ( 6080 1080 ) N ;
- logic_6 NAND2x1_ASAP7_75t_L + PLACED ( 7080 1080 ) N ;
- logic_7 NAND2x1_ASAP7_75t_L + PLACED ( 8080 1080 ) N ;
- logic_8 NAND2x1_ASAP7_75t_L + PLACED ( 9080 1080 ) N ;
- logic_9 NAND2x1_ASAP7_75t_L + PLACED ( 10080 1080 ) N ;
END COMPONENTS
END DESIGN
