# Cover the SIZE box with overlap shapes except for its northeast corner.
/^  OBS$/a\
    LAYER OVERLAP ;\
     RECT  0 0 4000 1519.56 ;\
     RECT  4000 0 4298.4 1400 ;
