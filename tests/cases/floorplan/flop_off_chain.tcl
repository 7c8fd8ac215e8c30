# Second flop of a line chain taken off it, its neighbours joined

if {$check_stage ne "placed"} {
    return
}

# Scan data pin that a net reaches through buffers
proc next_scan_pin {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
        if {[is_buffer [$iterm getInst]]} {
            set found [next_scan_pin [[[$iterm getInst] getFirstOutput] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set first [next_scan_pin [[$block findBTerm {scan_in[0]}] getNet]]
set second [next_scan_pin [[[$first getInst] findITerm Q] getNet]]
set third [next_scan_pin [[[$second getInst] findITerm Q] getNet]]
set into_second [$second getNet]
$third disconnect
$second disconnect
$third connect $into_second
puts "check: case: [[$second getInst] getName] is on no chain"
