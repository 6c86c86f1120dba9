VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_area_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
COMPONENTS 13 ;
    - r0 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - r1 sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - r2 sg13g2_sdfrbpq_1 + PLACED ( 0 7560 ) N ;
    - r3 sg13g2_sdfrbpq_1 + PLACED ( 0 11340 ) FS ;
    - g0 sg13g2_nand2_1 + PLACED ( 24000 0 ) N ;
    - g1 sg13g2_nand2_1 + PLACED ( 24000 3780 ) FS ;
    - g2 sg13g2_inv_1 + PLACED ( 24000 7560 ) N ;
    - g3 sg13g2_a22oi_1 + PLACED ( 24000 11340 ) FS ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 30000 0 ) N ;
    - hold2 sg13g2_buf_1 + PLACED ( 30000 3780 ) FS ;
    - delay0 sg13g2_dlygate4sd1_1 + PLACED ( 30000 7560 ) N ;
    - fill0 sg13g2_fill_8 + PLACED ( 30000 11340 ) FS ;
    - fill1 sg13g2_decap_8 + PLACED ( 30000 15120 ) N ;
END COMPONENTS
END DESIGN
