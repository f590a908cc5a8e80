# Top with slices 0 to 2 abutted and slice 3 12.96 um east of slice 2, one over the limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iecc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 397008 290520 ) ;
COMPONENTS 8 ;
    - u_slice0 iecc_slice + FIXED ( 1080 6480 ) N ;
    - u_slice1 iecc_slice + FIXED ( 96552 6480 ) N ;
    - u_slice2 iecc_slice + FIXED ( 192024 6480 ) N ;
    - u_slice3 iecc_slice + FIXED ( 300456 6480 ) N ;
    - u_check_cache iecc_check_cache + FIXED ( 1080 191700 ) N ;
    - u_xbar.u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 150012 160110 ) N ;
    - spine_buffer BUFx24_ASAP7_75t_L + PLACED ( 290000 60210 ) N ;
    - tap_band TAPCELL_ASAP7_75t_R + FIXED ( 150012 150120 ) N ;
END COMPONENTS
END DESIGN
