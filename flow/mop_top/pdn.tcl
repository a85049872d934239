# Supply grid: standard-cell rails and M5 straps in the spine, M8 and M9 over
# the whole core. M8 lies over the partitions' own M6 straps.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Partition straps on M6, by query: pitch, and the centre of a VDD and a VSS strap
set database [ord::get_db]
set dbu [[$database getTech] getDbUnitsPerMicron]
set partition [$database findMaster mop_part]
foreach net {VDD VSS} {
  set centres($net) {}
  foreach mterm [$partition getMTerms] {
    if {[$mterm getName] ne $net} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        lappend centres($net) [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set centres($net) [lsort -integer -unique $centres($net)]
  if {[llength $centres($net)] < 2} { error "pdn.tcl: mop_part has too few $net straps on M6" }
}
set strap_pitch [expr {[lindex $centres(VDD) 1] - [lindex $centres(VDD) 0]}]
set vdd_centre [lindex $centres(VDD) 0]
set vss_centre [lindex $centres(VSS) 0]
while {$vss_centre < $vdd_centre + $strap_pitch / 2} { incr vss_centre $strap_pitch }

# M8 takes every other partition strap pair: VDD over a VDD strap, VSS over
# the VSS strap of the next pair, so the stacked vias land on their own net.
# The offset places a strap's centre, so each M8 strap is centred on its
# partition strap. Wider M8 straps make the grid builder drop every VSS
# strap, whose centre lies 2.88 um from a VDD strap, and leave the
# partitions' and ring macros' VSS unconnected. Each M5 strap meets an M8
# strap of its net in a stack of vias whose M6 pad is as tall as the M8
# strap, and the deck allows M6 at most 0.64 um tall (M6.W.2), so M8 is
# 0.576 um wide.
set m8_width 0.576
set m8_pitch [expr {2.0 * $strap_pitch / $dbu}]
set vdd_offset [expr {$vdd_centre / double($dbu)}]
set vss_offset [expr {$vss_centre / double($dbu)}]

# Core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The spine's M5 straps have the partition's 5.4 um pitch, because at twice
# that the rails between them drop more than the limit at the spine's east
# edge.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -nets VDD -width $m8_width -pitch $m8_pitch -offset $vdd_offset
add_pdn_stripe -grid top -layer M8 -nets VSS -width $m8_width -pitch $m8_pitch -offset $vss_offset
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Vias above M5 need a wider cut pitch than pdngen's default to keep the
# deck's via spacing.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Ring macros: M4 pins joined by one M5 strap pair at the middle of each
# macro. Every M5 strap meets each M8 strap of its net in a stack of vias
# whose M6 pad closes a tenth of the M6 tracks that cross the ring, and M6 is
# the only layer across it, so the macros keep to one pair.
define_pdn_grid -name ring -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid ring -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 8.2
add_pdn_connect -grid ring -layers {M4 M5}
add_pdn_connect -grid ring -layers {M5 M8} -cut_pitch {0.078 0.078}

# Partitions: M7 straps across their M6 pins, under the M8 straps. M6 and M8
# both run east-west, so a stack straight from one to the other is a long M7
# pad, wider than the deck's 0.64 um (M7.W.2), and its V6 cuts stand closer
# than 45 nm (V6.S.1-2-3). The top routes no signal on M7 over a partition.
define_pdn_grid -name partition -macro -cells mop_part -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch {0.078 0.078}
