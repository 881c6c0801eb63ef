# After global placement

source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
