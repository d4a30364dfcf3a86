VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cattail_mic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 399114 219240 ) ;
COMPONENTS 5 ;
    - u_quad0 mic_quad + FIXED ( 27648 144720 ) N ;
    - u_quad1 mic_quad + FIXED ( 218160 144720 ) N ;
    - u_quad2 mic_quad + FIXED ( 27648 1080 ) FS ;
    - u_quad3 mic_quad + FIXED ( 218160 1080 ) FS ;
    - g_edge\[0\].u_edge.slot_fire_q BUFx2_ASAP7_75t_R + PLACED ( 10000 100000 ) N ;
END COMPONENTS
END DESIGN
