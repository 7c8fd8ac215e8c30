# Used nand2 whose input B stays on its tie net

# Find the logic cell nearest the spare that has a driven output net and a driven input
set spare [$block findInst spare_3_nand2_0]
set spare_box [$spare getBBox]
set best ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set output ""
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } elseif {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    if {$output eq "" || $input eq ""} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$spare_box xMin]) + abs([$box yMin] - [$spare_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
        set best [list $output $input]
        set best_distance $distance
    }
}
lassign $best output input

# Connect A and Y, and leave B tied
puts "spares: case: spare_3_nand2_0 takes A from [[$output getInst] getName] and drives pin [[$input getMTerm] getName] of that cell"
set load [odb::dbNet_create $block case_nand_y]
[$spare findITerm A] disconnect
[$spare findITerm A] connect [$output getNet]
$input disconnect
$input connect $load
[$spare findITerm Y] connect $load
