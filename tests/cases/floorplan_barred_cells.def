VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 160000 ) ;
COMPONENTS 2 ;
    - u_link.state_reg SDFHx4_ASAP7_75t_SL + PLACED ( 10044 10260 ) N ;
    - u_link.state_inverter INVxp33_ASAP7_75t_R + PLACED ( 20088 10260 ) N ;
END COMPONENTS
END DESIGN
