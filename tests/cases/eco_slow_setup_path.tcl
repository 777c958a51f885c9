source flow/corr_part/setup.tcl
set ::clock_tree_built 1
open_stage route
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set block [ord::get_db_block]

# Buffers of the worst setup paths become delay cells, one a round, until
# setup misses. Only buffers at least as wide as the delay cell are taken,
# so that nothing needs to move, from the worst path that has one.
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
global_route -start_incremental
set slowed {}
while {[worst_slack -max] >= 0} {
    set buffer NULL
    foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
            if {$inst eq "NULL" || $inst in $slowed} continue
            set master [$inst getMaster]
            if {[string match sg13g2_buf_* [$master getName]] && [$master getWidth] >= [$delay_cell getWidth]} {
                set buffer $inst
                break
            }
        }
        if {$buffer ne "NULL"} break
    }
    if {$buffer eq "NULL"} { error "eco case: no buffer left to slow on the 100 worst setup paths" }
    puts "eco case: [$buffer getName] [[$buffer getMaster] getName] becomes [$delay_cell getName]"
    $buffer swapMaster $delay_cell
    lappend slowed $buffer
}

# The nets of the delay cells are routed again, so that the case is a
# sound layout that only misses setup.
foreach inst $slowed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set slack [worst_slack -max]
puts [format "eco case: %d buffers slowed, setup slack %.3f ns" [llength $slowed] $slack]
if {$slack >= 0} { error "eco case: setup is still met" }
write_db $build_dir/route.odb
write_def $build_dir/route.def
