set step $::env(CHECK_STEP)
set corner $::env(CHECK_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# DESIGN
# The model step times the view's cell alone under a wrapper with the same
# ports. The layout step times the routed database with its wires extracted
# as the views session does, and the partitions by their Liberty view.
if {$step eq "model"} {
    read_liberty $::env(CHECK_LIBERTY)
    read_verilog $::env(CHECK_WRAPPER)
    link_design xcor_view
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams { read_lef $kit/sg13g2_sram/lef/$sram.lef }
    read_lef $::env(CHECK_PART_LEF)
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib }
    read_liberty $::env(CHECK_PART_LIB)
    read_db $::env(CHECK_DB)
}
read_sdc $::env(CHECK_SDC)
if {$step eq "layout"} {
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# PORT DELAYS
# Each arc is read as the slack of a zero delay at its port, taken from the
# rising edge of its clock, so both steps see exactly the same edges.
set arcs {}
set input [open $::env(CHECK_ARCS)]
while {[gets $input line] >= 0} {
    if {[llength $line] == 3} { lappend arcs $line }
}
close $input
foreach arc $arcs {
    lassign $arc kind port clock
    if {$kind eq "output"} {
        set_output_delay 0 -clock $clock -add_delay [get_ports $port]
    } else {
        set_input_delay 0 -clock $clock -add_delay [get_ports $port]
    }
}

# ARCS
# Setup is the period less the slack, hold the negative slack, and clock to
# output the arrival at the port, in ns for each edge of the port's data.
set out [open $::env(CHECK_FIGURES) w]
foreach arc $arcs {
    lassign $arc kind port clock
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
        foreach delay [expr {$kind eq "output" ? {max min} : ($kind eq "setup" ? "max" : "min")}] {
            if {$kind eq "output"} {
                set paths [find_timing_paths -path_delay $delay -from [get_clocks $clock] -${edge}_to [get_ports $port]]
            } else {
                set paths [find_timing_paths -path_delay $delay -${edge}_from [get_ports $port] -to [get_clocks $clock]]
            }
            set name [expr {$kind eq "output" ? "output_$delay" : $kind}]
            if {[llength $paths] == 0} {
                puts $out "$name $port $clock $edge none"
                continue
            }
            # Recovery and removal paths form a group of their own, and the
            # model folds them into its setup and hold arcs, so the worst
            # path of every group counts.
            set path [lindex $paths 0]
            foreach other $paths {
                if {[$other slack] < [$path slack]} { set path $other }
            }
            set slack [expr {[$path slack] * 1e9}]  ;# paths give seconds
            switch $kind {
                setup { set value [expr {$period - $slack}] }
                hold { set value [expr {-$slack}] }
                output { set value [expr {[$path data_arrival_time] * 1e9}] }
            }
            puts $out [format "%s %s %s %s %.5f" $name $port $clock $edge $value]
        }
    }
}
puts $out "end"
close $out
