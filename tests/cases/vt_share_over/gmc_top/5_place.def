VERSION 5.8 ;
DESIGN gmc_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_slice0 gmc_slice + FIXED ( 0 0 ) N ;
    - u_slice1 gmc_slice + FIXED ( 10000 0 ) FN ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
END COMPONENTS
END DESIGN
