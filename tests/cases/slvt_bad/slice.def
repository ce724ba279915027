VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN p2pc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - cell_2 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - cell_3 INVx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - cell_4 NAND2x1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - cell_5 NAND2x1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - cell_6 NAND2x1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - cell_7 BUFx2_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - cell_8 BUFx2_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - cell_9 SDFHx1_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 21000 0 ) N ;
END COMPONENTS
END DESIGN
