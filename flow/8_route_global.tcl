# Global route with antenna repair

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage 7_clock_tree {slow fast}
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Route on the signal layers with the capacity adjustments
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1
set congestion [route_global -allow_congestion -congestion_report_file $build_dir/reports/congestion_route.rpt]
puts "global route: [lindex $congestion end]"
estimate_parasitics -global_routing
report_stage "global route"

# Repair on the global routes and route the changes
global_route -start_incremental
repair_design
repair_timing_with_macro_margin
# Hold buffers can land before a port's load, so slew and load are repaired once more
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt

# Free the port nets for the antenna diodes
foreach bterm [$block getBTerms] {
    if {[set net [$bterm getNet]] ne "NULL"} {
        $net setDoNotTouch 0
    }
}

# Repair antennas with diodes, keeping a margin below the ratios
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_ratio_margin
check_antennas
global_connect
check_placement
check_supplies

# Global route results
estimate_parasitics -global_routing
report_stage "repaired"
write_guides $build_dir/8_route_global.guide
save_stage 8_route_global
