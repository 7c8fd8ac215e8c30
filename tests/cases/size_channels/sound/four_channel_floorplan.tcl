# Four-channel floorplan on the frozen outline

# Place the eight macros where the floorplan stage puts them
# The spare stage covered this floorplan with 57 clusters (run trial-2). Orientation does
# not change a footprint, so every macro stands in R0 here.
set cover_width [expr {$frozen_site_count * $site_width + 2 * $core_margin_x}]
set cover_height [expr {$frozen_row_count * $row_height + 2 * $core_margin_y}]
set cover_expected 57
set places {}
foreach {name x y} {
    g_channel[0].u_channel.u_payload.u_buffer.u_macro 31.04 1191.96
    g_channel[1].u_channel.u_payload.u_buffer.u_macro 1334.00 225.96
    g_channel[2].u_channel.u_payload.u_buffer.u_macro 1334.00 708.96
    g_channel[3].u_channel.u_payload.u_buffer.u_macro 1334.00 1191.96
    g_channel[0].u_channel.u_ranging.u_node_ram.u_macro 31.04 728.00
    g_channel[1].u_channel.u_ranging.u_node_ram.u_macro 814.20 245.00
    g_channel[2].u_channel.u_ranging.u_node_ram.u_macro 793.96 748.70
    g_channel[3].u_channel.u_ranging.u_node_ram.u_macro 783.84 1211.00
} {
    set found ""
    foreach inst [$block getInsts] {
        if {[plain_name $inst] eq $name} {
            set found $inst
            break
        }
    }
    if {$found eq ""} {
        error "size: case: no macro $name"
    }
    lappend places [list [$found getName] $x $y]
}
