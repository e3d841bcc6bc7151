# Scan flops in place of the plain ones
# The cell keeps its name and connections, and its SE pin joins scan_en. SI stays open until the chains
# are stitched after the first placement. The SDFH cells have only QN, like the DFFHQN they replace.

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
  set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^(DFF|DHL|DLL)}]]
puts "scan: $swapped flops swapped, $plain plain flops left"
if {$plain} { error "flops without a scan twin are left in the netlist" }
