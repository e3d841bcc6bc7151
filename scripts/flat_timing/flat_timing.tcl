# Flat timing across the levels: every level's netlist linked at the top, each with its own parasitics

proc fail {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

foreach name {TOP LIBS NETLISTS PARTITION_SPEFS TOP_SPEF SDC MODE CORNER CLOCK_TREE_BUILT PENDING REPORTS} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [concat $::env(LIBS) $::env(NETLISTS) $::env(TOP_SPEF) $::env(SDC)] {
  if {![file readable $file]} { fail "$file is missing" }
}
set mode $::env(MODE)
set corner $::env(CORNER)

# views and netlists
foreach lib $::env(LIBS) { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design $::env(TOP)

# each partition's parasitics on every instance of it, then the top's own nets
set ::partitions {}
foreach {module spef} $::env(PARTITION_SPEFS) {
  if {![file readable $spef]} { fail "$spef is missing" }
  set instances [get_cells -quiet -filter "ref_name == $module" *]
  if {![llength $instances]} { fail "the top has no instance of $module" }
  foreach instance $instances {
    lappend ::partitions [get_full_name $instance]
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {![llength [get_nets -quiet -of_objects $pin]]} { fail "[get_full_name $pin] is not connected at the top" }
    }
    read_spef -path [get_full_name $instance] $spef
    puts "flat_timing: [get_full_name $instance] takes $spef"
  }
}
read_spef $::env(TOP_SPEF)

proc in_partition {name} {
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} { return $partition }
  }
  return ""
}

# Clocks are propagated once the top has its tree. Before that they stay ideal, and the budgets count from the
# clock port.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)

# The top's own timing sees the partitions through their views, so at_mean_arrival takes the port reference from
# the top's registers alone. Here it would also count every register inside the partitions, so all_registers
# leaves those out while the constraints are read.
rename all_registers all_registers_flat
proc all_registers {args} {
  lmap object [all_registers_flat {*}$args] {
    if {[in_partition [get_full_name $object]] ne ""} continue
    set object
  }
}
read_sdc $::env(SDC)
rename all_registers {}
rename all_registers_flat all_registers
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# port references as read, each a top register
write_sdc $::env(REPORTS)/constraints.sdc
set constraints [open $::env(REPORTS)/constraints.sdc]
set references {}
foreach line [split [read $constraints] \n] {
  if {[string first -reference_pin $line] < 0} continue
  if {![regexp {^set_(?:in|out)put_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
      $line -> clock pin]} {
    fail "unparsed reference in the constraints as read: $line"
  }
  dict set references $clock $pin 1
}
close $constraints
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    set partition [in_partition $pin]
    if {$partition ne ""} { fail "the port budgets on $clock count from $pin, inside $partition, not from a top register" }
    puts "flat_timing: port_reference_${clock}_$corner $pin"
  }
}

# The top's functional constraints cut the partitions' chain inputs with -to on the partitions' pins, which
# are inner pins of the flat netlist and end no path, so the same cut is made through them here.
set chain_inputs [get_pins -quiet {u_lane*/scan_in[*] u_dedupe/scan_in[*]}]
if {$mode eq "func" && [llength $chain_inputs]} {
  set_false_path -through $chain_inputs
}

# results
proc path_line {path} {
  if {$path eq ""} { return "none" }
  set end [get_property $path endpoint]
  set cell [get_property [get_property $end instance] ref_name]
  format "%.1f ps at %s (%s)" [get_property $path slack] [get_full_name $end] $cell
}
proc worst_path {side args} {
  lindex [find_timing_paths -path_delay $side {*}$args -group_path_count 1] 0
}
set summary [open $::env(REPORTS)/summary.txt w]
set failed 0
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {$worst eq "" || abs($worst) > 1e20} { fail "no $check path was timed in $mode at $corner" }
  set key flat_${check}_${mode}_$corner
  set line [format "%s worst %.1f ps, total %.1f ps" $key $worst $total]
  if {$worst < 0} {
    set listed 0
    if {[file readable $::env(PENDING)]} {
      set pending [open $::env(PENDING)]
      foreach entry [split [read $pending] \n] {
        if {[regexp "^${key}(\\s|\$)" $entry]} { set listed 1 }
      }
      close $pending
    }
    if {$listed} {
      append line ", negative, listed in signoff/pending"
    } else {
      append line ", negative"
      set failed 1
    }
  }
  puts "flat_timing: $line"
  puts $summary $line
  with_output_to_variable paths { report_checks -path_delay $side -group_path_count 20 -format end }
  set report [open $::env(REPORTS)/${check}_ends.txt w]
  puts $report $paths
  close $report
  with_output_to_variable path { report_checks -path_delay $side -fields {slew cap fanout} -digits 1 }
  set report [open $::env(REPORTS)/${check}_worst.txt w]
  puts $report $path
  close $report
}

# port paths, out of the block and into it
foreach {check side} {setup max hold min} {
  set output [worst_path $side -to [all_outputs]]
  set input [worst_path $side -from [all_inputs -no_clocks]]
  if {$output eq "" || $input eq ""} { fail "no $check path through the ports is timed in $mode at $corner" }
  set line [format "port_%s_%s_%s output %.1f ps at %s; input %.1f ps from %s to %s" $check $mode $corner \
    [get_property $output slack] [get_full_name [get_property $output endpoint]] \
    [get_property $input slack] [get_full_name [get_property $input startpoint]] \
    [get_full_name [get_property $input endpoint]]]
  puts "flat_timing: $line"
  puts $summary $line
}

# scan_en's own transitions (shift mode, where the constraints leave it free): the worst setup and hold from the
# port to any pin that it reaches, and to the clock gates' test enables alone. A shift mode in which no path
# from scan_en is timed fails, since the enable would then be held by case analysis.
if {$mode eq "shift"} {
  set port [get_ports -quiet scan_en]
  if {![llength $port]} { fail "the design has no scan_en port" }
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  set gate_pins [get_pins -quiet -of_objects $gates -filter "direction == input"]
  set gate_enables {}
  foreach pin $gate_pins { if {[get_property [get_property $pin liberty_port] name] eq "SE"} { lappend gate_enables $pin } }
  foreach {check side} {setup max hold min} {
    set path [worst_path $side -from $port]
    if {$path eq ""} { fail "no $check path from scan_en is timed in $mode at $corner" }
    set line "scan_en_${check}_$corner [path_line $path]"
    if {[llength $gate_enables]} {
      append line "; clock gates' SE ([llength $gate_enables]): [path_line [worst_path $side -from $port -to $gate_enables]]"
    } else {
      append line "; no clock gate's SE at this level"
    }
    puts "flat_timing: $line"
    puts $summary $line
  }
}

# Crossings between core_clk and reg_clk (functional mode): the worst setup and hold each way. If reg_clk's edge
# leads core_clk's at the ports by d, paths into reg_clk lose d of setup and paths out of it d of hold; if it lags,
# the other two. The least of each pair is how far it may lead or lag at this corner.
if {$mode eq "func" && [llength [get_clocks -quiet core_clk]] && [llength [get_clocks -quiet reg_clk]]} {
  set core [get_clocks core_clk]
  set reg [get_clocks reg_clk]
  foreach {name from to} [list core_to_reg $core $reg reg_to_core $reg $core] {
    foreach {check side} {setup max hold min} {
      set path [worst_path $side -from $from -to $to]
      if {$path eq ""} { fail "no $check path from [get_name $from] to [get_name $to] is timed at $corner" }
      set crossing($name,$check) [get_property $path slack]
      set line "crossing_${name}_${check}_$corner [path_line $path] from [get_full_name [get_property $path startpoint]]"
      puts "flat_timing: $line"
      puts $summary $line
    }
  }
  set lead [expr {min($crossing(core_to_reg,setup), $crossing(reg_to_core,hold))}]
  set lag [expr {min($crossing(reg_to_core,setup), $crossing(core_to_reg,hold))}]
  set line [format "reg_clk_tolerance_%s lead %.1f ps, lag %.1f ps" $corner $lead $lag]
  puts "flat_timing: $line"
  puts $summary $line
  # The same edges moved by the two figures: the crossings' worst slack is then zero, not negative.
  foreach {how shift} [list lead [expr {-$lead}] lag $lag] {
    set_clock_latency -source $shift $reg
    set worst {}
    foreach {from to} [list $core $reg $reg $core] {
      foreach side {max min} {
        set path [worst_path $side -from $from -to $to]
        lappend worst [get_property $path slack]
      }
    }
    set line [format "reg_clk_moved_%s_%s by %.1f ps: worst crossing slack %.1f ps" $how $corner $shift \
      [tcl::mathfunc::min {*}$worst]]
    puts "flat_timing: $line"
    puts $summary $line
  }
  set_clock_latency -source 0 $reg
}
close $summary

if {$failed} { fail "negative slack in $mode at $corner that signoff/pending does not list" }
puts "flat_timing: PASS $mode $corner"
