source [file join [file dirname [info script]] east_ports.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
