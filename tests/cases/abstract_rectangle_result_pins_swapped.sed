# Trade the names of res_valid and res_last, so each sits where the other belongs.
/^  PIN res_last$/,/^  END res_last$/{
s/ res_last$/ res_valid/
b
}
/^  PIN res_valid$/,/^  END res_valid$/s/ res_valid$/ res_last/
