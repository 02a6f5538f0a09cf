s/^\(    - u_slice4 hqs_slice + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/
0,/- LAYER M7 RECT/{/- LAYER M7 RECT/d}
