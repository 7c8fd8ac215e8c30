# Swap the first two PHY sample pins of channel 0

set block [ord::get_db_block]
set names [list {phy_rx_samples[0]} {phy_rx_samples[1]}]
set shapes {}
foreach name $names {
    set bterm [$block findBTerm $name]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
    }
    lappend shapes $boxes
}

foreach name [lreverse $names] boxes $shapes {
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus FIRM
}
