# Prints the violating gate pins that the ECO's antenna rounds read from a check_antennas report
source [file join [file dirname [info script]] ../../../flow/antenna.tcl]

foreach pin [antenna_violations [lindex $argv 0]] {
  puts $pin
}
