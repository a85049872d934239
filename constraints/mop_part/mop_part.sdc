# Partition constraints shared by the modes; a mode file sets mop_part_mode and sources this file

if {![info exists mop_part_mode] || $mop_part_mode ni {func bist shift layout}} {
  error "mop_part.sdc: mop_part_mode must be func, bist, shift or layout"
}

# clk: the core clock, or scan_clk from the top in shift
if {$mop_part_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 943
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging macro has a typical view only, so it takes 10% at every corner.
set staging_macro [get_lib_cells */fakeram_256x128]
if {![llength $staging_macro]} { error "mop_part.sdc: no Liberty view of fakeram_256x128" }
set_timing_derate -early 0.90 -cell_delay $staging_macro
set_timing_derate -late 1.10 -cell_delay $staging_macro

# Test selects. The BIST select (u_bist.busy) is left free in func and bist:
# it switches in both modes, on the edge that issues the first March write
# and on the one that hands the macros back, so the select paths into every
# staging macro are timed in the same cycle.
switch $mop_part_mode {
  func {
    # Functional mode: scan and test logic off
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  bist {
    # Memory BIST at speed: scan and test logic off
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift and capture: test mode on, and scan_en left free so that its
    # port budget holds on the paths to the scan selects, the clock gates'
    # test enables and the SRAM disables
    set_case_analysis 1 [get_ports test_mode]
  }
}

# Drive and load at the ports: a repeater at the end of the top's wire, and
# that wire up to the spine's first gate
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets. Every port is registered on both sides of the boundary, and
# the outside takes 450 ps of the cycle (the spine's register and up to 320 um
# of buffered wire, or the top's wire and two 2:1 selects) and at least 20 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {direction patterns} {
  foreach pattern $patterns {
    if {![llength [get_ports -quiet $pattern]]} { error "mop_part.sdc: no port $pattern" }
  }
  set ports [get_ports $patterns]
  set_${direction}_delay {*}$::outside -max 450 $ports
  set_${direction}_delay {*}$::outside -min 20 $ports
}

# Lane input
port_budget input {lw_valid lw_prim lw_word* lw_mask* lw_data*}

# Drain
port_budget input {dr_grant dr_vbase*}
port_budget output {dr_valid dr_last dr_data* err}

# BIST
port_budget input {bist_start}
port_budget output {bist_busy bist_done bist_fail* bist_sig*}

# Reset, synchronous from the spine's reset pipeline
port_budget input {rst_n}

# Scan and test
port_budget input {scan_en test_mode scan_in*}
port_budget output {scan_out*}
