# After global placement: the spine's scan chains, then the spare cells

source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] ../common/spares.tcl]
