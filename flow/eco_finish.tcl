# Final views of a metal-only ECO

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
fconfigure stdout -buffering line
file mkdir $build_dir/reports

# Read the spliced layout
# The fill of the base stays in place, so the rows are not filled again.
read_libraries {slow fast}
read_lef $tech_lef
read_lef $cell_lef
set macro_copies [lmap lef $macro_lefs {file join $build_dir lef [file tail $lef]}]
foreach lef $macro_copies {
    read_lef $lef
}
read_def $build_dir/eco_route.def
read_constraints
set block [ord::get_db_block]
check_placement
check_supplies

# Carry the areas that the base's floorplan recorded
# A DEF holds no properties, so a session of their own reads them from the base database.
set reader [open $build_dir/base_areas.tcl w]
puts $reader "read_db [file normalize $::env(ECO_BASE)]/10_finish.odb"
puts $reader {foreach property [odb::dbProperty_getProperties [ord::get_db_block]] {
    if {[string match "area *" [$property getName]]} {
        puts "[$property getName]\t[$property getValue]"
    }
}}
close $reader
set areas 0
foreach line [split [exec [info nameofexecutable] -exit -no_init -no_splash $build_dir/base_areas.tcl] "\n"] {
    if {[regexp {^(area [^\t]+)\t(.+)$} $line -> name value]} {
        odb::dbStringProperty_create $block $name $value
        incr areas
    }
}
if {!$areas} {
    error "eco finish: the base database recorded no area"
}
puts "eco finish: $areas areas of the base's floorplan carried over"

# Check antennas on the routed wires
# A diode would change the base layers, so a violation stops the stage and the route must
# avoid it by its layers and lengths, or a spare buffer must split the net.
exec env ANTENNA_DEF=$build_dir/eco_route.def ANTENNA_LEFS=$macro_copies \
    ANTENNA_REPORT=$build_dir/reports/antenna_signoff.rpt \
    openroad -threads $thread_count -exit -no_init $flow_dir/check_antennas.tcl >@ stdout 2>@ stderr
set flagged 0
set source [open $build_dir/reports/antenna_signoff.rpt]
foreach line [split [read $source] "\n"] {
    if {[string match *VIOLATED* $line]} {
        incr flagged
        puts "eco finish: antenna $line"
    }
}
close $source
if {$flagged} {
    error "eco finish: $flagged gate pins break the antenna rules"
}
puts "eco finish: no antenna violation"

# Write the final netlist and layout
# The final DEF is the spliced one, so that every held net keeps its text.
write_verilog -remove_cells $fill_cells $build_dir/final.v
file copy -force $build_dir/eco_route.def $build_dir/final.def

# Merge the cells' and macros' own layouts into the GDS
set lefs [list $tech_lef $cell_lef {*}$macro_copies]
exec klayout -b -r $flow_dir/merge_gds.py -rd source=$build_dir/final.def -rd target=$build_dir/final.gds.part \
    -rd technology=$layout_technology -rd lefs=[join $lefs] -rd layouts=[join [list $cell_gds {*}$macro_gds]] \
    >@ stdout 2>@ stderr
file rename -force $build_dir/final.gds.part $build_dir/final.gds

save_stage 10_finish
