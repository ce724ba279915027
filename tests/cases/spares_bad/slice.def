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
COMPONENTS 100 ;
    - gate_0 NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - gate_1 NAND2x1_ASAP7_75t_R + PLACED ( 400 0 ) N ;
    - gate_2 NAND2x1_ASAP7_75t_R + PLACED ( 800 0 ) N ;
    - gate_3 NAND2x1_ASAP7_75t_R + PLACED ( 1200 0 ) N ;
    - gate_4 NAND2x1_ASAP7_75t_R + PLACED ( 1600 0 ) N ;
    - gate_5 NAND2x1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - gate_6 NAND2x1_ASAP7_75t_R + PLACED ( 2400 0 ) N ;
    - gate_7 NAND2x1_ASAP7_75t_R + PLACED ( 2800 0 ) N ;
    - gate_8 NAND2x1_ASAP7_75t_R + PLACED ( 3200 0 ) N ;
    - gate_9 NAND2x1_ASAP7_75t_R + PLACED ( 3600 0 ) N ;
    - gate_10 NAND2x1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - gate_11 NAND2x1_ASAP7_75t_R + PLACED ( 4400 0 ) N ;
    - gate_12 NAND2x1_ASAP7_75t_R + PLACED ( 4800 0 ) N ;
    - gate_13 NAND2x1_ASAP7_75t_R + PLACED ( 5200 0 ) N ;
    - gate_14 NAND2x1_ASAP7_75t_R + PLACED ( 5600 0 ) N ;
    - gate_15 NAND2x1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - gate_16 NAND2x1_ASAP7_75t_R + PLACED ( 6400 0 ) N ;
    - gate_17 NAND2x1_ASAP7_75t_R + PLACED ( 6800 0 ) N ;
    - gate_18 NAND2x1_ASAP7_75t_R + PLACED ( 7200 0 ) N ;
    - gate_19 NAND2x1_ASAP7_75t_R + PLACED ( 7600 0 ) N ;
    - gate_20 NAND2x1_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - gate_21 NAND2x1_ASAP7_75t_R + PLACED ( 8400 0 ) N ;
    - gate_22 NAND2x1_ASAP7_75t_R + PLACED ( 8800 0 ) N ;
    - gate_23 NAND2x1_ASAP7_75t_R + PLACED ( 9200 0 ) N ;
    - gate_24 NAND2x1_ASAP7_75t_R + PLACED ( 9600 0 ) N ;
    - gate_25 NAND2x1_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - gate_26 NAND2x1_ASAP7_75t_R + PLACED ( 10400 0 ) N ;
    - gate_27 NAND2x1_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
    - gate_28 NAND2x1_ASAP7_75t_R + PLACED ( 11200 0 ) N ;
    - gate_29 NAND2x1_ASAP7_75t_R + PLACED ( 11600 0 ) N ;
    - gate_30 NAND2x1_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
    - gate_31 NAND2x1_ASAP7_75t_R + PLACED ( 12400 0 ) N ;
    - gate_32 NAND2x1_ASAP7_75t_R + PLACED ( 12800 0 ) N ;
    - gate_33 NAND2x1_ASAP7_75t_R + PLACED ( 13200 0 ) N ;
    - gate_34 NAND2x1_ASAP7_75t_R + PLACED ( 13600 0 ) N ;
    - gate_35 NAND2x1_ASAP7_75t_R + PLACED ( 14000 0 ) N ;
    - gate_36 NAND2x1_ASAP7_75t_R + PLACED ( 14400 0 ) N ;
    - gate_37 NAND2x1_ASAP7_75t_R + PLACED ( 14800 0 ) N ;
    - gate_38 NAND2x1_ASAP7_75t_R + PLACED ( 15200 0 ) N ;
    - gate_39 NAND2x1_ASAP7_75t_R + PLACED ( 15600 0 ) N ;
    - gate_40 NAND2x1_ASAP7_75t_R + PLACED ( 16000 0 ) N ;
    - gate_41 NAND2x1_ASAP7_75t_R + PLACED ( 16400 0 ) N ;
    - gate_42 NAND2x1_ASAP7_75t_R + PLACED ( 16800 0 ) N ;
    - gate_43 NAND2x1_ASAP7_75t_R + PLACED ( 17200 0 ) N ;
    - gate_44 NAND2x1_ASAP7_75t_R + PLACED ( 17600 0 ) N ;
    - gate_45 NAND2x1_ASAP7_75t_R + PLACED ( 18000 0 ) N ;
    - gate_46 NAND2x1_ASAP7_75t_R + PLACED ( 18400 0 ) N ;
    - gate_47 NAND2x1_ASAP7_75t_R + PLACED ( 18800 0 ) N ;
    - gate_48 NAND2x1_ASAP7_75t_R + PLACED ( 19200 0 ) N ;
    - gate_49 NAND2x1_ASAP7_75t_R + PLACED ( 19600 0 ) N ;
    - gate_50 NAND2x1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - gate_51 NAND2x1_ASAP7_75t_R + PLACED ( 400 270 ) N ;
    - gate_52 NAND2x1_ASAP7_75t_R + PLACED ( 800 270 ) N ;
    - gate_53 NAND2x1_ASAP7_75t_R + PLACED ( 1200 270 ) N ;
    - gate_54 NAND2x1_ASAP7_75t_R + PLACED ( 1600 270 ) N ;
    - gate_55 NAND2x1_ASAP7_75t_R + PLACED ( 2000 270 ) N ;
    - gate_56 NAND2x1_ASAP7_75t_R + PLACED ( 2400 270 ) N ;
    - gate_57 NAND2x1_ASAP7_75t_R + PLACED ( 2800 270 ) N ;
    - gate_58 NAND2x1_ASAP7_75t_R + PLACED ( 3200 270 ) N ;
    - gate_59 NAND2x1_ASAP7_75t_R + PLACED ( 3600 270 ) N ;
    - gate_60 NAND2x1_ASAP7_75t_R + PLACED ( 4000 270 ) N ;
    - gate_61 NAND2x1_ASAP7_75t_R + PLACED ( 4400 270 ) N ;
    - gate_62 NAND2x1_ASAP7_75t_R + PLACED ( 4800 270 ) N ;
    - gate_63 NAND2x1_ASAP7_75t_R + PLACED ( 5200 270 ) N ;
    - gate_64 NAND2x1_ASAP7_75t_R + PLACED ( 5600 270 ) N ;
    - gate_65 NAND2x1_ASAP7_75t_R + PLACED ( 6000 270 ) N ;
    - gate_66 NAND2x1_ASAP7_75t_R + PLACED ( 6400 270 ) N ;
    - gate_67 NAND2x1_ASAP7_75t_R + PLACED ( 6800 270 ) N ;
    - gate_68 NAND2x1_ASAP7_75t_R + PLACED ( 7200 270 ) N ;
    - gate_69 NAND2x1_ASAP7_75t_R + PLACED ( 7600 270 ) N ;
    - gate_70 NAND2x1_ASAP7_75t_R + PLACED ( 8000 270 ) N ;
    - gate_71 NAND2x1_ASAP7_75t_R + PLACED ( 8400 270 ) N ;
    - gate_72 NAND2x1_ASAP7_75t_R + PLACED ( 8800 270 ) N ;
    - gate_73 NAND2x1_ASAP7_75t_R + PLACED ( 9200 270 ) N ;
    - gate_74 NAND2x1_ASAP7_75t_R + PLACED ( 9600 270 ) N ;
    - gate_75 NAND2x1_ASAP7_75t_R + PLACED ( 10000 270 ) N ;
    - gate_76 NAND2x1_ASAP7_75t_R + PLACED ( 10400 270 ) N ;
    - gate_77 NAND2x1_ASAP7_75t_R + PLACED ( 10800 270 ) N ;
    - gate_78 NAND2x1_ASAP7_75t_R + PLACED ( 11200 270 ) N ;
    - gate_79 NAND2x1_ASAP7_75t_R + PLACED ( 11600 270 ) N ;
    - gate_80 NAND2x1_ASAP7_75t_R + PLACED ( 12000 270 ) N ;
    - gate_81 NAND2x1_ASAP7_75t_R + PLACED ( 12400 270 ) N ;
    - gate_82 NAND2x1_ASAP7_75t_R + PLACED ( 12800 270 ) N ;
    - gate_83 NAND2x1_ASAP7_75t_R + PLACED ( 13200 270 ) N ;
    - gate_84 NAND2x1_ASAP7_75t_R + PLACED ( 13600 270 ) N ;
    - gate_85 NAND2x1_ASAP7_75t_R + PLACED ( 14000 270 ) N ;
    - gate_86 NAND2x1_ASAP7_75t_R + PLACED ( 14400 270 ) N ;
    - gate_87 NAND2x1_ASAP7_75t_R + PLACED ( 14800 270 ) N ;
    - gate_88 NAND2x1_ASAP7_75t_R + PLACED ( 15200 270 ) N ;
    - gate_89 NAND2x1_ASAP7_75t_R + PLACED ( 15600 270 ) N ;
    - gate_90 NAND2x1_ASAP7_75t_R + PLACED ( 16000 270 ) N ;
    - gate_91 NAND2x1_ASAP7_75t_R + PLACED ( 16400 270 ) N ;
    - gate_92 NAND2x1_ASAP7_75t_R + PLACED ( 16800 270 ) N ;
    - gate_93 NAND2x1_ASAP7_75t_R + PLACED ( 17200 270 ) N ;
    - gate_94 NAND2x1_ASAP7_75t_R + PLACED ( 17600 270 ) N ;
    - gate_95 NAND2x1_ASAP7_75t_R + PLACED ( 18000 270 ) N ;
    - gate_96 NAND2x1_ASAP7_75t_R + PLACED ( 18400 270 ) N ;
    - near_flop SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - far_flop SDFHx1_ASAP7_75t_R + PLACED ( 92000 1080 ) N ;
    - spare_0_gate_0 NAND2x1_ASAP7_75t_R + PLACED ( 1000 1350 ) N ;
END COMPONENTS
END DESIGN
