# Partition, functional mode
set mop_part_mode func
source constraints/mop_part/mop_part.sdc
