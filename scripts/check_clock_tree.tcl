set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set layout $::env(CHECK_LAYOUT)
set figures $::env(CHECK_FIGURES)

# VIEWS
# The kit's fast SRAM views are characterized at -55 C, the cells at -40 C.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $::env(CHECK_SRAMS) {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
if {[info exists ::env(CHECK_PART_LIB)] && $::env(CHECK_PART_LIB) ne ""} {
    read_liberty [string map [list CORNER $corner] $::env(CHECK_PART_LIB)]
}

if {![file exists $layout]} { error "no layout $layout" }
if {[file extension $layout] eq ".def"} {
    foreach lef $::env(CHECK_LEFS) { read_lef $lef }
    read_def $layout
} else {
    read_db $layout
}

# CONSTRAINTS AND WIRES
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef [string map [list CORNER $corner] $::env(CHECK_SPEF)]
    set parasitics "read from [file tail $::env(CHECK_SPEF)]"
} elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted from the routes"
} else {
    set_routing_layers -signal $::env(CHECK_SIGNAL_LAYERS) -clock $::env(CHECK_CLOCK_LAYERS)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# CLOCK PINS
# Arrivals are the late ones, with the 5% late derate, so that skew is the
# spread within one analysis and not the OCV difference.
set out [open $figures w]
puts $out "layout $layout"
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "parasitics $parasitics"
set fanout {}
foreach pin [all_registers -clock_pins] {
    set cell [get_name [get_property [get_property $pin instance] liberty_cell]]
    if {$cell eq "corr_part"} continue
    set kind [expr {[string match RM_IHPSG13_* $cell] ? "sram" : "flop"}]
    set clocks [join [lmap clock [get_property $pin clocks] { get_name $clock }] ,]
    if {$clocks eq ""} { set clocks none }
    puts $out [format "%s %s %s %.4f" $kind $clocks [get_full_name $pin] [get_property $pin arrival_max_rise]]
    if {$kind eq "flop"} { dict incr fanout [get_full_name [get_property $pin net]] }
}

set block [ord::get_db_block]

# The partitions enter the top as blocks, so their clock pins are reported
# here and their flops come from the partition's own figures.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "corr_part"} continue
    set pin [get_pins [$inst getName]/core_clk]
    set clocks [join [lmap clock [get_property $pin clocks] { get_name $clock }] ,]
    if {$clocks eq ""} { set clocks none }
    puts $out [format "part %s %s %.4f" $clocks [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# TREE
# A built tree drives each register from a small leaf net. A net that still
# drives many registers means the tree is missing, and nothing is measured.
set widest 0
set widest_net none
dict for {net count} $fanout {
    if {$count > $widest} {
        set widest $count
        set widest_net $net
    }
}
puts $out "widest_leaf $widest $widest_net"

# HOLD CELLS
# Hold repair names every cell that it inserts hold<N>, so those are counted.
set dbu [$block getDefUnits]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set delay_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
    if {[string match sg13g2_dlygate* [$master getName]]} { incr delay_cells }
}
puts $out [format "cells %.1f %.1f %d %d" $cell_area $hold_area $hold_cells $delay_cells]
puts $out "end"
close $out
