# mop_top, memory BIST at speed
source [file join [file dirname [info script]] clocks.sdc]

# Test logic off: functional clocks through the clock muxes, no scan shift
set_case_analysis 0 [get_ports {test_mode scan_en}]
# The test clock is held low outside shift, and the muxes pass nothing of it
set_case_analysis 0 [get_ports scan_clk]

# The ring's BIST select (u_ring_bist.busy) is left free: it switches in
# this mode too, and the select paths into all eight ring macros are timed.

source [file join [file dirname [info script]] electrical.sdc]
source [file join [file dirname [info script]] core_ports.sdc]
