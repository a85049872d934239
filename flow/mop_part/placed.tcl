# After global placement: scan chains, then every endpoint timed and both
# supplies whole, then the spare cells

source flow/common/scan_stitch.tcl

with_output_to_variable setup_report { check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops }
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  error "placed.tcl: check_setup is not clean"
}

foreach supply {VDD VSS} {
  check_power_grid -net $supply -floorplanning
}

source flow/common/spares.tcl
