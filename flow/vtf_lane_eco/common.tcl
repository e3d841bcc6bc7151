# Names and nets shared by the ECO stages

# Cell names from the netlist use plain brackets; the database escapes them.
proc escaped {name} {
  string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name
}

# A net named by the patch: the one on a driving pin, a port's own net, or a new one
proc layout_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    pin {
      set cell [$::block findInst [escaped $name]]
      if {$cell eq "NULL"} { error "eco: no cell $name in the layout" }
      set net [[$cell findITerm $pin] getNet]
    }
    port_net { set net [[$::block findBTerm $name] getNet] }
    default { error "eco: unknown net reference $reference" }
  }
  if {$net eq "NULL"} { error "eco: no net on $reference" }
  return $net
}

proc reference_key {reference} { list {*}$reference }

# The ECO's own settings join the lane's.
set handle [open flow/vtf_lane_eco/settings.mk]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*([A-Z_][A-Z0-9_]*)\s*=\s*(.*?)\s*$} $line -> key value]} { dict set ::settings $key $value }
}
close $handle

source flow/common/incremental.tcl
