/^  PIN res_last$/,/^  END res_last$/d
