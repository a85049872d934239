# Abstract views of the partition for the top: the LEF, or the Liberty of one
# corner. Each corner gets a session of its own, since a session with several
# corners gives every view the slow corner's clock-to-output.

set database $::env(VIEW_DATABASE)
set out $::env(VIEW_OUT)

if {$::env(VIEW_KIND) eq "lef"} {
  read_db $database
  write_abstract_lef -bloat_occupied_layers $out
  exit
}

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $database

# The SDC comes without set_driving_cell, whose cell the timing model would
# count into every arc.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# The model carries the partition's own clock insertion delay, from the
# clock pin through the tree, and no source latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mop_part_$::env(VIEW_CORNER) $out

# The mean clock arrival at the partition's registers, mid-way between early
# and late, for the top's tree (flow/mop_top/partition_clock.tcl)
set sum 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match */CLK [get_full_name $pin]]} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "views.tcl: no clock arrival at [get_full_name $pin]"
  }
  set sum [expr {$sum + ($late + $early) / 2.0}]
  incr count
}
if {!$count} {
  error "views.tcl: no registers on clk"
}
set clock_file [open [file rootname $out].clock w]
puts $clock_file [format "mop_part clk %s: mean register clock arrival %.1f ps over %d registers" \
  $::env(VIEW_CORNER) [expr {$sum / $count}] $count]
close $clock_file
