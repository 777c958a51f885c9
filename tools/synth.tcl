set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
set kit     $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
# The first Liberty file sets the units, so the SRAM views come last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach view $env(SYNTH_MACRO_LIBS) { read_liberty $view }

# Without the technology LEF the estimate falls back on the wire load model,
# which more than doubles a large IHP block.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# The scan flops stay usable; the clock gate without test enable does not.
set_dont_use {sg13g2_sighold sg13g2_lgcp_1}
set_thread_count $env(THREADS)

# REGISTERS
# Every register of the RTL keeps its own cell, name and polarity, so that
# the register check of sign-off and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
foreach box $env(SYNTH_BLACKBOXES) { read_rtl -blackbox $box }
read_rtl -top $top -include $env(SYNTH_INCLUDE) {*}$env(SYNTH_FILES)
link_design $top

# Instantiated clock gates stay, the always-enabled ones too.
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# A speed grade passes its own effort and goal.
set options [expr {[info exists env(SYNTH_OPTIONS)] ? $env(SYNTH_OPTIONS) : ""}]
synthesize -stages $out_dir/stages {*}$options

write_netlist $env(SYNTH_NETLIST)
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# SUMMARY
set cells 0
set flops 0
set clock_gates 0
set area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![string match sg13g2_* $ref]} continue
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[string match sg13g2_*df* $ref]} { incr flops }
    if {[string match sg13g2_*lgcp* $ref]} { incr clock_gates }
}
set summary [open $out_dir/summary.txt w]
puts $summary [format "%s: %d standard cells, %d flops, %d clock gates (%d instantiated in the RTL), %.0f um2 of standard cells" \
    $top $cells $flops $clock_gates [llength $gates] $area]
close $summary
