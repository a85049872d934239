# Metal-only ECO on the routed top, one step a session (ECO_STEP): patch,
# route or database

proc step_done {name start} {
  puts [format "eco_route step %s %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Layers of a net's wiring, each via with its cut and both metals
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      } else {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  return [dict keys $layers]
}

proc frozen_layers {net open_layers} {
  set frozen {}
  foreach layer [wire_layers $net] {
    if {[lsearch -exact $open_layers $layer] < 0} {
      lappend frozen $layer
    }
  }
  return [lsort $frozen]
}

set start [clock milliseconds]
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
step_done read $start

# The ECO may draw on the layers up to ECO_TOP_LAYER and the cuts between them
set top_number [[$tech findLayer $::env(ECO_TOP_LAYER)] getNumber]
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getNumber] <= $top_number} {
    lappend open_layers [$layer getName]
  }
}

switch $::env(ECO_STEP) {
  patch {
    # Connection edits, and the nets whose pins they changed
    set start [clock milliseconds]
    set before [dict create]
    foreach net [$block getNets] {
      dict set before [$net getName] [net_pins $net]
    }
    source $::env(ECO_EDITS)
    set changed {}
    foreach net [$block getNets] {
      set name [$net getName]
      if {[$net isSpecial]} {
        continue
      }
      if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        lappend changed $net
      }
    }
    foreach name [dict keys $before] {
      if {[$block findNet $name] eq "NULL"} {
        error "eco_route: the edits removed net $name; disconnect its pins instead, so that its wiring stays"
      }
    }
    if {[llength $changed] == 0} {
      error "eco_route: the edits in $::env(ECO_EDITS) change no connection"
    }
    step_done edits $start

    # Old wiring of the changed nets goes. Wiring on a frozen layer would
    # leave its mask changed, so such a net stops the ECO.
    set names {}
    foreach net $changed {
      set frozen [frozen_layers $net $open_layers]
      if {[llength $frozen] > 0} {
        error "eco_route: net [$net getName] has wiring on $frozen, which the ECO may not change"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend names [$net getName]
      puts "eco_route changed net [$net getName]: [join [net_pins $net] { }]"
    }
    set names_file [open $::env(ECO_NETS) w]
    puts $names_file [join [lsort $names] \n]
    close $names_file
    write_def $::env(ECO_OUT_DEF)
    if {[info exists ::env(ECO_OUT_NETLIST)]} {
      write_verilog $::env(ECO_OUT_NETLIST)
    }
  }

  route {
    set changed {}
    set names_file [open $::env(ECO_NETS)]
    foreach name [split [string trim [read $names_file]] \n] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco_route: no net $name in $::env(ECO_DEF)"
      }
      lappend changed $net
      dict set changed_names $name 1
    }
    close $names_file

    # Every other net is held as a special net, its wiring copied into
    # special wires, which the routers take as obstacles and never move. The
    # regular wiring is detached meanwhile and goes back unchanged.
    set start [clock milliseconds]
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set held {}
    set detached {}
    set shapes 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $changed_names [$net getName]]} {
        continue
      }
      $net setSpecial
      lappend held $net
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set copy [odb::dbSWire_create $net ROUTED]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set point [odb::dbWirePathShape_point_get $path_shape]
            odb::dbSBox_create $copy $via [$point getX] [$point getY] STRIPE
          } else {
            # The detailed router takes a special wire's width from its
            # shorter side and stops on a shape that is odd both ways
            set box [$shape getBox]
            if {[$box dx] % 2 == 1 && [$box dy] % 2 == 1} {
              error "eco_route: net [$net getName] has a [$box dx] by [$box dy] shape at [$box xMin] [$box yMin]"
            }
            odb::dbSBox_create $copy [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
          }
          incr shapes
        }
      }
      $wire detach
      lappend detached $net $wire
    }

    # Rectangle patches of the DEF's wiring are not on the wire's paths, so
    # they are held from the DEF's text
    set patches 0
    set file [open $::env(ECO_DEF)]
    set in_nets 0
    set name ""
    while {[gets $file line] >= 0} {
      if {!$in_nets} {
        if {[string match "NETS *" $line]} { set in_nets 1 }
        continue
      }
      if {[string match "END NETS*" $line]} break
      if {[regexp {^\s*- (\S+)} $line -> name]} {
        if {[$block findNet $name] eq "NULL"} {
          set name [string map {\\ ""} $name]
        }
      }
      if {[regexp {(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2]} {
        if {[dict exists $changed_names $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco_route: no net $name for a patch in $::env(ECO_DEF)"
        }
        set swires [$net getSWires]
        if {[llength $swires] == 0} {
          set swires [list [odb::dbSWire_create $net ROUTED]]
        }
        odb::dbSBox_create [lindex $swires end] [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
          [expr {$x + $x2}] [expr {$y + $y2}] STRIPE
        incr patches
      }
    }
    close $file
    puts "eco_route held [llength $held] nets with $shapes shapes and $patches patches"
    step_done hold $start

    # The changed nets on the open layers
    set start [clock milliseconds]
    set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
    global_route -allow_congestion -verbose
    step_done global_route $start

    set start [clock milliseconds]
    detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
    step_done detailed_route $start

    set start [clock milliseconds]
    foreach net $held {
      $net destroySWires
      $net clearSpecial
    }
    foreach {net wire} $detached {
      $wire attach $net
    }
    step_done restore $start

    # New wiring on the open layers alone, and no net left open
    set faults 0
    foreach net $changed {
      set name [$net getName]
      set frozen [frozen_layers $net $open_layers]
      if {[llength $frozen] > 0} {
        puts "eco_route net $name is routed on $frozen"
        incr faults
      }
      if {[llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} {
        puts "eco_route net $name has no wiring"
        incr faults
      }
      puts "eco_route net $name on [lsort [wire_layers $net]]"
      incr faults [check_antennas -net $name]
    }

    # The router's own violation count
    set report [open $::env(ECO_DRC_REPORT)]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    puts "eco_route violations $violations"
    if {$violations > 0 || $faults > 0} {
      error "eco_route: $violations violations, $faults nets on frozen layers, without wiring or over the antenna ratio"
    }
    write_def $::env(ECO_OUT_DEF)
  }

  database {
    # A DEF carries neither the supply connection rules nor the layout
    # tool's own settings, which the flow's databases keep
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    if {[info exists ::env(ECO_TOOL_TCL)] && $::env(ECO_TOOL_TCL) ne ""} {
      source $::env(ECO_TOOL_TCL)
    }
    write_db $::env(ECO_OUT_ODB)
  }

  default {
    error "eco_route: ECO_STEP is patch, route or database, not $::env(ECO_STEP)"
  }
}
