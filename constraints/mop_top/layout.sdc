# mop_top, synthesis and layout: test and BIST selects are left free, so that
# repair sees the paths of every mode
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] electrical.sdc]
source [file join [file dirname [info script]] core_ports.sdc]
