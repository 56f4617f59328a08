source [file join [file dirname [info script]] merge_region.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] cones.tcl]
