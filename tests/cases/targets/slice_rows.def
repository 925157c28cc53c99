VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN targets_slice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 384000 260820 ) ;
ROW ROW_0 CoreSite 4800 5670 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 9450 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 13230 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 17010 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 20790 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 24570 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 28350 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 32130 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 35910 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 39690 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 43470 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 4800 47250 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 4800 51030 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 4800 54810 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 4800 58590 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 4800 62370 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 4800 66150 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 4800 69930 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 4800 73710 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 4800 77490 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 4800 81270 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 4800 85050 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 4800 88830 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 4800 92610 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 4800 96390 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 4800 100170 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 4800 103950 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 4800 107730 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 4800 111510 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 4800 115290 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 4800 119070 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 4800 122850 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 4800 126630 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 4800 130410 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 4800 134190 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 4800 137970 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 4800 141750 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 4800 145530 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 4800 149310 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 4800 153090 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 4800 156870 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 4800 160650 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 4800 164430 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 4800 168210 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 4800 171990 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 4800 175770 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 4800 179550 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 4800 183330 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 4800 187110 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 4800 190890 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 4800 194670 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 4800 198450 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 4800 202230 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 4800 206010 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 4800 209790 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 4800 213570 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 4800 217350 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 4800 221130 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 4800 224910 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 4800 228690 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 4800 232470 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 4800 236250 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 4800 240030 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 4800 243810 FS DO 780 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 4800 247590 N DO 780 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 4800 251370 FS DO 780 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - pointer_table RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 4800 5670 ) N ;
END COMPONENTS
END DESIGN
