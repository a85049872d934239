# ECO round on the routed top: hold, then setup, at SS, TT and FF on
# extracted parasitics, routed incrementally

define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach library $::env(ECO_LIBS_$corner) { read_liberty -corner $corner $library }
}
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# The repair extracts on its own, and the technology LEF has no cut
# resistance: the same values as the rounds' check (flow/common/extract.tcl)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
source $::env(TOP_FLOW)/final.tcl
foreach corner {SS TT FF} { read_spef -corner $corner $::env(ECO_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner {SS TT FF} { read_spef -corner $corner $::env(ECO_SPEF) }
set_dont_use $::env(ECO_DONT_USE)

puts "ECO before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Cells already placed stay put; only new and resized cells move
remove_fillers

# Hold ends that the rounds' check found under its aim get a delay cell
# first, since the repair's own extraction reads some of them several ps
# better and leaves them alone
if {[info exists ::env(ECO_HOLD_PINS)] && [file exists $::env(ECO_HOLD_PINS)]} {
  set file [open $::env(ECO_HOLD_PINS)]
  set names [split [string trim [read $file]] \n]
  close $file
  foreach name $names {
    if {$name eq ""} continue
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      error "eco.tcl: no single pin $name"
    }
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -buffer_name hold_eco -net_name hold_eco
    puts "ECO hold cell before $name"
  }
  detailed_placement
}
# The repair on extracted parasitics, with its routing, is the layout tool's
# own command: the make include names the script that runs it, with the
# margins ECO_HOLD_MARGIN and ECO_SETUP_MARGIN
if {![info exists ::env(ECO_REPAIR_TCL)] || ![file exists $::env(ECO_REPAIR_TCL)]} {
  error "eco.tcl: ECO_REPAIR_TCL names no repair script"
}
source $::env(ECO_REPAIR_TCL)

puts "ECO after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_OUT)
write_def [file rootname $::env(ECO_OUT)].def
