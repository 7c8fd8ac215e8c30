# Scan-inserted netlist 22,000 um2 larger, three points of start utilization, which leaves the
# one-point window from anywhere inside it

if {$check_stage ne "start"} {
    return
}

set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set added 0.0
for {set index 0} {$added < 22000.0} {incr index} {
    odb::dbInst_create $block $master "case_added_$index"
    set added [expr {$added + [um [$master getWidth]] * [um [$master getHeight]]}]
}
