source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

open_stage pdn
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdfbbp_1}

# SCAN CHAINS
# A first placement by wire length alone gives the flops the places by which
# chains 4 to 7 are stitched, one clock domain a chain.
set density 0.5
global_placement -density $density
if {[info exists ::env(SPARE_PITCH)]} {
    source $flow_lib/spares.tcl
    set span {}
    if {[info exists ::env(SPARES_IN_STRIP)]} {
        # Between the partitions' two columns only, out of the channels.
        set block [ord::get_db_block]
        set core_mid [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
        set west {}
        set east {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $part_cell} continue
            set box [$inst getBBox]
            if {[$box xMin] < $core_mid} { lappend west [$box xMax] } else { lappend east [$box xMin] }
        }
        set dbu [$block getDefUnits]
        set span [list [expr {double([tcl::mathfunc::max {*}$west]) / $dbu}] [expr {double([tcl::mathfunc::min {*}$east]) / $dbu}]]
    }
    place_spares {*}$::env(SPARE_PITCH) $::env(SPARE_CLOCK) scan_en $span
}

set list [open $build_dir/scan_chains.txt w]
foreach chain {4 5 6 7} clock {core_clk sa_clk sb_clk ring_clk} {
    stitch_domain $chain $clock 20.0 {stage_q\[0\]} $list
}
close $list

# GLOBAL PLACEMENT
# The functional constraints hold the test inputs at 0, and a port or net
# under case analysis gets no buffers. They are let go while ports and nets
# are buffered, so that scan_en gets its buffer tree. The top region is about
# a third full, so the target density is set near the flat figure to keep
# cells beside their macros and ports rather than spread over the region.
set test_ports [get_ports {scan_en scan_mode scan_in[*]}]
unset_case_analysis $test_ports
buffer_ports
set_case_analysis 0 $test_ports

# With HOLD_PORT_BUFFERS set, each input port's buffer stands on the row
# nearest its pin and stays there, so that it brings no wire into a lane.
if {[info exists ::env(HOLD_PORT_BUFFERS)]} {
    source $flow_lib/port_buffers.tcl
    hold_port_buffers
}
global_placement -timing_driven -density $density

# DESIGN RULES
# The nets of u_part3 run about 500 um down the channel beside the notch and
# get repeaters there.
estimate_parasitics -placement
unset_case_analysis $test_ports
repair_design -max_wire_length 400
set_case_analysis 0 $test_ports
detailed_placement

# TIMING REPAIR
# Buffers stay, so that every input port keeps the buffer that it was given.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffer_removal

# PORT BUFFERS
# An input port whose net still reaches logic gets a buffer of its own.
foreach port [all_inputs -no_clocks] {
    set net [[sta::sta_to_db_port $port] getNet]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {![llength $loads]} continue
    set name [get_full_name $port]
    insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_2 -buffer_name input_[regsub -all {\W} $name _] \
        -net_name [regsub -all {\W} $name _]_buffered
    puts "place: buffer added at $name"
}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
summarize_stage place
save_stage place

foreach net {VDD VSS} { check_power_grid -net $net }
