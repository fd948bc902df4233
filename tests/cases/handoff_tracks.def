# Tracks and die of a 10 um test block for the abstract cases.
VERSION 5.8 ;
DESIGN handoff_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
TRACKS X 18 DO 277 STEP 36 LAYER M3 ;
TRACKS Y 24 DO 208 STEP 48 LAYER M4 ;
TRACKS X 24 DO 208 STEP 48 LAYER M5 ;
TRACKS Y 32 DO 156 STEP 64 LAYER M6 ;
END DESIGN
