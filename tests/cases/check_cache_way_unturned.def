# Check-cache macros with bank 1's first data way left unturned
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iecc_check_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 394848 92340 ) ;
COMPONENTS 16 ;
    - u_bank0.g_tag\[0\].u_tag.u_macro fakeram7_64x28 + FIXED ( 2630 552 ) S ;
    - u_bank0.g_tag\[1\].u_tag.u_macro fakeram7_64x28 + FIXED ( 81452 552 ) FS ;
    - u_bank0.g_way\[0\].u_way.u_macro fakeram_256x128 + FIXED ( 540 7800 ) S ;
    - u_bank0.g_way\[1\].u_way.u_macro fakeram_256x128 + FIXED ( 81452 7800 ) FS ;
    - u_bank1.g_tag\[0\].u_tag.u_macro fakeram7_64x28 + FIXED ( 101342 552 ) S ;
    - u_bank1.g_tag\[1\].u_tag.u_macro fakeram7_64x28 + FIXED ( 180164 552 ) FS ;
    - u_bank1.g_way\[0\].u_way.u_macro fakeram_256x128 + FIXED ( 99252 7800 ) N ;
    - u_bank1.g_way\[1\].u_way.u_macro fakeram_256x128 + FIXED ( 180164 7800 ) FS ;
    - u_bank2.g_tag\[0\].u_tag.u_macro fakeram7_64x28 + FIXED ( 200054 552 ) S ;
    - u_bank2.g_tag\[1\].u_tag.u_macro fakeram7_64x28 + FIXED ( 278876 552 ) FS ;
    - u_bank2.g_way\[0\].u_way.u_macro fakeram_256x128 + FIXED ( 197964 7800 ) S ;
    - u_bank2.g_way\[1\].u_way.u_macro fakeram_256x128 + FIXED ( 278876 7800 ) FS ;
    - u_bank3.g_tag\[0\].u_tag.u_macro fakeram7_64x28 + FIXED ( 298766 552 ) S ;
    - u_bank3.g_tag\[1\].u_tag.u_macro fakeram7_64x28 + FIXED ( 377588 552 ) FS ;
    - u_bank3.g_way\[0\].u_way.u_macro fakeram_256x128 + FIXED ( 296676 7800 ) S ;
    - u_bank3.g_way\[1\].u_way.u_macro fakeram_256x128 + FIXED ( 377588 7800 ) FS ;
END COMPONENTS
END DESIGN
