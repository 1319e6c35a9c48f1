VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_ram ram_small + FIXED ( 0 0 ) N ;
    - u_regfile regfile_small + FIXED ( 20000 0 ) N ;
    - data\[0\]\$_DFF_P_ inverter + PLACED ( 10000 0 ) N ;
    - u_inverter inverter + PLACED ( 12000 0 ) N ;
END COMPONENTS
END DESIGN
