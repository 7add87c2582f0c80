VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acs_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 180000 ) ;
COMPONENTS 3 ;
    - u_ingress.u_buf.g_bank[0].g_lane[0].u_rf fakeregfile_64x64 + FIXED ( 5000 60000 ) N ;
    - u_ingress.u_buf.g_bank[0].g_lane[1].u_rf fakeregfile_128x64 + FIXED ( 5000 90000 ) N ;
    - u_route.valid_q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 80000 20000 ) N ;
END COMPONENTS
END DESIGN
