# Lane rules with the pins on the wrong edge

source [file join [file dirname [file normalize [info script]]] own_lane_rules.tcl]
set rules(pins) {
  {east {*} {M4 M6} 60}
}
