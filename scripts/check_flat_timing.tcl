set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set figures $::env(CHECK_FIGURES)

# INPUTS
# Parasitic file names hold CORNER for the corner's full name. The word
# none leaves a level's wires out, which serves only to try the script on
# a level that has no layout yet.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set top_spef [string map [list CORNER $cell_corner] $::env(CHECK_TOP_SPEF)]
set part_spef [string map [list CORNER $cell_corner] $::env(CHECK_PART_SPEF)]
foreach file [list $::env(CHECK_TOP_NETLIST) $::env(CHECK_PART_NETLIST) $top_spef $part_spef $::env(CHECK_SDC)] {
    if {$file ne "none" && ![file exists $file]} {
        puts "cannot run: no $file"
        exit 2
    }
}

# VIEWS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# FLAT NETLIST
read_verilog $::env(CHECK_TOP_NETLIST)
read_verilog $::env(CHECK_PART_NETLIST)
link_design xcor

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# PARASITICS
set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "corr_part"} { lappend partitions [get_name $cell] }
}
if {[llength $partitions] != 4} {
    puts "cannot run: the top holds [llength $partitions] partitions ($partitions), not 4"
    exit 2
}
if {$top_spef ne "none"} { read_spef $top_spef }
if {$part_spef ne "none"} {
    foreach instance $partitions { read_spef -path $instance $part_spef }
}

# A net that no file describes is timed as if it had no wire. Output pins
# that drive nothing (the SRAMs' unused data outputs) have no net to
# describe, so only drivers with a load count, as in sign-off's own check.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    puts "cannot run: no count of unannotated nets"
    exit 2
}
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} {
        puts "cannot run: unannotated driver $name is neither a pin nor a port"
        exit 2
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        incr unannotated
    } else {
        incr unloaded
    }
}
if {$unannotated + $unloaded != $listed} {
    puts "cannot run: $listed unannotated drivers reported, [expr {$unannotated + $unloaded}] read"
    exit 2
}

# SLACK
set out [open $figures w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "wires top [file tail $top_spef], partitions [file tail $part_spef]"
puts $out "unannotated $unannotated"
puts $out "unloaded $unloaded"
foreach {check side} {setup max hold min} {
    puts $out [format "%s %.4f %.4f" $check [worst_slack -$side] [total_negative_slack -$side]]
}
puts $out "end"
close $out

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
