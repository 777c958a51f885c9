read_db $::env(CHECK_DB)

# The buffer that drives the first flop's clock becomes a delay cell, which
# delays its flops by far more than the skew limit.
set block [ord::get_db_block]
set slow [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
    puts "clock tree case: [$leaf getName] ([[$leaf getMaster] getName]) becomes [$slow getName]"
    $leaf swapMaster $slow
    write_db $::env(CHECK_OUT)
    exit 0
}
error "clock tree case: no buffer drives a flop's clock"
