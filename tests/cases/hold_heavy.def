VERSION 5.8 ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 1000 1000 ) N ;
    - hold2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 5000 1000 ) N ;
    - logic1 sky130_fd_sc_hd__nand2_1 + PLACED ( 9000 1000 ) N ;
END COMPONENTS
END DESIGN
