# Setup repair of the placed design, ahead of the clock tree. The ring write
# select fans out to 512 gates along the whole lane height, and the
# placement step's own repair leaves it too slow.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
