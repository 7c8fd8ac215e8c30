# Used inverter whose input is on the tie net of another cluster

# Find a logic cell input near the spare
set spare [$block findInst spare_4_inv_0]
set other [[[$block findInst spare_5_tie_0] findITerm LO] getNet]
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

# Drive the input from the spare, and take the spare's input from cluster 5's tie
puts "spares: case: spare_4_inv_0 takes A from [$other getName] and drives [[$best getInst] getName]"
set load [odb::dbNet_create $block case_inv_y]
$best disconnect
$best connect $load
[$spare findITerm Y] connect $load
[$spare findITerm A] disconnect
[$spare findITerm A] connect $other
