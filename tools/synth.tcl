# Synthesis of one level for layout:
#   gatesyn tools/synth.tcl -top T -files LIST -sdc S -libs LIBS -lefs LEFS -rc RC.tcl -out DIR
#     [-reset PORT] [-dont_use CELLS] [-threads N] [-sdc_dir DIR]

set options [dict create -reset {} -dont_use {} -threads 6 -sdc_dir /opt/signoff]
foreach {name value} $argv {
  if {$name ni {-top -files -sdc -libs -lefs -rc -out -reset -dont_use -threads -sdc_dir}} {
    error "synth.tcl: unknown option $name"
  }
  dict set options $name $value
}
foreach name {-top -files -sdc -libs -lefs -rc -out} {
  if {![dict exists $options $name]} { error "synth.tcl: $name is missing" }
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out

set_thread_count [dict get $options -threads]

# Libraries, standard cells first since the first sets the units
read_liberty -dont_use [dict get $options -dont_use] {*}[dict get $options -libs]
set lefs [dict get $options -lefs]
read_lef -tech [lindex $lefs 0]
read_lef -library {*}[lrange $lefs 1 end]
source [dict get $options -rc]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers keep their RTL names, bits and polarity, so that the sign-off's
# register-by-register RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[dict get $options -reset] ne ""} {
  set_reset_inputs [dict get $options -reset]
}

# Modules stay as groups of cells, only to count cells by unit
set_keep_hierarchy -all -across

set sources {}
set list [open [dict get $options -files]]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list
read_rtl -top $top {*}$sources

read_sdc -read_dir [dict get $options -sdc_dir] [dict get $options -sdc]

synthesize -stages $out/stages

write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# Cells by unit, from the instance names of the written netlist
set counts [dict create]
set total 0
set netlist [open $out/$top.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  if {$cell eq "module"} continue
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(own)"}]
  dict incr counts $unit
  incr total
}
close $netlist
set report [open $out/units.txt w]
dict for {unit count} [lsort -stride 2 -index 0 $counts] {
  puts $report [format "%-24s %8d" $unit $count]
}
puts $report [format "%-24s %8d" total $total]
close $report
