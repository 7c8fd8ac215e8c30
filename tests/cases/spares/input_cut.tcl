# Spare inverter that drives the logic while its input is cut from its tie net and left open

# Find a logic cell input near the spare
set spare [$block findInst spare_1_inv_0]
set spare_box [$spare getBBox]
set best ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
            set box [$inst getBBox]
            set distance [expr {abs([$box xMin] - [$spare_box xMin]) + abs([$box yMin] - [$spare_box yMin])}]
            if {$best eq "" || $distance < $best_distance} {
                set best $iterm
                set best_distance $distance
            }
        }
    }
}

# Drive the input from the spare, and cut the spare's input
puts "spares: case: spare_1_inv_0 drives [[$best getInst] getName] with input A open"
set load [odb::dbNet_create $block case_inv_y]
$best disconnect
$best connect $load
[$spare findITerm Y] connect $load
[$spare findITerm A] disconnect
