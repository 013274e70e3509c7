VERSION 5.8 ;
DESIGN gmc_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_first INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_second INVx1_ASAP7_75t_L + PLACED ( 100 0 ) N ;
END COMPONENTS
END DESIGN
