# Clock plan of the top: the partitions' clock pins and insertion delays, and the registers' arrival

# Arrivals are read late at the slow corner and divided by CLOCK_LATE_DERATE. Taken back to their value before
# the derate (1.05), they set the top's registers 37 ps after the partitions' mean in flat timing, which then
# missed setup on the m_axi outputs by 35.6 ps (run 034). Read late as they are (1.0), the registers sit about
# 15 ps before that mean and every flat path meets.
proc nominal {arrival} { expr {$arrival / [setting CLOCK_LATE_DERATE]} }
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} continue
    if {![string match SDFH* [get_property [get_property [get_property $pin instance] liberty_cell] name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [nominal [expr {$sum / $count}]]
}

proc pin_arrival {pin} { nominal [get_property [get_pins $pin] arrival_max_rise] }
proc pin_slew {pin} { get_property [get_pins $pin] slew_max_rise }

# one clock_tree_path rise table of a view, read at the given slew
proc table_at {text start slew} {
  if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "clock plan: a partition view has no clock tree path"
  }
  regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Insertion delay of a partition from its slow view. The min and max clock tree paths are its earliest and
# latest flops, and the middle of the two stands for their mean. The views are written without a driving
# cell on the clock port, so they count from the pin, where the partitions' own sign-off runs count from
# the driver ahead of it and read about 20 ps more.
proc view_insertion {master clock_pin slew} {
  set file [lsearch -inline -glob $::env(MACRO_LIBS) "*/${master}_ss.lib"]
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pin [string first "pin(\"$clock_pin\")" $text]
  set earliest [table_at $text [string first "min_clock_tree_path" $text $pin] $slew]
  set latest [table_at $text [string first "max_clock_tree_path" $text $pin] $slew]
  return [expr {($earliest + $latest) / 2}]
}

# partitions' clock pins
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    lassign [$iterm getAvgXY] found x y
    lappend partitions [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
set port_net [[$block findBTerm core_clk] getNet]

# the partitions' flops, and the latest of them
proc partition_flops {inst} {
  set pin [lindex [lsearch -inline -index 0 $::partitions $inst] 1]
  set master [lindex [lsearch -inline -index 0 $::partitions $inst] 2]
  expr {[pin_arrival $inst/$pin] + [view_insertion $master $pin [pin_slew $inst/$pin]]}
}
proc partition_target {} {
  set latest 0.0
  foreach partition $::partitions { set latest [expr {max($latest, [partition_flops [lindex $partition 0]])}] }
  return $latest
}
