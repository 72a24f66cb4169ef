VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tern_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72000 48000 ) ;
ROW ROW_0 CoreSite 10080 10080 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 17640 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 21420 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 25200 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 28980 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - flop_0_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 10080 ) FS ;
    - flop_0_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 10080 ) FS ;
    - flop_1_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 13860 ) N ;
    - flop_1_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 13860 ) N ;
    - flop_2_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 17640 ) FS ;
    - flop_2_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 17640 ) FS ;
    - flop_3_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 21420 ) N ;
    - flop_3_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 21420 ) N ;
    - buffer_0 sg13g2_buf_4 + PLACED ( 10080 25200 ) FS ;
    - buffer_1 sg13g2_buf_4 + PLACED ( 13920 25200 ) FS ;
    - buffer_2 sg13g2_buf_4 + PLACED ( 17760 25200 ) FS ;
    - buffer_3 sg13g2_buf_4 + PLACED ( 21600 25200 ) FS ;
END COMPONENTS
END DESIGN
