VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zomba_srf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2350600 2940320 ) ;
ROW ROW_0 unithd 5520 2687360 N DO 4560 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
    - u_operand_path.beat_q sky130_fd_sc_hd__dfxtp_1 + PLACED ( 2090020 2687360 ) N ;
    - u_operand_path.buffer sky130_fd_sc_hd__buf_2 + PLACED ( 2150280 2700960 ) N ;
END COMPONENTS
BLOCKAGES 5 ;
    - PLACEMENT RECT ( 2100600 2690320 ) ( 2350600 2940320 ) ;
    - LAYER met1 RECT ( 2100600 2690320 ) ( 2350600 2940320 ) ;
    - LAYER met2 RECT ( 2100600 2690320 ) ( 2350600 2940320 ) ;
    - LAYER met3 RECT ( 2100600 2690320 ) ( 2350600 2940320 ) ;
    - LAYER met4 RECT ( 2100600 2690320 ) ( 2350600 2940320 ) ;
END BLOCKAGES
END DESIGN
