# Layout whose outline and macros differ from the GDS

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN euraquilo_olt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2048380 1500000 ) ;
COMPONENTS 1 ;
- u_node_ram sky130_sram_1kbyte_1rw1r_32x256_8 + PLACED ( 100000 100000 ) N ;
END COMPONENTS
END DESIGN
