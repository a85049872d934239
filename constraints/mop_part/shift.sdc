# Partition, scan shift and capture
set mop_part_mode shift
source constraints/mop_part/mop_part.sdc
