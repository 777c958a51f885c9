# Trade the names of sa_clk on the west edge and scan_clk on the north edge.
/^  PIN sa_clk$/,/^  END sa_clk$/{
s/ sa_clk$/ scan_clk/
b
}
/^  PIN scan_clk$/,/^  END scan_clk$/s/ scan_clk$/ sa_clk/
