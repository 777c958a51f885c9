source flow/corr_part/setup.tcl
read_views
read_db $build_dir/pdn.odb

set macro [[ord::get_db_block] findInst u_mem2.u_macro]
if {$macro eq "NULL"} { error "no u_mem2.u_macro" }
[$macro findITerm VDD!] disconnect

write_db $build_dir/pdn.odb
