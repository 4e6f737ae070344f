VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 28800 22680 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 40 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 40 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 40 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 40 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
- u_buffer_0 sg13g2_buf_4 + PLACED ( 4800 3780 ) N ;
- u_buffer_1 sg13g2_buf_4 + PLACED ( 8640 3780 ) N ;
- u_buffer_2 sg13g2_buf_4 + PLACED ( 12480 3780 ) N ;
- u_buffer_3 sg13g2_buf_4 + PLACED ( 16320 3780 ) N ;
- u_buffer_4 sg13g2_buf_4 + PLACED ( 4800 7560 ) FS ;
- u_buffer_5 sg13g2_buf_4 + PLACED ( 8640 7560 ) FS ;
- u_buffer_6 sg13g2_buf_4 + PLACED ( 12480 7560 ) FS ;
- u_buffer_7 sg13g2_buf_4 + PLACED ( 16320 7560 ) FS ;
- u_buffer_8 sg13g2_buf_4 + PLACED ( 4800 11340 ) N ;
- u_buffer_9 sg13g2_buf_4 + PLACED ( 8640 11340 ) N ;
- u_buffer_10 sg13g2_buf_4 + PLACED ( 12480 11340 ) N ;
- u_buffer_11 sg13g2_buf_4 + PLACED ( 16320 11340 ) N ;
- u_buffer_12 sg13g2_buf_4 + PLACED ( 4800 15120 ) FS ;
- u_buffer_13 sg13g2_buf_4 + PLACED ( 8640 15120 ) FS ;
- u_buffer_14 sg13g2_buf_4 + PLACED ( 12480 15120 ) FS ;
- u_buffer_15 sg13g2_buf_4 + PLACED ( 16320 15120 ) FS ;
END COMPONENTS
END DESIGN
