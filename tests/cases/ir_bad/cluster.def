VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 3 ;
    - u_left block + FIXED ( 5000 5000 ) N ;
    - u_right block + FIXED ( 35000 5000 ) FN ;
    - u_logic INVx1_ASAP7_75t_R + PLACED ( 30000 25000 ) N ;
END COMPONENTS
END DESIGN
