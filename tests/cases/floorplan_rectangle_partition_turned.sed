/^ *- u_part1 corr_part /s/) S ;/) N ;/
