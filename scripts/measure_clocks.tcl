# Clock insertion delay and skew

set script_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $script_dir] flow settings.tcl]
fconfigure stdout -buffering line

foreach name {MEASURE_DEF MEASURE_SPEF MEASURE_SDC MEASURE_CORNER MEASURE_RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clocks: cannot run: $name is not set"
        puts "check: FAIL"
        exit 2
    }
}
set corner $::env(MEASURE_CORNER)
set failures {}

proc fail {text} {
    global failures
    lappend failures $text
}

proc is_macro {cell} {
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    return [expr {$master ne "NULL" && [$master isBlock]}]
}

# Pick the cell library of the corner
set corner_libs {}
foreach lib [dict values $cell_libs] {
    if {[string match "*__${corner}.lib" [file tail $lib]]} {
        lappend corner_libs $lib
    }
}
if {[llength $corner_libs] != 1} {
    puts "clocks: cannot run: no single cell library for corner $corner in the kit views"
    puts "check: FAIL"
    exit 2
}

# Read the routed layout
# The SRAMs have a typical view only, which serves both corners.
puts "clocks: corner $corner, [file tail [lindex $corner_libs 0]]"
define_corners $corner
read_liberty [lindex $corner_libs 0]
foreach name $macro_lib_names {
    read_liberty $kit_dir/sky130_sram_macros/lib/$name
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
puts "clocks: reading $::env(MEASURE_DEF)"
read_def $::env(MEASURE_DEF)
set block [ord::get_db_block]

# Apply the bad input under test, if any
if {[info exists ::env(MEASURE_CASE)] && $::env(MEASURE_CASE) ne ""} {
    puts "clocks: applying $::env(MEASURE_CASE)"
    source $::env(MEASURE_CASE)
}

# Read the parasitics and the functional constraints
puts "clocks: reading $::env(MEASURE_SPEF)"
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
puts "clocks: reading $::env(MEASURE_SDC)"
read_sdc $::env(MEASURE_SDC)

# Take the derates off, so that every arrival is the nominal one of the corner
unset_timing_derate

# Sort the register clock pins by clock
set registers [dict create]
set macros [dict create]
set tied 0
set spare 0
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock"] {
    set clocks [get_property $pin clocks]

    # Leave out the spare flops and clock gates by name, whose clock pins are tied low until an
    # ECO takes one. Any other register with no clock still fails.
    if {![llength $clocks] && [string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
        incr spare
        continue
    }

    # Pass an SRAM clock pin that a tie cell holds, as release 1.3 does with each unused port
    if {![llength $clocks] && [is_macro [get_cells -of_objects $pin]]} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $drivers] == 1 && [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name] eq $tie_cell} {
            puts "clocks: [get_full_name $pin] is tied by [get_full_name [lindex $drivers 0]]"
            incr tied
            continue
        }
    }
    if {[llength $clocks] != 1} {
        fail "[get_full_name $pin] has [llength $clocks] clocks"
        continue
    }
    set clock [get_full_name [lindex $clocks 0]]
    if {[is_macro [get_cells -of_objects $pin]]} {
        dict lappend macros $clock $pin
    } else {
        dict lappend registers $clock $pin
    }
}
puts "clocks: [llength [concat {*}[dict values $registers]]] registers,\
    [llength [concat {*}[dict values $macros]]] SRAM clock pins, $tied tied SRAM clock pins, $spare spare clock pins"

# Collect the cells at one end of timed port paths
# A path that a set_max_delay bounds in place of a port budget is left out, because that
# bound ignores the clock's arrival. The timer frees the paths of one search at the next,
# so each search is read at once.
proc port_cells {path_ends side} {
    set cells [dict create]
    foreach path_end $path_ends {
        if {![sta::PathEnd_is_path_delay $path_end]} {
            set cell [get_cells -of_objects [get_property $path_end $side]]
            dict set cells [get_full_name $cell] $cell
        }
    }
    return $cells
}

# Find the registers on port paths
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
set from_inputs [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 8]
set port_cells [port_cells $from_inputs endpoint]
set to_outputs [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 8]
set port_cells [dict merge $port_cells [port_cells $to_outputs startpoint]]
set port_pins [dict create]
dict for {name cell} $port_cells {
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1} {
            dict lappend port_pins [get_full_name [lindex $clocks 0]] $pin
        }
    }
}
puts "clocks: [llength $from_inputs] paths from inputs, [llength $to_outputs] to outputs,\
    [llength [concat {*}[dict values $port_pins]]] port register clock pins"
if {![dict size $port_pins]} {
    fail "no register found on a port path"
}

# Rising clock arrival at a pin, in ns
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {[$path arrival] * 1e9}]
}

# Count, least, mean and most arrival over pins
proc arrivals {pins} {
    set values [lsort -real [lmap pin $pins {arrival $pin}]]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

proc row {clock group count least mean most {limit ""} {result ""}} {
    global corner
    return [format "%-13s %-8s %-14s %5d %7.3f %7.3f %7.3f %7.3f %6s  %s" $corner $clock $group $count \
        $least $mean $most [expr {$most - $least}] $limit $result]
}

# Port register limits, as a share of the period and in ns
# A register passes within the larger of the two of the port registers' mean.
set register_limit {0.02 0.300}
set macro_limit {0.03 0.500}

# Measure each clock
set rows [list [format "%-13s %-8s %-14s %5s %7s %7s %7s %7s %6s  %s" \
    corner clock group count min mean max skew limit result]]
foreach clock [lsort [dict keys [dict merge $registers $macros]]] {
    if {[dict exists $registers $clock]} {
        lappend rows [row $clock registers {*}[arrivals [dict get $registers $clock]]]
    }
    if {[dict exists $macros $clock]} {
        lappend rows [row $clock "SRAM pins" {*}[arrivals [dict get $macros $clock]]]
    }
    if {![dict exists $port_pins $clock]} {
        continue
    }

    # Hold each port register to its limit around the mean
    set period [get_property [get_clocks $clock] period]
    set pins [dict get $port_pins $clock]
    lassign [arrivals $pins] count least mean most
    set worst 0.0
    set outside 0
    foreach pin $pins {
        lassign [expr {[is_macro [get_cells -of_objects $pin]] ? $macro_limit : $register_limit}] share absolute
        set limit [expr {max($share * $period, $absolute)}]
        set offset [expr {[arrival $pin] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        if {abs($offset) > $limit} {
            incr outside
            fail [format "%s %s: %s arrives %+.3f ns from the port register mean, limit %.3f ns" \
                $corner $clock [get_full_name $pin] $offset $limit]
        }
    }
    set limit [expr {max([lindex $register_limit 0] * $period, [lindex $register_limit 1])}]
    set result [expr {$outside ? "FAIL, $outside outside" : "ok"}]
    lappend rows [row $clock "port registers" $count $least $mean $most [format "%.3f" $limit] \
        [format "%s, worst %+.3f" $result $worst]]
}

# Print and keep the table
lappend rows {*}[lmap text $failures {string cat "FAIL " $text}]
lappend rows "check: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
set result [open $::env(MEASURE_RESULT) w]
puts $result [join $rows \n]
close $result
puts [join $rows \n]
exit [expr {[llength $failures] ? 1 : 0}]
