set corner $::env(CHECK_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# DESIGN
# The hand-off netlist with its wires, the kit's cells and SRAMs and the
# partition's Liberty view, as an integrator reads them.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib }
read_liberty $::env(CHECK_PART_LIB)
read_verilog $::env(CHECK_NETLIST)
link_design xcor

# CONSTRAINTS
# The hand-off file is read alone, with its messages kept apart, and an
# error in it is recorded for the check rather than ending the session.
# Sign-off's own files are read the way sign-off reads them, so that the
# helper they source finds the extracted clock trees.
if {$::env(CHECK_ORDER) eq "signoff"} {
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    read_spef $::env(CHECK_SPEF)
} else {
    log_begin $::env(CHECK_SDC_LOG)
    set status [catch {read_sdc $::env(CHECK_SDC)} message]
    log_end
    if {$status} {
        set log [open $::env(CHECK_SDC_LOG) a]
        puts $log [expr {[string match Error* $message] ? $message : "Error: $message"}]
        close $log
    }
    read_spef $::env(CHECK_SPEF)
}

# PORT SLACKS
# The worst path of every group from an input or to an output, in ns.
set out [open $::env(CHECK_FIGURES) w]
foreach port [get_ports *] {
    set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        set slack none
        foreach path [find_timing_paths -path_delay $delay $from $port] {
            if {$slack eq "none" || [$path slack] < $slack} { set slack [$path slack] }
        }
        if {$slack ne "none"} { set slack [format %.5f [expr {$slack * 1e9}]] }  ;# paths give seconds
        puts $out "$delay [get_full_name $port] $slack"
    }
}
puts $out "end"
close $out
