# Lift sb_clk 10 um off the south edge.
/^  PIN sb_clk$/,/^  END sb_clk$/s/^\( *RECT  [0-9.]*\) 0 \([0-9.]*\) 0\.72 ;/\1 10 \2 10.72 ;/
