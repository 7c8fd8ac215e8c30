# Four-channel floorplan without the node-state SRAM of channel 1

# Drop the macro from the places
# It then stays at the origin, inside the keep-out, and the rows under its place need cover.
source [file join [file dirname [info script]] sound four_channel_floorplan.tcl]
set kept {}
foreach place $places {
    if {[string map {\\ ""} [lindex $place 0]] ne "g_channel\[1\].u_channel.u_ranging.u_node_ram.u_macro"} {
        lappend kept $place
    }
}
if {[llength $kept] != 7} {
    error "size: case: channel 1's node-state SRAM is not among the places"
}
set places $kept
