# Detailed placement with timing repair

source [file join [file dirname [info script]] common.tcl]
open_stage 5_scan_stitch
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every port but the clocks
# The outside then sees one buffer's pin and load at each port.
buffer_ports -inputs -outputs

# Keep the port buffers through repair
# Repair may rebuild the logic behind a port and take its buffer into the cone, which leaves
# the port on logic (the reset bypass behind rst_reg_n, run trial-1). The global route stage
# frees these nets again before antenna repair.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set kept_port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    $net setDoNotTouch 1
    incr kept_port_nets
}
puts "port buffers: $kept_port_nets port nets kept through repair"

# Repair slew, load and fanout, which builds the scan enable tree
estimate_parasitics -placement
set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
repair_tie_fanout -separation 2 $tie_library/$tie_cell/HI
repair_tie_fanout -separation 2 $tie_library/$tie_cell/LO
repair_design
adopt_into_fences

# Legalize
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# Repair setup on placed wires
estimate_parasitics -placement
repair_timing -setup
adopt_into_fences
detailed_placement
optimize_mirroring
check_placement
check_supplies

# Placed timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_verilog $build_dir/6_place_detail.v
save_stage 6_place_detail 1
