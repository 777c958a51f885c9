/^ *- res_valid + NET/,/;/{
s/LAYER Metal3 ( -360 -100 ) ( 360 100 )/LAYER Metal3 ( -100 -360 ) ( 100 360 )/
s/FIXED ( [0-9]* [0-9]* ) N ;/FIXED ( 2100000 1519200 ) N ;/
}
