/^ *- u_part[23] corr_part /s/ 768180 )/ 768600 )/
