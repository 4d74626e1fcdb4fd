VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ohp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 268824 336030 ) ;
COMPONENTS 6 ;
    - u_port0 ohp_port + FIXED ( 12000 18288 ) N ;
    - u_port1 ohp_port + FIXED ( 12000 96144 ) N ;
    - u_port2 ohp_port
      + FIXED ( 12000 174000 ) FS ;
    - u_port3 ohp_port + FIXED ( 12000 251856 ) FS ;
    - u_mgt.g_ram\[0\].u_ram fakeram_256x64 + FIXED ( 180000 20000 ) N ;
    - u_ring_ctrl.hold_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 170000 300000 ) N ;
END COMPONENTS
END DESIGN
