# Cluster nearest to the most logic cells removed

set centers [dict create]
set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
        set box [$inst getBBox]
        dict lappend centers $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict lappend members $cluster $inst
    }
}
dict for {cluster points} $centers {
    set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
    set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
    dict set centers $cluster [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Count the logic cells that each cluster serves
set served [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] || [$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    dict for {cluster center} $centers {
        set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $cluster
            set best_distance $distance
        }
    }
    dict incr served $best
}
set busiest [lindex [lsort -stride 2 -index 1 -integer -decreasing $served] 0]
puts "spares: case: removing cluster $busiest, nearest to [dict get $served $busiest] logic cells"
foreach inst [dict get $members $busiest] {
    odb::dbInst_destroy $inst
}
