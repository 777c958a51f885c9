# The clock trees left ideal
/^set_propagated_clock /d
