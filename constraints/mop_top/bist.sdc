# mop_top, memory BIST at speed
source [file join [file dirname [info script]] clocks.sdc]

# Test logic off: functional clocks through the clock muxes, no scan shift
set_case_analysis 0 [get_ports {test_mode scan_en}]
# The test clock is held low outside shift, and the muxes pass nothing of it
set_case_analysis 0 [get_ports scan_clk]

# Ring BIST select
# March C- at speed holds every ring macro on the engine's address,
# data and enables: the engine's busy flop, which drives the select, is held set
# (its QN low).
set_case_analysis 0 [get_pins {u_ring_bist.busy*/QN}]

source [file join [file dirname [info script]] electrical.sdc]
source [file join [file dirname [info script]] core_ports.sdc]
