# Supply strap on met5 moved up by a tenth of its pitch

set block [ord::get_db_block]
foreach swire [[$block findNet $power_net] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $horizontal_strap_layer} {
            continue
        }
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        set step [dbu [expr {$horizontal_strap_pitch / 10}]]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x1 [expr {$y1 + $step}] $x2 [expr {$y2 + $step}] $shape
        puts "moved the $power_net strap at y [microns $y1] um up by [microns $step] um"
        return
    }
}
error "no $horizontal_strap_layer strap of $power_net to move"
