# Slice of four rows whose cells fill 48% of the core, as floorplanned and as routed
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iecc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 540 810 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 540 1080 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 540 1350 ) FS ;
    - u_read_path.valid_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 648 540 ) N ;
    - u_read_path.ready_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 1998 540 ) N ;
    - u_read_path.u_inv INVx1_ASAP7_75t_R + PLACED ( 3348 540 ) N ;
    - u_write_path.last_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 648 810 ) FS ;
    - u_write_path.u_merge AO32x1_ASAP7_75t_R + PLACED ( 1998 810 ) FS ;
    - u_write_path.u_parity0 XOR2xp5_ASAP7_75t_R + PLACED ( 2430 810 ) FS ;
    - u_write_path.u_parity1 XOR2xp5_ASAP7_75t_R + PLACED ( 2916 810 ) FS ;
    - u_read_path.u_hold INVx1_ASAP7_75t_R + PLACED ( 648 1080 ) N ;
    - u_read_path.u_ready NAND2xp5_ASAP7_75t_R + PLACED ( 810 1080 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 1026 1080 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 3510 540 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 648 1350 ) FS ;
    - FILLER_3 FILLERxp5_ASAP7_75t_R + PLACED ( 756 1350 ) FS ;
    - FILLER_4 FILLERxp5_ASAP7_75t_R + PLACED ( 3402 810 ) FS ;
END COMPONENTS
END DESIGN
