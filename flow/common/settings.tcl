# The level's flow settings, KEY = VALUE lines that make and the floorplan check read too

set settings {}
set handle [open flow/$::env(DESIGN)/settings.mk]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*([A-Z_][A-Z0-9_]*)\s*=\s*(.*?)\s*$} $line -> key value]} { dict set settings $key $value }
}
close $handle
proc setting {key} { dict get $::settings $key }
