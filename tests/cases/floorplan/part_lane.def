VERSION 5.8 ;
DESIGN vtf_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 100000 ) ;
COMPONENTS 1 ;
- r0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
END COMPONENTS
END DESIGN
