# Scan flops. Each DFFHQN becomes the SDFH of the same size and threshold
# voltage, under the same name, with SE on scan_en. SI takes the flop's own D
# net until the chains are stitched, so neither mode changes what it captures.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size flavor]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: no SDFHx${size}_ASAP7_75t_$flavor for [$inst getName]"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets D]
  incr swapped
}

if {$swapped == 0} {
  error "scan_swap.tcl: no DFFHQN flops found"
}
puts "Scan flops: $swapped DFFHQN swapped for SDFH"
