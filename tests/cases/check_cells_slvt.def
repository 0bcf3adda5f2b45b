VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 160000 ) ;
COMPONENTS 10 ;
    - u_pipe.way_sram fakeram7_2048x39 + FIXED ( 20000 20000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 10260 ) N ;
    - u_link.state_reg SDFHx4_ASAP7_75t_SL + PLACED ( 10044 10260 ) N ;
    - u_link.state_inverter INVxp33_ASAP7_75t_R + PLACED ( 20088 10260 ) N ;
    - u_link.credit_and AND2x2_ASAP7_75t_SL + PLACED ( 30132 10260 ) N ;
    - u_link.credit_or OR2x2_ASAP7_75t_SL + PLACED ( 40176 10260 ) N ;
    - u_link.count_buffer BUFx2_ASAP7_75t_L + PLACED ( 50220 10260 ) N ;
    - u_link.count_reg SDFHx1_ASAP7_75t_L + PLACED ( 60264 10260 ) N ;
    - u_link.up_nand NAND2xp5_ASAP7_75t_R + PLACED ( 70308 10260 ) N ;
    - u_link.up_reg SDFHx1_ASAP7_75t_R + PLACED ( 80352 10260 ) N ;
END COMPONENTS
END DESIGN
