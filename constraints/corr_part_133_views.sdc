# CLOCKS
# The timing views are written from the clock alone. A driving cell on
# core_clk would be counted into every arc of the model, and the top applies
# its own derates, loads and port delays to the cell.
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_propagated_clock [all_clocks]
