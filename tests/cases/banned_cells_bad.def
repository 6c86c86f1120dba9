VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fcrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 37800 ) ;
COMPONENTS 7 ;
    - u_regs.hold_0 sg13g2_dlygate4sd3_1 + PLACED ( 10080 11340 ) N ;
    - u_regs.ack_buffer sg13g2_buf_2 + PLACED ( 14400 11340 ) N ;
    - u_regs.ack_sync sg13g2_dfrbpq_1 + PLACED ( 17280 11340 ) N ;
    - u_sched.valid_inverter sg13g2_inv_1 + PLACED ( 10080 15120 ) FS ;
    - u_sched.ready_buffer sg13g2_buf_1 + PLACED ( 12000 15120 ) FS ;
    - u_sched.ready_inverter sg13g2_inv_2 + PLACED ( 14400 15120 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 16320 15120 ) FS ;
END COMPONENTS
END DESIGN
