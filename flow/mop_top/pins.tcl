# Port sides: everything enters on the south edge but the ring output and
# credits, which use the north edge. Top nets can't pass over a partition, so
# every pin lies within the spine's width.

set database [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set part_width [[$database findMaster mop_part] getWidth]
# Pins keep 1 um from the partitions' edges, because a pin at the edge is
# entered by a via stack whose M6 end reaches into the partition.
set spine_west [expr {([$die xMin] + $part_width) / double($dbu) + 1.0}]
set spine_east [expr {([$die xMax] - $part_width) / double($dbu) - 1.0}]

set north_pins [get_ports {ro_*}]
set south_pins [get_ports {lw_* apb_* scan_* test_mode clk pclk rst_n presetn}]
set_io_pin_constraint -pin_names $north_pins -region top:$spine_west-$spine_east
set_io_pin_constraint -pin_names $south_pins -region bottom:$spine_west-$spine_east
