# Block synthesis

# Settings come from the environment, set by tools.mk.
foreach name {SYNTH_TOP SYNTH_FILE_LISTS SYNTH_LIBERTY SYNTH_LEF SYNTH_SDC SYNTH_CLOCK_GATE SYNTH_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth: $name is not set"
  }
}
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set threads 4
if {[info exists ::env(SYNTH_THREADS)] && $::env(SYNTH_THREADS) ne ""} {
  set threads $::env(SYNTH_THREADS)
}
file mkdir $out
puts "synth: $top into $out with $threads threads"

# Read a file list
# Words are files, +incdir+DIR, -I DIR, +define+NAME=VALUE or -D NAME=VALUE, relative to the current folder.
proc read_file_list {list_file} {
  set files {}
  set includes {}
  set defines {}
  set channel [open $list_file r]
  set text [read $channel]
  close $channel
  regsub -all -line {(//|#).*$} $text {} text
  set words [regexp -all -inline {\S+} $text]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[string match +incdir+* $word]} {
      foreach dir [lrange [split $word +] 2 end] {
        if {$dir ne ""} { lappend includes $dir }
      }
    } elseif {[string match +define+* $word]} {
      foreach define [lrange [split $word +] 2 end] {
        if {$define ne ""} { lappend defines $define }
      }
    } elseif {$word eq "-I" || $word eq "-D"} {
      incr index
      if {$word eq "-I"} {
        lappend includes [lindex $words $index]
      } else {
        lappend defines [lindex $words $index]
      }
    } elseif {[string match -I* $word]} {
      lappend includes [string range $word 2 end]
    } elseif {[string match -D* $word]} {
      lappend defines [string range $word 2 end]
    } elseif {[string match {[-+]*} $word]} {
      error "synth: $list_file: option $word is not understood"
    } elseif {![file isfile $word]} {
      error "synth: $list_file: $word is missing"
    } else {
      lappend files $word
    }
  }
  return [list $files $includes $defines]
}

# Read libraries
# The standard cells come first, because the first library sets the units.
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}
set_thread_count $threads

# Bar cells
# Scan flip-flops are left to scan insertion, and the kit's own list of cells that layout avoids is kept.
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
  set_dont_use -quiet $::env(SYNTH_DONT_USE)
}

# Keep registers as written
# The per-channel fan-out registers are equal copies, and each must stay at its own place in layout.
# Stored values keep the polarity of the source for the equivalence check.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep module borders for reports
# Logic is still optimised across them, and the flat netlist names each cell after its instance path.
set_keep_hierarchy -all -across

# Read the design
set files {}
set includes {}
set defines {}
foreach list_file $::env(SYNTH_FILE_LISTS) {
  lassign [read_file_list $list_file] list_files list_includes list_defines
  lappend files {*}$list_files
  lappend includes {*}$list_includes
  lappend defines {*}$list_defines
}
puts "synth: [llength $files] source files"
set rtl_options [list -top $top]
foreach dir $includes {
  lappend rtl_options -include $dir
}
foreach define $defines {
  lappend rtl_options -define $define
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    puts "synth: top parameter $parameter"
    lappend rtl_options -parameter $parameter
  }
}
read_rtl {*}$rtl_options $files

# Read constraints
# Constraints may source helpers from one further folder.
if {[info exists ::env(SYNTH_SDC_DIR)] && $::env(SYNTH_SDC_DIR) ne ""} {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
} else {
  read_sdc $::env(SYNTH_SDC)
}

# List the instances of modules
# Instance paths separate levels with a slash, as queries name them after synthesis too.
set instance_module [dict create]
# Variants of one module, such as olt_sync__1a2b3c4d for other parameters, count under its own name.
foreach instance [get_cells -hierarchical -filter "is_hierarchical == true"] {
  regsub {(__[0-9a-f]+|\$v?[0-9]+)$} [get_property $instance ref_name] {} module
  dict set instance_module [get_full_name $instance] $module
}
puts "synth: [dict size $instance_module] module instances below $top"

# Hold the clock gates
# An instantiated gate whose enable folds to a constant would otherwise be removed.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
  set library_cell [get_property $cell liberty_cell]
  if {$library_cell ne "" && [string match $::env(SYNTH_CLOCK_GATE) [get_name $library_cell]]} {
    lappend clock_gates $cell
  }
}
puts "synth: [llength $clock_gates] clock gates of $::env(SYNTH_CLOCK_GATE)"
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# Synthesize
synthesize -stages $out/hints
write_hints $out/hints

# Write netlist and register record
write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# Write reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_design_area > $out/area.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt
report_check_types > $out/design_rules.txt
report_checks -path_count 20 > $out/timing.txt

# Classify library cells
# A buffer or a cell without inputs (a tie cell) is no logic of the design.
set cell_kind [dict create]
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  set inputs [get_lib_pins -quiet -of_objects $cell -filter "direction == input"]
  if {[get_property $cell is_buffer]} {
    dict set cell_kind $name buffer
  } elseif {[llength $inputs] == 0} {
    dict set cell_kind $name tie
  } else {
    dict set cell_kind $name logic
  }
}

# Count cells by instance
# Each cell counts for the innermost module instance that holds it, so a wrapper inside a unit has its own row.
# Area is that of standard cells, and macros are counted apart.
set registers [dict create]
foreach register [all_registers -cells -edge_triggered] {
  dict set registers [get_full_name $register] 1
}
set rows [dict create]
dict for {path module} $instance_module {
  dict set rows $path [list $module 0 0 0 0.0]
}
dict set rows "" [list $top 0 0 0 0.0]
set macro_count 0
set macro_area 0.0
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set owner [file dirname $name]
  while {$owner ne "." && ![dict exists $rows $owner]} {
    set owner [file dirname $owner]
  }
  if {$owner eq "."} {
    set owner ""
  }
  lassign [dict get $rows $owner] module count logic flops area
  incr count
  if {[dict get $cell_kind [get_property $cell ref_name]] eq "logic"} {
    incr logic
  }
  if {[dict exists $registers $name]} {
    incr flops
  }
  if {[get_property $cell is_macro]} {
    incr macro_count
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } else {
    set area [expr {$area + [get_property $cell area]}]
  }
  dict set rows $owner [list $module $count $logic $flops $area]
}

# Write the count report
set channel [open $out/unit_counts.txt w]
puts $channel [format "%-48s %-18s %8s %8s %8s %12s" instance module cells logic flops area_um2]
set totals {0 0 0 0.0}
foreach path [lsort [dict keys $rows]] {
  lassign [dict get $rows $path] module count logic flops area
  set label [expr {$path eq "" ? "(top)" : $path}]
  puts $channel [format "%-48s %-18s %8d %8d %8d %12.1f" $label $module $count $logic $flops $area]
  lassign $totals total_count total_logic total_flops total_area
  set totals [list [expr {$total_count + $count}] [expr {$total_logic + $logic}] \
    [expr {$total_flops + $flops}] [expr {$total_area + $area}]]
}
lassign $totals total_count total_logic total_flops total_area
puts $channel [format "%-48s %-18s %8d %8d %8d %12.1f" total "" $total_count $total_logic $total_flops $total_area]
puts $channel [format "%-48s %-18s %8d %8s %8s %12.1f" macros "" $macro_count "" "" $macro_area]

# Add the sums by module
set modules [dict create]
dict for {path row} $rows {
  lassign $row module count logic flops area
  lassign [expr {[dict exists $modules $module] ? [dict get $modules $module] : {0 0 0 0 0.0}}] \
    instances module_count module_logic module_flops module_area
  dict set modules $module [list [incr instances] [expr {$module_count + $count}] \
    [expr {$module_logic + $logic}] [expr {$module_flops + $flops}] [expr {$module_area + $area}]]
}
puts $channel ""
puts $channel [format "%-18s %9s %8s %8s %8s %12s" module instances cells logic flops area_um2]
foreach module [lsort [dict keys $modules]] {
  lassign [dict get $modules $module] instances count logic flops area
  puts $channel [format "%-18s %9d %8d %8d %8d %12.1f" $module $instances $count $logic $flops $area]
}
close $channel
puts [format "synth: %d cells, %d without buffers and ties, %d flip-flops, %.0f um2 of standard cells" \
  $total_count $total_logic $total_flops $total_area]
puts [format "synth: %d macros, %.0f um2" $macro_count $macro_area]
