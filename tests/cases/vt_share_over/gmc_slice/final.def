VERSION 5.8 ;
DESIGN gmc_slice ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_ram fakeram_256x128 + FIXED ( 0 0 ) N ;
    - u_first INVx1_ASAP7_75t_SL + PLACED ( 100 0 ) N ;
    - u_second NAND2x1_ASAP7_75t_R
      + PLACED ( 200 0 ) N ;
    - u_filler FILLERxp5_ASAP7_75t_R + PLACED ( 300 0 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 400 0 ) N ;
END COMPONENTS
END DESIGN
