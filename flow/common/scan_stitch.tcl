# Scan chains by location, after the first global placement
# The flops are cut into vertical strips of equal count, one chain to a strip, and each strip is walked in
# bands of 5.4 um, alternating direction, so that every link is short. The walk runs from north to south,
# so that each chain ends near the scan outputs on the south edge, whose path is timed in both modes. One clock (core_clk) serves the
# whole level, so no chain needs a lockup latch.

set chains $::env(SCAN_CHAINS)
set band [um 5.4]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > 2000} { error "scan: $count flops need chains of $length, over 2000" }
set flops [lsort -integer -index 1 $flops]

# Synthesis may drive a scan output through buffers from a tie cell. Once the port is taken off, that cone
# drives nothing, and its last net would keep the port's name, so it is removed back to the tie.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst [lsort -unique $drivers] {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_unloaded $input }
  }
  odb::dbNet_destroy $net
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_[setting CELL_FLAVOUR]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set order {}
  foreach flop $strip { lappend order [list {*}$flop [expr {[lindex $flop 2] / $band}]] }
  set walk {}
  foreach row [lsort -unique -integer -decreasing [lmap flop $order { lindex $flop 3 }]] {
    set members [lsearch -all -inline -index 3 -integer $order $row]
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    lappend walk {*}[lmap flop [lsort -integer $direction -index 1 $members] { lindex $flop 0 }]
  }

  # scan_in[chain] to the first flop
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $net
  }
  set previous $net
  foreach flop $walk {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # last flop to scan_out[chain] through a buffer, in place of the constant that synthesis tied it to
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL"} { remove_unloaded $tied }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $output connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $walk end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain has [llength $walk] flops"
}
