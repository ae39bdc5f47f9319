VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 39960 19980 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 720 BY 1 STEP 54 0 ;
COMPONENTS 34 ;
    - u_count_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 4320 ) N ;
    - u_count_inv INVx2_ASAP7_75t_R + PLACED ( 5616 4320 ) N ;
    - spare_0_0_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 8370 9990 ) FS ;
    - spare_0_0_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 8532 9990 ) FS ;
    - spare_0_0_SDFHx1_1 SDFHx1_ASAP7_75t_R + PLACED ( 9882 9990 ) FS ;
    - spare_0_0_SDFHx1_2 SDFHx1_ASAP7_75t_R + PLACED ( 11232 9990 ) FS ;
    - spare_0_0_SDFHx1_3 SDFHx1_ASAP7_75t_R + PLACED ( 8370 10260 ) N ;
    - spare_0_0_INVx2_0 INVx2_ASAP7_75t_R + PLACED ( 9720 10260 ) N ;
    - spare_0_0_INVx2_1 INVx2_ASAP7_75t_R + PLACED ( 9936 10260 ) N ;
    - spare_0_0_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 10152 10260 ) N ;
    - spare_0_0_NAND2xp5_0 NAND2xp5_ASAP7_75t_R + PLACED ( 10422 10260 ) N ;
    - spare_0_0_NAND2xp5_1 NAND2xp5_ASAP7_75t_R + PLACED ( 10638 10260 ) N ;
    - spare_0_0_NOR2xp33_0 NOR2xp33_ASAP7_75t_R + PLACED ( 10854 10260 ) N ;
    - spare_0_0_NOR2xp33_1 NOR2xp33_ASAP7_75t_R + PLACED ( 11070 10260 ) N ;
    - spare_0_0_NOR3xp33_0 NOR3xp33_ASAP7_75t_R + PLACED ( 11286 10260 ) N ;
    - spare_0_0_AOI22xp5_0 AOI22xp5_ASAP7_75t_R + PLACED ( 11556 10260 ) N ;
    - spare_0_0_OAI22xp5_0 OAI22xp5_ASAP7_75t_R + PLACED ( 11880 10260 ) N ;
    - spare_0_0_XOR2xp5_0 XOR2xp5_ASAP7_75t_R + PLACED ( 12204 10260 ) N ;
    - spare_1_0_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 27270 9990 ) FS ;
    - spare_1_0_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 27432 9990 ) FS ;
    - spare_1_0_SDFHx1_1 SDFHx1_ASAP7_75t_R + PLACED ( 28782 9990 ) FS ;
    - spare_1_0_SDFHx1_2 SDFHx1_ASAP7_75t_R + PLACED ( 30132 9990 ) FS ;
    - spare_1_0_SDFHx1_3 SDFHx1_ASAP7_75t_R + PLACED ( 27270 10260 ) N ;
    - spare_1_0_INVx2_0 INVx2_ASAP7_75t_R + PLACED ( 28620 10260 ) N ;
    - spare_1_0_INVx2_1 INVx2_ASAP7_75t_R + PLACED ( 28836 10260 ) N ;
    - spare_1_0_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 29052 10260 ) N ;
    - spare_1_0_NAND2xp5_0 NAND2xp5_ASAP7_75t_R + PLACED ( 29322 10260 ) N ;
    - spare_1_0_NAND2xp5_1 NAND2xp5_ASAP7_75t_R + PLACED ( 29538 10260 ) N ;
    - spare_1_0_NOR2xp33_0 NOR2xp33_ASAP7_75t_R + PLACED ( 29754 10260 ) N ;
    - spare_1_0_NOR2xp33_1 NOR2xp33_ASAP7_75t_R + PLACED ( 29970 10260 ) N ;
    - spare_1_0_NOR3xp33_0 NOR3xp33_ASAP7_75t_R + PLACED ( 30186 10260 ) N ;
    - spare_1_0_AOI22xp5_0 AOI22xp5_ASAP7_75t_R + PLACED ( 30456 10260 ) N ;
    - spare_1_0_OAI22xp5_0 OAI22xp5_ASAP7_75t_R + PLACED ( 30780 10260 ) N ;
    - spare_1_0_XOR2xp5_0 XOR2xp5_ASAP7_75t_R + PLACED ( 31104 10260 ) N ;
END COMPONENTS
END DESIGN
