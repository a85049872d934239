# Partition, memory BIST at speed
set mop_part_mode bist
source constraints/mop_part/mop_part.sdc
