# Trigger input register with its clock held low by a spare tie cell, as a spare flop's is

# Find a trigger input register whose scan input another flop drives
# The constraints trace each scan port to the clock of its first flop, so the case keeps off a
# chain's head, which a port reaches directly or through a buffer.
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
    # Trace the scan input back through buffers to a flop or a port
    set net [$scan_pin getNet]
    set from_flop 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[[$driver getMaster] isSequential]} {
            set from_flop 1
            break
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    if {$from_flop} {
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
