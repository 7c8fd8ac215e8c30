# Final timing report

source [file join [file dirname [info script]] common.tcl]

# Extract one corner in OpenROAD, when the report below calls for it
# The via resistances are the kit's nominal ones, which the platform's technology LEF
# lacks. Sign-off sets the same at every corner.
if {[info exists ::env(EXTRACT_RULES)]} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef [file join $build_dir lef [file tail $lef]]
    }
    read_def $build_dir/final.def
    foreach {layer resistance} $via_resistances {
        [[ord::get_db_tech] findLayer $layer] setResistance $resistance
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
    write_spef $::env(EXTRACT_SPEF).part
    file rename -force $::env(EXTRACT_SPEF).part $::env(EXTRACT_SPEF)
    exit
}

# Read the final layout at both corners
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $build_dir/10_finish.odb
file mkdir $build_dir/reports

# Extract each corner as sign-off does
# The router's own extraction, with one set of rules for both corners, gave other wire
# loads than sign-off's, so each corner is extracted in OpenROAD from the final DEF with
# the kit's rules for it. The typical extraction is the one handed off.
set spef_files [dict create slow final_slow.spef fast final_fast.spef typical final.spef]
dict for {corner rules} $extraction_rules {
    puts "extract $corner corner with [file tail $rules]"
    exec env LAYOUT_BUILD=$build_dir EXTRACT_RULES=$rules EXTRACT_SPEF=$build_dir/[dict get $spef_files $corner] \
        {*}$::env(EXTRACTOR) -threads $thread_count -exit -no_init [info script] >@ stdout 2>@ stderr
}

# Read the parasitics ahead of the constraints
# The port budgets count from the mean clock arrival at the port registers, which the
# constraints find on the wires that are loaded when they are read.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/[dict get $spef_files $corner]
}

# Read the functional constraints with the test controls held
# The layout stages release scan_en and test_mode for repair. Released here, they would
# time the reset bypass against the functional budgets, a path of neither mode.
read_sdc $project_dir/constraints/func.sdc

# Read the parasitics again
# The arrival queries leave reduced wire models behind, which loads set later in the
# constraints would not reach.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/[dict get $spef_files $corner]
}

# Time both corners
utl::teeStringBegin
report_stage "final"
set summary [utl::teeStringEnd]
set report [open $build_dir/reports/final.rpt w]
puts $report [string trim $summary]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $build_dir/reports/final.rpt
report_clock_skew -setup -digits 3 >> $build_dir/reports/final.rpt
report_clock_skew -hold -digits 3 >> $build_dir/reports/final.rpt
report_checks -path_delay max -format full_clock_expanded -digits 3 >> $build_dir/reports/final.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 >> $build_dir/reports/final.rpt
