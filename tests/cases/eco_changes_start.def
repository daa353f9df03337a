VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_changes_start ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480000 302400 ) ;
ROW ROW_0 CoreSite 0 0 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 0 37800 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 0 41580 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 0 45360 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 0 49140 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 0 52920 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 0 56700 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 0 60480 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 0 64260 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 0 68040 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 0 71820 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 0 75600 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 0 79380 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 0 83160 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 0 86940 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 0 90720 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 0 94500 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 0 98280 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 0 102060 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 0 105840 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 0 109620 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 0 113400 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 0 117180 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 0 120960 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 0 124740 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 0 128520 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 0 132300 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 0 136080 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 0 139860 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 0 143640 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 0 147420 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 0 151200 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 0 154980 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 0 158760 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 0 162540 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 0 166320 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 0 170100 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 0 173880 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 0 177660 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 0 181440 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 0 185220 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 0 189000 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 0 192780 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 0 196560 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 0 200340 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 0 204120 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 0 207900 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 0 211680 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 0 215460 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 0 219240 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 0 223020 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 0 226800 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 0 230580 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 0 234360 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 0 238140 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 0 241920 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 0 245700 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 0 249480 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 0 253260 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 0 257040 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 0 260820 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 0 264600 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 0 268380 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 0 272160 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 0 275940 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 0 279720 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 0 283500 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 0 287280 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 0 291060 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 0 294840 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 0 298620 FS DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
- u_eco.cell0 sg13g2_buf_1 + PLACED ( 9600 0 ) N ;
- u_eco.cell1 sg13g2_buf_1 + PLACED ( 9600 3780 ) FS ;
- u_eco.cell2 sg13g2_buf_1 + PLACED ( 9600 7560 ) N ;
- u_eco.cell3 sg13g2_buf_1 + PLACED ( 9600 11340 ) FS ;
- u_eco.cell4 sg13g2_buf_1 + PLACED ( 9600 15120 ) N ;
- u_eco.cell5 sg13g2_buf_1 + PLACED ( 9600 18900 ) FS ;
- u_eco.cell6 sg13g2_buf_1 + PLACED ( 9600 22680 ) N ;
- u_eco.cell7 sg13g2_buf_1 + PLACED ( 9600 26460 ) FS ;
- FILLER_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 0 0 ) N ;
- FILLER_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 0 3780 ) FS ;
- FILLER_2 sg13g2_fill_2 + SOURCE DIST + PLACED ( 0 7560 ) N ;
- FILLER_3 sg13g2_fill_2 + SOURCE DIST + PLACED ( 0 11340 ) FS ;
END COMPONENTS
END DESIGN
