# Clock arrival of the port register groups and of each clock domain at one
# corner, and the hold cells by path class. Exits 1 on a missing input, an
# empty group or a pin without a clock arrival.

proc fail {text} {
  puts "clock_groups FAIL $text"
  exit 1
}

foreach name {GROUPS_DB GROUPS_LIBS GROUPS_SDC GROUPS_CORNER GROUPS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach file [list $::env(GROUPS_DB) $::env(GROUPS_SDC) {*}$::env(GROUPS_LIBS)] {
  if {![file readable $file]} { fail "$file is missing" }
}
set corner $::env(GROUPS_CORNER)

foreach library $::env(GROUPS_LIBS) { read_liberty $library }
read_db $::env(GROUPS_DB)
set ::clock_tree_built 1
read_sdc $::env(GROUPS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF) ne ""} {
  if {![file readable $::env(GROUPS_SPEF)]} { fail "$::env(GROUPS_SPEF) is missing" }
  read_spef $::env(GROUPS_SPEF)
  set wires "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated at placement"
}

# Clock arrival (mid-way between early and late) at a register's clock pin
proc arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Register clock pins of a clock; the ring macros and the partitions count
# apart, as they are not registers of this level
proc clock_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property $pin is_register_clock]} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

# Registers whose data comes from the ports, or goes to them, in one step;
# clock gates whose enable comes from a port are not counted
proc port_registers {ports direction} {
  set pins {}
  foreach port [get_ports $ports] {
    if {$direction eq "in"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]]} continue
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $clock_pin]} { dict set pins [get_full_name $clock_pin] $clock_pin }
    }
  }
  dict values $pins
}

set file [open $::env(GROUPS_OUT) w]
proc line {text} {
  puts $::file $text
  puts $text
}
line "corner $corner, mode [file rootname [file tail $::env(GROUPS_SDC)]], wires $wires"
line [format "%-28s %6s %8s %8s %8s %8s %8s" group registers mean_ps min_ps max_ps spread_ps off_mean]

set means [dict create]
foreach clock {clk pclk} {
  set pins [clock_pins $clock]
  if {![llength $pins]} { fail "no registers on $clock" }
  set values [lmap pin $pins { arrival $pin $clock }]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  dict set means $clock $mean
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  line [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" "domain $clock" [llength $values] $mean $low $high \
    [expr {$high - $low}] [expr {max($mean - $low, $high - $mean)}]]
}

# Port register groups, against their domain's mean
set groups {
  lane_write_inputs  clk  in  {lw_valid lw_slot[*] lw_prim lw_word[*] lw_eow lw_mask[*] lw_data[*]}
  lane_ready_outputs clk  out {lw_ready[*]}
  ring_outputs       clk  out {ro_valid ro_data[*] ro_prim ro_word[*] ro_count[*] ro_last}
  ring_credit_input  clk  in  {ro_credit}
  ring_credit_ready  clk  out {ro_credit_ready}
  apb_inputs         pclk in  {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}
  apb_outputs        pclk out {apb_prdata[*] apb_pready apb_pslverr}
}
set window [expr {0.05 * 943}]
set worst 0
foreach {name clock direction ports} $groups {
  set pins [port_registers $ports $direction]
  if {![llength $pins]} { fail "group $name has no registers" }
  set values [lmap pin $pins { arrival $pin $clock }]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set domain_mean [dict get $means $clock]
  set off [expr {max($domain_mean - $low, $high - $domain_mean)}]
  if {$clock eq "clk"} { set worst [expr {max($worst, $off)}] }
  line [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $name [llength $values] $mean $low $high \
    [expr {$high - $low}] $off]
}
line [format "core port registers: worst %.1f ps off the clk mean, window %.2f ps" $worst $window]

# Hold cells by path class: each hold buffer's chain is followed forward to
# the pins it feeds and back to what drives it
if {[info exists ::env(GROUPS_HOLD)] && $::env(GROUPS_HOLD)} {
  set block [ord::get_db_block]
  set pclk_registers [dict create]
  foreach pin [clock_pins pclk] { dict set pclk_registers [get_full_name [get_cells -of_objects $pin]] 1 }

  proc is_hold {inst} { string match hold* [$inst getName] }
  # Ends of a chain in the given direction: the first pins past repeaters
  # (buffers, delay cells and hold cells) or, with cone set, past any logic,
  # at most 64 of them
  proc walk {net direction cone} {
    set ends {}
    set front [list $net]
    set seen [dict create]
    while {[llength $front] && [llength $ends] < 64 && [dict size $seen] < 400} {
      set front [lassign $front net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] { lappend ends [list port [$bterm getName]] }
      foreach term [$net getITerms] {
        if {$direction eq "forward" ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        set through [expr {![$master isSequential] && ![$master isBlock] && \
          ($cone || [string match BUF* [$master getName]] || [string match HB* [$master getName]])}]
        if {!$through} {
          lappend ends [list pin $inst [[$term getMTerm] getName]]
          continue
        }
        foreach t [$inst getITerms] {
          if {[$t getNet] eq "NULL" || [[$t getNet] getSigType] in {POWER GROUND}} continue
          if {$direction eq "forward" ? [$t isOutputSignal] : [$t isInputSignal]} { lappend front [$t getNet] }
        }
      }
    }
    return $ends
  }

  set classes [dict create port_inputs 0 scan_steps 0 capture_between_trees 0 sram_inputs 0 partition_boundary 0 other 0]
  set total 0
  foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set input [lindex [lmap t [$inst getITerms] { if {![$t isInputSignal]} continue; set t }] 0]
    set output [lindex [lmap t [$inst getITerms] { if {![$t isOutputSignal]} continue; set t }] 0]
    set sinks [walk [$output getNet] forward 0]
    set sources [walk [$input getNet] backward 0]
    set class other
    foreach source $sources {
      if {[lindex $source 0] eq "port" && ![string match scan_in* [lindex $source 1]]} { set class port_inputs }
    }
    if {$class eq "other"} {
      foreach sink $sinks {
        lassign $sink kind sink_inst pin
        if {$kind eq "port" && [string match scan_out* $sink_inst]} { set class scan_steps; break }
        if {$kind ne "pin"} continue
        if {$pin eq "SI"} { set class scan_steps; break }
        if {[[$sink_inst getMaster] getName] eq "fakeram_256x128"} { set class sram_inputs; break }
        if {[[$sink_inst getMaster] isBlock]} { set class partition_boundary; break }
      }
    }
    if {$class eq "other"} {
      foreach source $sources {
        lassign $source kind source_inst pin
        if {$kind eq "port" && [string match scan_in* $source_inst]} { set class scan_steps; break }
        if {$kind eq "pin" && [[$source_inst getMaster] isBlock]} { set class partition_boundary; break }
      }
    }
    if {$class eq "other"} {
      # A source register and a sink register on different trees
      # Past the logic: a chain fed by a partition or a port through logic
      set sinks [walk [$output getNet] forward 1]
      set sources [walk [$input getNet] backward 1]
      foreach source $sources {
        lassign $source kind source_inst pin
        if {$kind eq "pin" && [[$source_inst getMaster] isBlock] && [[$source_inst getMaster] getName] ne "fakeram_256x128"} {
          set class partition_boundary
        } elseif {$kind eq "port" && $class eq "other" && ![string match scan_in* $source_inst]} {
          set class port_inputs
        }
      }
    }
    if {$class eq "other"} {
      set source_pclk 0
      set source_clk 0
      foreach source $sources {
        lassign $source kind source_inst pin
        if {$kind ne "pin" || ![[$source_inst getMaster] isSequential]} continue
        if {[dict exists $pclk_registers [$source_inst getName]]} { set source_pclk 1 } else { set source_clk 1 }
      }
      foreach sink $sinks {
        lassign $sink kind sink_inst pin
        if {$kind ne "pin" || ![[$sink_inst getMaster] isSequential]} continue
        set sink_pclk [dict exists $pclk_registers [$sink_inst getName]]
        if {($sink_pclk && $source_clk) || (!$sink_pclk && $source_pclk)} { set class capture_between_trees; break }
      }
    }
    dict incr classes $class
  }
  line "hold cells: $total"
  dict for {class count} $classes {
    line [format "  %-24s %6d" $class $count]
  }
}
close $file
