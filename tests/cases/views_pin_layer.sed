/^  PIN res_ready$/,/^  END res_ready$/s/^      LAYER Metal4 ;/      LAYER Metal2 ;/
