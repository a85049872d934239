# Partition, synthesis and layout: test and BIST selects left free so that every mode's paths are repaired
set mop_part_mode layout
source constraints/mop_part/mop_part.sdc
