source flow/corr_part/setup.tcl
read_views
read_db $build_dir/pdn.odb

# Half a site east of its place
set block [ord::get_db_block]
set macro [$block findInst u_mem1.u_macro]
if {$macro eq "NULL"} { error "no u_mem1.u_macro" }
lassign [$macro getLocation] x y
set step [[[lindex [$block getRows] 0] getSite] getWidth]
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $step / 2}] $y
$macro setPlacementStatus FIRM

write_db $build_dir/pdn.odb
