source flow/xcor/setup.tcl
open_modes route
set ::clock_tree_built 1
read_modes
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set block [ord::get_db_block]

# On the worst hold path that holds a delay cell, one path an endpoint, that
# cell becomes a plain buffer, one a round, until hold misses.
set buffer_cell [[ord::get_db] findMaster sg13g2_buf_1]
global_route -start_incremental
set shortened {}
while {[worst_slack -min] >= 0} {
    set delay NULL
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
        foreach point [get_property $path points] {
            set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
            if {$inst ne "NULL" && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                set delay $inst
                break
            }
        }
        if {$delay ne "NULL"} break
    }
    if {$delay eq "NULL"} { error "eco case: no delay cell left on the worst hold paths" }
    puts "eco case: [$delay getName] [[$delay getMaster] getName] becomes [$buffer_cell getName]"
    $delay swapMaster $buffer_cell
    lappend shortened $delay
}

# The nets of the buffers are routed again, so that the case is a sound
# layout that only misses hold.
foreach inst $shortened {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental
detailed_route

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set slack [worst_slack -min]
puts [format "eco case: %d delay cells shortened, hold slack %.3f ns" [llength $shortened] $slack]
if {$slack >= 0} { error "eco case: hold is still met" }
write_db $build_dir/route.odb
write_def $build_dir/route.def
