/u_drain\.valid_q\$_/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
