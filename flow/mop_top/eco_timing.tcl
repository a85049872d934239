# Timing of the routed top in one mode at one corner on extracted parasitics

foreach library $::env(ECO_LIBS) { read_liberty $library }
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
# Loads set by the constraints count only once the parasitics are read again
read_spef $::env(ECO_SPEF)

with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
with_output_to_variable tns { report_tns -min -digits 1 }
if {![regexp {worst slack (?:max )?([-0-9.]+)} $setup -> setup_slack] ||
    ![regexp {worst slack (?:min )?([-0-9.]+)} $hold -> hold_slack] ||
    ![regexp {tns (?:min )?([-0-9.]+)} $tns -> hold_tns]} {
  puts "eco_timing FAIL no slack in: $setup $hold $tns"
  exit 1
}
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $::env(ECO_REPORT)
report_checks -path_delay min -digits 1 >> $::env(ECO_REPORT)
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $::env(ECO_REPORT)
puts [format "eco %s %s setup_ps %s hold_ps %s hold_tns_ps %s" $::env(ECO_MODE) $::env(ECO_CORNER) $setup_slack $hold_slack $hold_tns]
