source [file join [file dirname [info script]] top_scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
