# Clock tree

source [file join [file dirname [info script]] common.tcl]
open_stage 6_place_detail {slow fast}
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# Release the fences
# They served placement. Left in place, they push the tree's buffers out of the south band,
# and the band's registers then hang on long leaf wires with some 2 ns of skew.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Build the line and register clock trees
# The gated branches of each channel are balanced against the free clock, and the skew
# bound keeps the tree from spending skew on timing.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
report_clock_latency -digits 3

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints

# Legalize the tree
detailed_placement
global_connect

# Repair setup and hold at both corners
estimate_parasitics -placement
report_stage "tree built"
repair_design
repair_timing_with_macro_margin
repair_design
detailed_placement
optimize_mirroring
check_placement
global_connect
check_supplies

# Clock tree timing
estimate_parasitics -placement
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_stage "clock tree"

save_stage 7_clock_tree 1
