read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)

# WIRES FOR TRIALS
# Only for trials of flat timing before sign-off has extracted a level. A
# routed level is extracted, a placed one estimated.
if {[info exists ::env(CHECK_SPEF)]} {
    foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    source $platform/setRC.tcl
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $::env(CHECK_SPEF)
    } else {
        estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
    }
}
