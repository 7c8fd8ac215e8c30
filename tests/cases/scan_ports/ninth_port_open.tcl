# Ninth scan port pair that no chain reaches

set block [ord::get_db_block]
foreach {name direction} {scan_in[8] INPUT scan_out[8] OUTPUT} {
    set net [odb::dbNet_create $block $name]
    set port [odb::dbBTerm_create $net $name]
    $port setIoType $direction
}
