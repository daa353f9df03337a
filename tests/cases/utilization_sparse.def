VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 15120 ) ;
ROW ROW_0 CoreSite 0 0 N DO 63 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 63 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 63 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 63 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
- q0 sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
- q1 sg13g2_dfrbpq_1 + PLACED ( 12960 3780 ) FS ;
- q2 sg13g2_dfrbpq_1 + PLACED ( 0 7560 ) N ;
END COMPONENTS
END DESIGN
