# A cut-down copy of the routed partition, for the top's lvs wells item.
# Reads the routed database, applies one cut, and writes the cut's DEF and
# gate netlist. The outline, rows, ports and supply rails stay as they are,
# so the partition's LEF still describes the cut.
#
#   CUT_DATABASE  routed database
#   CUT_OUT       output prefix (writes PREFIX.def and PREFIX.v)
#   CUT_BAND      "YLO YHI" in um: keep only cells wholly inside the band
#   CUT_WIRES     "signal": remove every signal net's wiring and connections
#   CUT_STRAPS    "1": remove the supply wiring above M2, keeping the rails
#   CUT_FILL      "YLO YHI PATTERNS": in the band, replace every logic cell
#                 whose master matches one of the comma-separated globs by
#                 1-site filler (taps, filler and decap cells stay); with
#                 a leading !, every logic cell but those matching
#   CUT_ORIENT    "row": turn every cell mirrored about its vertical axis
#                 back to its row's orientation
#   CUT_TAP       MASTER: every kit tap cell given this tap master
#   CUT_SUMMARY   file for a one-line count of what was cut

set database $::env(CUT_DATABASE)
set out $::env(CUT_OUT)

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set units [$block getDefUnits]
proc dbu {um} { return [expr {round($um * $::units)}] }

set counts [dict create cells_removed 0 nets_cut 0 nets_removed 0 wires_removed 0 straps_removed 0 cells_filled 0 fill_added 0 cells_turned 0 taps_swapped 0]
proc count {key {by 1}} { dict incr ::counts $key $by }

# Band: cells wholly inside it stay. A net that loses a terminal loses its
# wiring and its other connections too, so that no wire ends in the open and
# the netlist still matches the layout.
if {[info exists ::env(CUT_BAND)] && $::env(CUT_BAND) ne ""} {
  lassign $::env(CUT_BAND) ylo yhi
  set lo [dbu $ylo]
  set hi [dbu $yhi]
  set cut_nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] < $lo || [$box yMax] > $hi} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set cut_nets [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
      count cells_removed
    }
  }
  foreach name [dict keys $cut_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    count nets_cut
  }
}

# Fill: one master class replaced by 1-site filler in a band of rows
if {[info exists ::env(CUT_FILL)] && $::env(CUT_FILL) ne ""} {
  lassign $::env(CUT_FILL) ylo yhi pattern
  set lo [dbu $ylo]
  set hi [dbu $yhi]
  set filler [$db findMaster FILLERxp5_ASAP7_75t_R]
  if {$filler eq "NULL"} { error "wells_cut: no FILLERxp5_ASAP7_75t_R" }
  set site_width [$filler getWidth]
  set serial 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match {TAPCELL*} $name] || [string match {FILLER*} $name]
        || [string match {DECAP*} $name]} {
      continue
    }
    set matched 0
    set globs $pattern
    set keep [string match {!*} $pattern]
    if {$keep} { set globs [string range $pattern 1 end] }
    foreach glob [split $globs ,] {
      if {[string match $glob $name]} { set matched 1 }
    }
    if {$matched == $keep} { continue }
    set box [$inst getBBox]
    if {[$box yMin] < $lo || [$box yMax] > $hi} { continue }
    set x [$box xMin]
    set y [$box yMin]
    set orient [$inst getOrient]
    set sites [expr {[$master getWidth] / $site_width}]
    odb::dbInst_destroy $inst
    count cells_filled
    for {set i 0} {$i < $sites} {incr i} {
      set new [odb::dbInst_create $block $filler "wells_cut_fill_[incr serial]"]
      $new setOrient $orient
      $new setLocation [expr {$x + $i * $site_width}] $y
      $new setPlacementStatus PLACED
      count fill_added
    }
  }
  global_connect
}

# Orientation: every cell mirrored about its vertical axis (FN, S) turned back
# to its row's orientation (N, FS), in place
if {[info exists ::env(CUT_ORIENT)] && $::env(CUT_ORIENT) eq "row"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {$orient eq "MY"} {
      set turned R0
    } elseif {$orient eq "R180"} {
      set turned MX
    } else {
      continue
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $turned
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    count cells_turned
  }
}

# Taps: every kit tap cell given the named tap master, in place
if {[info exists ::env(CUT_TAP)] && $::env(CUT_TAP) ne ""} {
  set tap [$db findMaster $::env(CUT_TAP)]
  if {$tap eq "NULL"} { error "wells_cut: no master $::env(CUT_TAP)" }
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match {TAPCELL_*} $name] && $name ne $::env(CUT_TAP)} {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst swapMaster $tap
      $inst setPlacementStatus $status
      count taps_swapped
    }
  }
}

# Nets left with no terminal at all
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    count nets_removed
  }
}

# Signal wiring: wires and connections removed, ports kept
if {[info exists ::env(CUT_WIRES)] && $::env(CUT_WIRES) eq "signal"} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      count wires_removed
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
  }
}

# Supply straps: special wires above M2 removed
if {[info exists ::env(CUT_STRAPS)] && $::env(CUT_STRAPS) eq "1"} {
  set keep {M1 M2}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {[$wire isVia]} {
          set via_layers {}
          if {[$wire getBlockVia] ne "NULL"} {
            set via_layers [list [[[$wire getBlockVia] getBottomLayer] getName] [[[$wire getBlockVia] getTopLayer] getName]]
          } elseif {[$wire getTechVia] ne "NULL"} {
            set via_layers [list [[[$wire getTechVia] getBottomLayer] getName] [[[$wire getTechVia] getTopLayer] getName]]
          }
          if {[lsearch -exact $keep [lindex $via_layers 1]] >= 0} { continue }
        } elseif {[lsearch -exact $keep [$layer getName]] >= 0} {
          continue
        }
        odb::dbSBox_destroy $wire
        count straps_removed
      }
    }
  }
}

write_def $out.def
write_verilog $out.v
set summary [join [lmap {key value} $counts {list $key $value}] ", "]
puts "wells_cut: $summary"
if {[info exists ::env(CUT_SUMMARY)]} {
  set file [open $::env(CUT_SUMMARY) w]
  puts $file $summary
  close $file
}
