VERSION 5.8 ;
DESIGN vtf_dedupe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72000 200000 ) ;
COMPONENTS 1 ;
- r0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
END COMPONENTS
END DESIGN
