# the layout tool's own settings for the repairs that follow, where the flow names a file of them
if {[info exists ::env(PLACE_SETTINGS)] && $::env(PLACE_SETTINGS) ne ""} {
  source $::env(PLACE_SETTINGS)
}
source [file join [file dirname [info script]] channel_open.tcl]
source [file join [file dirname [info script]] channel_pull.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] channel_split.tcl]
