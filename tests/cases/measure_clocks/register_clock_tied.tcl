# Trigger input register with its clock held low by a spare tie cell, as a spare flop's is

set register_name {u_trigger.input_cmd[1]$_DFF_P_}
set register ""
foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $register_name} {
        set register $inst
    }
}
if {$register eq ""} {
    error "no register $register_name"
}
set low [$block findNet spare_0_low]
if {$low eq "NULL"} {
    error "no spare tie net spare_0_low"
}

# Move the clock pin onto the tie net
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect $low
puts "clocks: case: $register_name clocked by spare_0_low"
