source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] clock_root.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
