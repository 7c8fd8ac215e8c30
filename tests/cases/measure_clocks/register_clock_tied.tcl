# Trigger input register with its clock held low by a spare tie cell, as a spare flop's is

# Find a trigger input register that no scan port feeds
# The constraints trace each scan port to the clock of its first flop, so the case keeps off a chain's head.
set register ""
for {set bit 0} {$bit < 16} {incr bit} {
    set name "u_trigger.input_cmd\\\[$bit\\\]\$_DFF_P_"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set scan_pin [$inst findITerm SCD]
    if {$scan_pin eq "NULL" || [$scan_pin getNet] eq "NULL"} {
        continue
    }
    if {[llength [[$scan_pin getNet] getBTerms]] == 0} {
        set register $inst
        break
    }
}
if {$register eq ""} {
    error "no trigger input register off a chain's head"
}
set low [$block findNet spare_0_low]
if {$low eq "NULL"} {
    error "no spare tie net spare_0_low"
}

# Move the clock pin onto the tie net
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect $low
puts "clocks: case: [string map {\\ ""} [$register getName]] clocked by spare_0_low"
