# Scan port constraint check

set script_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]
source [file join $project_dir flow settings.tcl]
fconfigure stdout -buffering line

if {![info exists ::env(SCAN_PORTS_DEF)] || $::env(SCAN_PORTS_DEF) eq ""} {
    puts "scan_ports: cannot run: SCAN_PORTS_DEF is not set"
    puts "check: FAIL"
    exit 2
}

# Read the stitched layout
define_corners slow
read_liberty [dict get $cell_libs slow]
foreach name $macro_lib_names {
    read_liberty $kit_dir/sky130_sram_macros/lib/$name
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
puts "scan_ports: reading $::env(SCAN_PORTS_DEF)"
read_def $::env(SCAN_PORTS_DEF)

# Apply the bad input under test, if any
if {[info exists ::env(SCAN_PORTS_CASE)] && $::env(SCAN_PORTS_CASE) ne ""} {
    puts "scan_ports: applying $::env(SCAN_PORTS_CASE)"
    source $::env(SCAN_PORTS_CASE)
}

# Read each mode's constraints and count the scan ports on each clock
# The constraints stop on a scan port that no rule covers, and the count stops on a layout
# without chains, so either fails the mode here.
set failures 0
foreach mode {func shift} {
    set counts [dict create]
    if {[catch {
        read_sdc $project_dir/constraints/$mode.sdc
        foreach {port clock} [scan_port_clocks [lmap clock [all_clocks] {get_name $clock}] unstitched] {
            dict incr counts $clock
        }
    } message]} {
        puts "FAIL $mode: $message"
        incr failures
        continue
    }
    puts "ok   $mode: [join [lmap {clock count} $counts {format "%d scan ports on %s" $count $clock}] {, }]"
}

if {$failures} {
    puts "check: FAIL"
    exit 1
}
puts "check: PASS"
