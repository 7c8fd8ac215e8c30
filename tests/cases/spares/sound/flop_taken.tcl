# Spare flop taken as a metal-only change would take it, with SCD and SCE left tied

# Find the logic flop nearest the spare, and a driven net of another logic cell
set spare [$block findInst spare_3_flop_0]
set spare_box [$spare getBBox]
set flop ""
set driver ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$spare_box xMin]) + abs([$box yMin] - [$spare_box yMin])}]
    set clock [$inst findITerm CLK]
    set data [$inst findITerm D]
    if {$clock ne "NULL" && $data ne "NULL" && [$clock getNet] ne "NULL" && [$data getNet] ne "NULL"} {
        if {$flop eq "" || $distance < $flop_distance} {
            set flop $inst
            set flop_distance $distance
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
            if {$driver eq "" || $distance < $driver_distance} {
                set driver [$iterm getNet]
                set driver_distance $distance
            }
        }
    }
}

# Clock the spare with that flop, take D and RESET_B from the net, and drive the flop's D
puts "spares: case: spare_3_flop_0 takes the clock of [$flop getName] and drives its D"
set load [odb::dbNet_create $block case_flop_q]
foreach pin {D RESET_B CLK} {
    [$spare findITerm $pin] disconnect
}
[$spare findITerm D] connect $driver
[$spare findITerm RESET_B] connect $driver
[$spare findITerm CLK] connect [[$flop findITerm CLK] getNet]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $load
[$spare findITerm Q] connect $load
