# Used xor2 whose inputs are connected and whose output drives nothing

# Take two output nets of the logic cells nearest the spare
set spare [$block findInst spare_2_xor2_0]
set spare_box [$spare getBBox]
set found {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
            set box [$inst getBBox]
            lappend found [list [expr {abs([$box xMin] - [$spare_box xMin]) + abs([$box yMin] - [$spare_box yMin])}] [$iterm getNet]]
        }
    }
}
lassign [lsort -integer -index 0 $found] first second

# Connect both inputs, and leave X open
puts "spares: case: spare_2_xor2_0 takes [[lindex $first 1] getName] and [[lindex $second 1] getName], and drives nothing"
[$spare findITerm A] disconnect
[$spare findITerm A] connect [lindex $first 1]
[$spare findITerm B] disconnect
[$spare findITerm B] connect [lindex $second 1]
