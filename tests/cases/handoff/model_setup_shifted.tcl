# Timing model that asks 50 ps less setup at one input
# Run as: tclsh model_setup_shifted.tcl MODEL EDITED_MODEL

lassign $argv source target
set pin {pin("trig_cmd[0]") }
set shift -0.050

set input [open $source]
set lines [split [read $input] "\n"]
close $input

# Add the shift to every value of the pin's setup tables
set in_pin 0
set in_setup 0
set edited 0
set text {}
foreach line $lines {
    if {[string first $pin $line] >= 0} {
        set in_pin 1
    } elseif {$in_pin && [regexp {^\s*pin\(} $line]} {
        set in_pin 0
        set in_setup 0
    }
    if {$in_pin && [regexp {timing_type : (\S+);} $line -> type]} {
        set in_setup [expr {$type eq "setup_rising"}]
    }
    if {$in_setup && [regexp {^\s*(values\()?"[-0-9.,]+"} $line]} {
        set parts [split $line {"}]
        set values [lmap value [split [lindex $parts 1] ,] {format %.5f [expr {$value + $shift}]}]
        set line [join [lreplace $parts 1 1 [join $values ,]] {"}]
        incr edited
    }
    lappend text $line
}
if {!$edited} {
    puts stderr "no setup values of $pin in $source"
    exit 1
}

set output [open $target w]
puts -nonewline $output [join $text "\n"]
close $output
puts "model case: $edited setup table rows of $pin moved by $shift ns"
