VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vrc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120528 134460 ) ;
COMPONENTS 2 ;
    - u_data_store.g_macro\[0\].u_data.u_macro fakeram_256x64 + FIXED ( 1620 5400 ) N ;
    - u_data_store.g_macro\[1\].u_data.u_macro fakeram_256x128 + FIXED ( 1620 40500 ) N ;
END COMPONENTS
END DESIGN
