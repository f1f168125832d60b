# level tbe_split expect u_queue_odd/u_macro (N) faces no channel on its bottom edge, u_queue_even/u_macro is in front
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tbe_split ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 700000 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 3291 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 684900 N DO 3291 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_queue_odd/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 700000 300000 ) N ;
    - u_queue_even/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20000 163030 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
