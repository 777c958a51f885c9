/^ *- sa_clk + NET/,/;/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 100800 )/
