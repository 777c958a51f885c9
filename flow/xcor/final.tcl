source [file join [file dirname [info script]] setup.tcl]

open_modes eco
set ::clock_tree_built 1
read_modes

# CHECKS
check_placement
check_antennas -report_file $build_dir/final_antenna.rpt
drt::check_drc -output_file $build_dir/final_drc.rpt
foreach net {VDD VSS} { check_power_grid -net $net }

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage final

# TIMING
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage final
foreach scene {func_slow func_typ func_fast shift_slow shift_typ shift_fast} {
    puts [format "final: %s setup %.3f ns, hold %.3f ns" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
summarize_stage final
