# Picture of an ECO's changed region

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# Read the final layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Read the changed nets and the spares taken
set nets {}
set source [open $::env(PICTURE_NETS)]
foreach line [split [string trim [read $source]] "\n"] {
    lappend nets [lindex [split $line "\t"] 0]
}
close $source
set spares {}
set source [open $::env(PICTURE_SPARES)]
foreach line [lrange [split [string trim [read $source]] "\n"] 1 end] {
    lappend spares [lindex $line 2]
}
close $source

# Frame the spares and the new wires, less the tie nets that span their clusters
set x1 Inf
set y1 Inf
set x2 -Inf
set y2 -Inf
foreach name $spares {
    set box [[$block findInst $name] getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
}
set margin [expr {40 * [$block getDbUnitsPerMicron]}]
set scale [$block getDbUnitsPerMicron]
set area [list [expr {($x1 - $margin) / double($scale)}] [expr {($y1 - $margin) / double($scale)}] \
    [expr {($x2 + $margin) / double($scale)}] [expr {($y2 + $margin) / double($scale)}]]

# Highlight the changed nets and the spares, and dim the rest
foreach name $nets {
    if {![string match spare_*_low $name]} {
        select -type Net -name $name -highlight 0
    }
}
foreach name $spares {
    select -type Inst -name $name -highlight 1
}
foreach layer {li1 mcon met1 via met2 via2 met3 via3 met4 via4 met5} {
    gui::set_display_controls Layers/$layer visible false
}
gui::set_display_controls Nets/Power visible false
gui::set_display_controls Nets/Ground visible false
save_image -area $area -width 1600 $::env(PICTURE_FILE)
puts "picture: [llength $spares] spares and [llength $nets] nets in [format {%.0f %.0f %.0f %.0f} {*}$area] um"
exit
