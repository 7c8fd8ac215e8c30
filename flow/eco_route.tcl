# Detailed route of an ECO

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage eco_edit {slow fast}
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Route the freed nets on the guides of the edit stage
# Nets that kept their wires keep them unless the router must move them.
read_guides $build_dir/eco_edit.guide
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [route_detail $build_dir/reports/route_drc.rpt] violations summary
puts "eco detailed route: $violations violations"
# Protect the gates that the sign-off antenna check still finds
# The router counts a driver's diffusion for wires that join it only through a higher
# layer, and the sign-off check does not. Each cell gate pin that it flags gets a diode
# beside it. A flagged SRAM pin gets a buffer just outside its halo instead, because the check gave
# no diode credit to a long met4 wire into an SRAM's met4 pin (route-5), and the buffer
# leaves that pin a short wire. The nets are then routed again.
set db [ord::get_db]
set macro_copies [lmap lef $macro_lefs {file join $build_dir lef [file tail $lef]}]
set diode_count 0
set antenna_buffer_cell sky130_fd_sc_hd__buf_2
for {set round 0} {1} {incr round} {
    write_def $build_dir/9_antenna.def
    exec env ANTENNA_DEF=$build_dir/9_antenna.def ANTENNA_LEFS=$macro_copies \
        ANTENNA_REPORT=$build_dir/reports/antenna_signoff.rpt \
        openroad -threads $thread_count -exit -no_init $flow_dir/check_antennas.tcl >@ stdout 2>@ stderr
    set flagged [dict create]
    set source [open $build_dir/reports/antenna_signoff.rpt]
    foreach line [split [read $source] "\n"] {
        regexp {^Net: (\S+)} $line -> net_name
        regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name
        if {[string match *VIOLATED* $line]} {
            dict set flagged [list $inst_name $pin_name] $net_name
        }
    }
    close $source
    puts "antenna check $round: [dict size $flagged] gate pins flagged"
    if {![dict size $flagged]} {
        break
    }
    if {$round == 3} {
        error "antenna: [dict size $flagged] gate pins still flagged after $round rounds of repair"
    }
    global_route -start_incremental
    dict for {gate net_name} $flagged {
        lassign $gate inst_name pin_name
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm $pin_name]
        set box [$iterm getBBox]
        set net [$block findNet $net_name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[[$inst getMaster] isBlock]} {
            set outline [$inst getBBox]
            if {[$box yCenter] - [$outline yMin] < [$outline yMax] - [$box yCenter]} {
                set beside [expr {[microns [$outline yMin]] - $macro_halo - 2.0}]
            } else {
                set beside [expr {[microns [$outline yMax]] + $macro_halo + 2.0}]
            }
            set buffer [insert_buffer -buffer_cell $antenna_buffer_cell \
                -load_pins [list [sta::find_pin $inst_name/$pin_name]] \
                -location [list [microns [$box xCenter]] $beside] \
                -buffer_name eco_antenna_buffer -net_name eco_antenna_net]
            puts "antenna: buffer before $inst_name/$pin_name"
            continue
        }
        set diode [odb::dbInst_create $block [$db findMaster $diode_cell] "eco_antenna_[incr diode_count]"]
        $diode setLocation [$box xCenter] [$box yCenter]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
    }
    detailed_placement
    global_connect
    global_route -end_incremental
    lassign [route_detail $build_dir/reports/route_drc.rpt] violations summary
    puts "detailed route after antenna repair $round: $violations violations"
}
file delete $build_dir/9_antenna.def

# Timing on the routed wires, before extraction
estimate_parasitics -global_routing
report_stage "eco detailed route"
save_stage 9_route_detail
