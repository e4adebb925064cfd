VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile_lef_bands ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
BLOCKAGES 3 ;
- LAYER M7 RECT ( 8000 1080 ) ( 12000 28920 ) ;
- LAYER M7 RECT ( 20000 1080 ) ( 24000 28920 ) ;
- LAYER M7 RECT ( 32000 1080 ) ( 36000 28920 ) ;
END BLOCKAGES
END DESIGN
