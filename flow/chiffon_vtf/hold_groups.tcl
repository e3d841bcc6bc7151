# Hold buffers of the top traced to the ends they pad, and grouped by where the worst hold path to each end starts

set started [clock seconds]
set layout $::env(INPUT_DB)
if {![file readable $layout]} { error "hold groups: no layout at $layout" }
if {![info exists ::env(FAST_LIBS)]} { error "hold groups: the fast corner's libraries (FAST_LIBS) are not given" }
source flow/chiffon_vtf/open.tcl

# timing as in the final stage
# scan_en is freed as in the ECO stage, whose hold repair padded the scan links and scan_en's own tree.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# hold buffers
set buffers [get_cells -quiet hold*]
if {![llength $buffers]} { error "hold groups: no hold buffer (hold*) in $layout" }

proc output_pin {inst} { lindex [get_pins -of_objects $inst -filter "direction == output"] 0 }
proc input_pin {inst} { lindex [get_pins -of_objects $inst -filter "direction == input"] 0 }
proc is_register {inst} { expr {[get_property $inst is_sequential] && ![get_property $inst is_macro]} }

# The pins that a buffer's output reaches through any further buffers, each chain traced once.
proc sinks {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return {} }
  set found {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_property $load instance]
    if {![get_property $inst is_buffer]} {
      lappend found $load
      continue
    }
    set name [get_full_name $inst]
    if {![info exists ::chain($name)]} {
      set ::chain($name) {}
      set ::chain($name) [sinks [output_pin $inst]]
    }
    lappend found {*}$::chain($name)
  }
  lappend found {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  return $found
}

# The cell or port that drives a pin, behind any buffers.
proc feeder {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} { return [get_ports -quiet -of_objects $net -filter "direction == input"] }
  set driver [lindex $drivers 0]
  set inst [get_property $driver instance]
  if {[get_property $inst is_buffer]} { return [feeder [input_pin $inst]] }
  return $driver
}

proc worst_hold {how pin scene} {
  lindex [find_timing_paths -path_delay min $how $pin -scenes $scene -group_path_count 1] 0
}

# ends
# A sink that is no timing end (a gate's input) stands for the end of the worst hold path through it, and each
# end is classified by the worst hold path through the sink, which is the path that the buffers pad. A sink with
# no hold check at all (the partitions' scan_en pins) pads nothing, and is only counted.
proc clock_name {clock} { expr {$clock in {"" NULL} ? "" : [get_name $clock]} }

proc padded_path {sink end scene} {
  if {$sink eq $end} { return [worst_hold -to $end $scene] }
  lindex [find_timing_paths -path_delay min -through $sink -to $end -scenes $scene -group_path_count 1] 0
}

proc classify {sink end} {
  set fast [padded_path $sink $end fast]
  set slow [padded_path $sink $end slow]
  set start [get_property $fast startpoint]
  set launch [clock_name [get_property $fast startpoint_clock]]
  set capture [clock_name [get_property $fast endpoint_clock]]
  set start_inst [expr {[get_property $start is_port] ? "" : [get_property $start instance]}]
  set end_inst [expr {[get_property $end is_port] ? "" : [get_property $end instance]}]
  set end_pin [expr {$end_inst eq "" ? "" : [get_property [get_property $end liberty_port] name]}]
  set from_register [expr {$start_inst ne "" && [is_register $start_inst]}]
  set to_register [expr {$end_inst ne "" && [is_register $end_inst]}]

  set scan_link 0
  if {$to_register && $end_pin eq "SI"} {
    set feed [feeder $end]
    set scan_link [expr {$feed ne "" && ![get_property $feed is_port] && [is_register [get_property $feed instance]]}]
  }
  if {$scan_link} {
    lassign [list scan_link $capture] group detail
  } elseif {$start_inst eq ""} {
    lassign [list input_port [regsub {\[.*} [get_full_name $start] {}]] group detail
  } elseif {[get_property $start_inst is_macro]} {
    lassign [list partition "from [get_full_name $start_inst]"] group detail
  } elseif {$end_inst ne "" && [get_property $end_inst is_macro]} {
    lassign [list partition "into [get_full_name $end_inst]"] group detail
  } elseif {$from_register && $to_register && $launch ne $capture} {
    lassign [list crossing "$launch to $capture"] group detail
  } elseif {$from_register && $to_register && $end_pin eq "D"} {
    lassign [list register $capture] group detail
  } else {
    set what [expr {$from_register ? "register" : "[get_property $start_inst ref_name] output"}]
    set where [expr {$end_inst eq "" ? "output port" : ($to_register ? "register $end_pin" : "cell pin $end_pin")}]
    lassign [list other "$what to $where"] group detail
  }
  set slow_slack [expr {$slow eq "" ? "" : [get_property $slow slack]}]
  list end [get_full_name $end] group $group detail $detail fast [get_property $fast slack] slow $slow_slack \
    start [get_full_name $start]
}

set through_logic 0
set unchecked 0
set reaches {}
foreach inst $buffers {
  set keys {}
  foreach sink [sinks [output_pin $inst]] {
    set key [get_full_name $sink]
    lappend keys $key
    if {[info exists sink_class($key)]} continue
    if {[worst_hold -to $sink fast] ne ""} {
      set end $sink
    } elseif {[set path [worst_hold -through $sink fast]] ne ""} {
      set end [get_property $path endpoint]
      incr through_logic
    } else {
      set sink_class($key) {}
      incr unchecked
      continue
    }
    set sink_class($key) [classify $sink $end]
  }
  dict set reaches [get_full_name $inst] [lsort -unique $keys]
}

proc worse {class other} { expr {$other eq "" || [dict get $class fast] < [dict get $other fast]} }

set end_class {}
foreach {key class} [array get sink_class] {
  if {$class eq ""} continue
  set name [dict get $class end]
  if {![dict exists $end_class $name] || [worse $class [dict get $end_class $name]]} {
    dict set end_class $name $class
  }
}

# Each buffer goes to the group of its worst end.
set rows {}
set failed {}
dict for {buffer keys} $reaches {
  set worst ""
  set reached {}
  foreach key $keys {
    set class $sink_class($key)
    if {$class eq ""} continue
    dict set reached [dict get $class end] 1
    if {[worse $class $worst]} { set worst $class }
  }
  if {$worst eq ""} {
    lappend failed $buffer
    lappend rows [list $buffer unclassified "no timed end" - - - 0 -]
    continue
  }
  dict with worst {
    set slow [expr {$slow eq "" ? "-" : [format %.1f $slow]}]
    lappend rows [list $buffer $group $detail $end [format %.1f $fast] $slow [dict size $reached] $start]
  }
}

# buffer list
set table $::env(OUTPUT)
set listing [file rootname $table].tsv
set handle [open $listing w]
puts $handle [join {buffer group detail end fast_slack_ps slow_slack_ps ends startpoint} \t]
foreach row $rows { puts $handle [join $row \t] }
close $handle

# summary
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} { return "" }
  set middle [expr {$count / 2}]
  if {$count % 2} { return [lindex $values $middle] }
  expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}
}
proc spread {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} { return "-" }
  format "%.1f / %.1f" [tcl::mathfunc::min {*}$values] [median $values]
}

set labels {scan_link "scan links" input_port "input ports" register "register to register"
  crossing "between reg_clk and core_clk" partition "from a partition's pins" other "other"}
foreach key [dict keys $labels] { lassign {} fast_slack($key) slow_slack($key) }
dict for {name class} $end_class {
  dict with class {
    foreach key [list $group "$group,$detail"] {
      lappend fast_slack($key) $fast
      lappend slow_slack($key) $slow
      incr end_count($key)
    }
  }
}
set shared 0
foreach row $rows {
  lassign $row buffer group detail end slack slow count
  if {$count > 1} { incr shared }
  foreach key [list $group "$group,$detail"] {
    incr buffer_count($key)
    if {$count > 1} { incr shared_count($key) }
  }
}
proc entry_line {label key} {
  set counts {}
  foreach name {end_count buffer_count shared_count} {
    upvar #0 ${name}($key) value
    lappend counts [expr {[info exists value] ? $value : 0}]
  }
  format "%-52s %6d %8d %7d  %-15s %-15s" $label {*}$counts [spread $::fast_slack($key)] [spread $::slow_slack($key)]
}

set handle [open $table w]
puts $handle "Hold buffers of $::env(DESIGN) on $layout"
puts $handle ""
puts $handle "[llength $rows] hold buffers pad [dict size $end_class] ends. $shared buffers pad more than one end and\
  count once, in the group of their worst end."
set cells {}
foreach inst $buffers { dict incr cells [get_property $inst ref_name] }
puts $handle "Cells: [join [lmap {cell count} [lsort -stride 2 -index 1 -integer -decreasing $cells] { list $cell $count }] {, }]."
puts $handle "$through_logic of the buffers' sinks are gates' inputs, and stand for the end of the worst hold path\
  through them. $unchecked sinks have no hold check."
puts $handle "Slack is that of the worst hold path through the buffers to the end, in ps, on the router's extraction\
  with scan_en free."
puts $handle ""
set rule [format "%-52s %6s %8s %7s  %-15s %-15s" [string repeat = 52] ====== ======== ======= \
  [string repeat = 15] [string repeat = 15]]
set heading [format "%-52s %6s %8s %7s  %-15s %-15s" Group Ends Buffers Shared "Fast min / med" "Slow min / med"]
puts $handle $rule\n$heading\n$rule
dict for {group label} $labels {
  if {[info exists end_count($group)]} { puts $handle [entry_line $label $group] }
}
puts $handle $rule\n

# by clock, port, partition or kind
puts $handle $rule\n$heading\n$rule
dict for {group label} $labels {
  foreach key [lsort [array names end_count $group,*]] {
    puts $handle [entry_line "$label, [string range $key [string length $group,] end]" $key]
  }
}
puts $handle $rule
if {[llength $failed]} { puts $handle "\n[llength $failed] buffers reach no timed end: [lrange $failed 0 9]" }
close $handle

report_worst_slack -min -digits 1
puts "hold groups: [llength $rows] buffers, [dict size $end_class] ends, [expr {[clock seconds] - $started}] s"
puts "wrote $table and $listing"
if {[llength $failed]} { error "hold groups: [llength $failed] buffers reach no timed end, such as [lindex $failed 0]" }
